r57: release run of 1.8, one make signoff from a fresh clone
============================================================

Release 1.8 is commit 22f9b8b. One fresh clone of it ran ``make signoff
SIGNOFF_FLAGS=--release`` on eight threads, with an empty ``HOME`` and only
``PATH``, ``FLOW_HOME`` and ``PDK_ROOT`` set: the delivered level's patched
sources, synthesis and every layout stage to the merged GDS, the hand-off
views and their check, the sign-off command with the release bars, and the
level's own checks. No step was run twice. It took 45 minutes (16:26 to
17:11, sampled by ``scripts/host_sample.py``), with a peak of 25.6 GB in use.
The run's processes took 43% of the host on average; the CI check of the
same commit ran beside it in its first 12 minutes, and other processes took
6.9% of the host on average.

All nine steps passed, one verdict line each in
``build/gfe/reports/signoff_steps.txt``::

  PASS  sq_layout  gds: wrote build/gfe_sq/6_final.gds with top cell gfe and 137 cells below it
  PASS  sq_views  views: 52 figures of the models within 2 ps of the flat netlist, and both bad inputs failed
  PASS  sq_command  SIGNOFF PASS gfe_sq: 30 passed; not applicable: lock, frozen, antenna, levels
  PASS  sq_clock_tree  clock tree: 0 failures
  PASS  sq_cell_share  cell share: 0 failures
  PASS  sq_spares  spares: reach of sdf 26.9 um, from logic cell clk_otn_root_delay6446 to spare_0_sdf_0 (204 of 204 unused)
  PASS  sq_check  floorplan and scan checks: 1742 passed, 0 failed
  PASS  sq_scan  scan: 3440 shifts, 20562 bits checked, 0 wrong
  PASS  sq_reset  xcheck: 15953 samples, 0 unknown, 76 reads acknowledged, 2117 valid lanes

Excerpt of the sign-off command::

  PASS  ir           2 of 2 items passed, 832 s
  PASS  gatesim      24 of 24 items passed, 1238 s
  PASS  drc          3 of 3 items passed, 1482 s
  PASS  mutants      2 of 2 items passed, 1612 s
  PASS  clocks       22 of 22 items passed, 1666 s
  PASS  faults       16 of 16 items passed, 266 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS gfe_sq: 30 passed; not applicable: lock, frozen, antenna, levels

``lock`` is not applicable in a clone with no locked files beside it; in the
work tree ``signoff lock`` passes. ``record`` compared the run's figures with
those that run r56 wrote to ``runs/signoff.csv``, and every figure equals
them: setup +24.1 ps, hold +10.6 ps, power 172.6 mW, paced throughput
22.27 bytes a cycle, faults 16 of 16.

Rebuilt files
-------------

The final DEF is 0866212a, the same as the work tree's, and the clone's
hand-off abstract and four models equal ``views/gfe_sq/`` byte for byte. The
merged GDS differs from the work tree's (e8bd6f3c against b91840cd) only in
the dates of its library and cell headers: read record by record with those
dates left out, both files hold the same 18,042,530 records (a scratch
comparison outside the project).

Not run here: nothing beyond ``make signoff``; the CI check of the commit ran
separately (708 s, fresh clone, empty ``HOME``).
