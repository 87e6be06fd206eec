r40: release run of 1.4, one make signoff from a fresh clone
==============================================================

Release 1.4 is commit 4c6e7ab. One fresh clone of it ran ``make signoff
SIGNOFF_FLAGS=--release`` on eight threads, with an empty ``HOME`` and
nothing else running beside it: synthesis and every layout stage of 1.1,
the ECO of 1.2 and the grade's second base, their hand-off views and view
checks, the three sign-off runs with the release bars, and the own checks of
each level. No step was run twice.

Every step passed::

    PASS  layout  gds: wrote build/gfe/6_final.gds with top cell gfe and 128 cells below it
    PASS  command  SIGNOFF PASS gfe: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  eco1_command  SIGNOFF PASS gfe_eco1: 31 passed; not applicable: lock, antenna, levels
    PASS  g25_layout  gds: wrote build/gfe_1g25/6_final.gds with top cell gfe and 192 cells below it
    PASS  g25_command  SIGNOFF PASS gfe_1g25: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  g25_spares  spares: farthest tight cell _111873_ (delineate), 11.4 um from a complete cluster with SLVT gates (cluster 57) (limit 15 um)
    PASS  g25_scan  scan: 3392 shifts, 20265 bits checked, 0 wrong

(the views, clock-tree, cell-share, scan and reset steps of each level
passed as well; 22 steps in all). ``lock`` is not applicable in a clone with
no locked files beside it; in the work tree ``signoff lock`` passes.

The clone rebuilt every layout byte for byte: the 1.1 final DEF 85f9bb0d,
the 1.2 ECO DEF 08231ca3 and the grade's final DEF 33a55248, that of layout 7
(run r39). The grade's sign-off figures equal those of run r39, so the
record of ``runs/signoff.csv`` held.

Duration and memory
-------------------

The whole run took 104 min 12 s (673 min of CPU). The memory in use on the
machine was sampled every 15 s; the peaks while each sign-off ran:

==============  ===========================  =========  ===========
level           steps before its sign-off    sign-off   peak memory
==============  ===========================  =========  ===========
``gfe``         8.2 min (layout), 0.8 min    27.6 min   22.7 GB
                (views)
``gfe_eco1``    0.6 min, 0.8 min             28.4 min   26.0 GB
``gfe_1g25``    9.2 min (synthesis and       26.5 min   27.0 GB
                layout), 0.8 min
==============  ===========================  =========  ===========

The own checks after each sign-off took under a minute. The run fits the
two hours of the plan with 16 min to spare, and one sign-off at a time
never used more than 27 of the machine's 47 GB; two side by side had run
out of memory in run r36.
