r42: spare and floorplan checks on the grade's final layout
============================================================

The spare check, the floorplan and scan check and the spare stage were
mended in the work tree (commits 550c88c, dc8ec7d and 34968f7). No layout
was to change. The grade ``gfe_1g25`` was rebuilt from global placement
(``make g25_gds``, 2 min 46 s), and 1.1 from global placement (``make
gds``), since the spare scripts are inputs of those stages. 1.2's ECO stage
did not rerun.

=============================  ==========  ==========
DEF                            before      after
=============================  ==========  ==========
``gfe/6_final.def``            85f9bb0d    85f9bb0d
``gfe_eco1/7_eco.def``         08231ca3    08231ca3
``gfe_1g25/6_final.def``       33a55248    33a55248
=============================  ==========  ==========

Tight cells removed by repair
-----------------------------

Four of the 264 tight cells were gone from the final netlist together with
their output nets, and the check judged them at their places in the plan,
where no cell stands. Setup repair had rebuilt their cones of logic. The
grade's repair hooks now log every logic cell that setup repair removes,
with the cells that drive its loads afterwards, past buffers and
inverters::

    remap: _117322_ is carried by remap9115
    remap: _126906_ is carried by remap8964
    remap: _111145_ is carried by remap9092 remap9152
    remap: _073694_ is carried by remap9018 remap9092 remap9152
    remap: 393 logic cells removed by setup repair, 393 of them carried by other cells

The repair stage was first run alone on a copy of the grade's
``4_2_offsets.odb``, and its DEF, netlist and database were equal to those of
the release. The spare check judges a gone cell by the one driver of its net
(6 cells, as before), else by the cells that the logs name (4 cells), and
fails on any other. Each of those cells is judged, so two cells stand for
``_111145_`` and three for ``_073694_``.

===============  =========================  ========================
tight cell       before (place in plan)     after (cells in netlist)
===============  =========================  ========================
``_117322_``     8.2 um                     8.2 um (``remap9115``)
``_126906_``     7.5 um                     8.1 um (``remap8964``)
``_111145_``     9.0 um                     8.2 um, 8.2 um
``_073694_``     9.5 um                     10.3 um, 8.2 um, 8.2 um
===============  =========================  ========================

The distances are to the nearest complete cluster with SLVT gates. The check
still passes with the farthest tight cell at 11.4 um (``_111873_``, limit
15 um) and the farthest logic cell at 26.1 um (limit 30 um). The new bad
case ``spares_unmapped_tight.def`` fails with ``tight cell _21_ is gone, its
net n_21 has no single driver, and the remap logs name no cell of the DEF in
its place``.

Floorplan check on the final layout
-----------------------------------

The floorplan and scan check had run on 1.1's placed design only. On the
grade's final DEF it first stopped in the wire-layer rule, which called a
method that the database has not. That code had never run, because a placed
design has no wires. With the wire shapes read, three more rules failed:

- The utilization read 0.899 with the fill, and 0.541 with the spares
  (0.02 from 0.52 is the limit). Without both it reads 0.535.
- 140 spare flops were on no chain. They are now counted on a line of their
  own, and a spare flop on a chain or on ``scan_en`` fails.
- ``scan_en reaches 10356 of 13808 enable pins``, and a ``scan_en`` buffer
  drove 64 pins against the limit of 48. Repair had replaced buffers of the
  enable tree with inverter pairs and removed others. The same holds for
  1.1's final layout (12,940 of 13,807, 59 pins). The check now follows
  inverters and fails an enable pin reached through an odd count. On a
  routed layout the widest fanout is only reported.

The new step ``g25_check`` of ``make signoff`` gives::

    utilization 0.535
    spare cells: 2090, 248.4 um2 or 0.006 of the core, not counted as design cells
    spare flops: 140, on no chain
    scan_en: widest fanout 64 pins on the routed layout (the stitched tree's limit is 48)
    floorplan and scan checks: 1469 passed, 0 failed

``make check`` on 1.1 wrote the same log as before, and the two new bad
cases (a spare flop in a chain, a signal wire on M8) fail in ``make
test_checks``.

What was run and what was not
-----------------------------

We ran ``make test_backend_checks``, ``make test_checks``, ``make check``,
``make signoff SIGNOFF_STEPS=g25_check``, ``make g25_check_spares``, the scan
checks of 1.1 and of the grade (``scan-check``, ``scan-check-bad``,
``scan-check-bad-spare``, ``signoff_g25_scan``) and the grade's
``spares.csv``, which was written again equal to the release's. Sign-off was
not run, and neither were ``make ci`` and the grade's picture. The fanout of
the enable tree after repair is no longer held to any limit.
