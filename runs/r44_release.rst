r44: release run of 1.5, one make signoff of four levels from a fresh clone
===========================================================================

Release 1.5 is commit 6367889. One fresh clone of it ran ``make signoff
SIGNOFF_FLAGS=--release`` on eight threads, with an empty ``HOME``, as the
first job of its session and with nothing else running beside it (a memory
sampler, one ``free`` every 15 s, and a wait loop aside): synthesis and
every layout stage of 1.1, the ECO of 1.2, the grade's second base of 1.4
and the metal-only ECO of 1.5 with its resynthesis, their hand-off views
and view checks, the four sign-off runs with the release bars, and the own
checks of each level. No step was run twice.

All 32 steps passed, one verdict line each in
``build/gfe/reports/signoff_steps.txt``; the layout, sign-off and spare
lines of each level::

    PASS  layout  gds: wrote build/gfe/6_final.gds with top cell gfe and 128 cells below it
    PASS  command  SIGNOFF PASS gfe: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  eco1_layout  gds: wrote build/gfe_eco1/7_eco.gds with top cell gfe and 128 cells below it
    PASS  eco1_command  SIGNOFF PASS gfe_eco1: 31 passed; not applicable: lock, antenna, levels
    PASS  g25_layout  gds: wrote build/gfe_1g25/6_final.gds with top cell gfe and 192 cells below it
    PASS  g25_command  SIGNOFF PASS gfe_1g25: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  g25_spares  spares: farthest tight cell _111873_ (delineate), 11.4 um from a complete cluster with SLVT gates (cluster 57) (limit 15 um)
    PASS  g25_check  floorplan and scan checks: 1469 passed, 0 failed
    PASS  eco2_layout  gds: wrote build/gfe_1g25_eco2/7_eco.gds with top cell gfe and 192 cells below it
    PASS  eco2_command  SIGNOFF PASS gfe_1g25_eco2: 31 passed; not applicable: lock, antenna, levels
    PASS  eco2_spares  spares: farthest tight cell u_encode.remaining_base[5]$_DFF_P_ (shim_request), 112.2 um from an unused complete cluster with SLVT gates (cluster 68)
    PASS  eco2_check  floorplan and scan checks: 1469 passed, 0 failed
    PASS  eco2_scan  scan: 3394 shifts, 20284 bits checked, 0 wrong

The views, clock-tree, cell-share, scan and reset steps of each level
passed as well. ``lock`` is not applicable in a clone with no locked files
beside it; in the work tree ``signoff lock`` passes. The ECO stage of 1.5
logged, as in run r41::

    eco: 23 spares used, 23 new nets, 24 base nets changed
    eco: 0 router violations
    eco: cells added 0, removed 0, moved 0, resized 0 (fill included)
    eco: nets rerouted 47, of which 23 new and 24 changed by the edit

The clone rebuilt every layout byte for byte: the 1.1 final DEF 85f9bb0d,
the 1.2 ECO DEF 08231ca3, the grade's final DEF 33a55248 and the 1.5 ECO
DEF a5782994. Each sign-off's ``record`` group compared its 16 figures with
``runs/signoff.csv`` and passed, so the recorded figures of all four levels
held (those of 1.4 from run r39 and of 1.5 from run r43); the 1.5 figures
line was::

    figures: bench_client_bytes_per_cycle=25.83 synth_cells=68408 die_area_um2=46351 core_area_um2=44402 cell_area_um2=11943 wire_length_um=7.3286e+05 power_mw=180.64 period_ns=0.8 setup_slack_ns=0.020348 hold_slack_ns=0.00876 timed_endpoints=72457 exceptions=25 excepted_endpoints=326 max_delays_ns=5.8

Duration and memory
-------------------

The whole run took 152 min 42 s (05:33:46 to 08:06:28). The memory in use
on the machine (15 cores, 47 GB) was sampled every 15 s; the times are
those of the steps' logs, and the peaks those while each step ran:

==================  =====================  =========  ===========  ===========
level               steps before its       sign-off   peak memory  r40
                    sign-off                          of sign-off  sign-off
==================  =====================  =========  ===========  ===========
``gfe``             11.4 min (synthesis    33.1 min   23.5 GB      27.6 min,
                    and layout), 1.1 min                           22.7 GB
                    (views)
``gfe_eco1``        0.7 min, 1.0 min       34.5 min   25.2 GB      28.4 min,
                                                                   26.0 GB
``gfe_1g25``        9.6 min, 0.9 min       29.8 min   24.0 GB      26.5 min,
                                                                   27.0 GB
``gfe_1g25_eco2``   0.7 min (ECO stage     27.0 min   26.5 GB      -
                    and GDS), 0.9 min                 
==================  =====================  =========  ===========  ===========

The sign-off time of ``gfe_1g25_eco2`` includes the resynthesis of the
patched RTL for equivalence (17 s). The own checks after each sign-off took
under a minute. Outside the sign-offs the memory stayed under 4.6 GB, so
one sign-off at a time never used more than 26.5 of the machine's 47 GB.

The plan gave about two and a quarter hours; the run took 18 min more. The
three levels that r40 also ran took 123 min here against 104 min there,
each long step 4 to 39% longer (the grade's layout 9.6 against 9.2 min,
the 1.1 layout 11.4 against 8.2 min, the sign-offs 3.3 to 6.1 min longer). No other job ran on the machine in either
run, and the load of the host beyond this machine was not recorded, so the
cause of the difference is not known. The level of 1.5 itself took 29.2 min
from its ECO stage to its last check.
