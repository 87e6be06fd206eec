r54: release run of 1.7, one make signoff from a fresh clone
============================================================

Release 1.7 is commit 73d00cd. One fresh clone of it ran ``make signoff
SIGNOFF_FLAGS=--release`` on eight threads, with an empty ``HOME`` and only
``PATH``, ``FLOW_HOME`` and ``PDK_ROOT`` set: the delivered level's patched
sources, synthesis and every layout stage to the merged GDS, the hand-off
views and their check, the sign-off command with the release bars, and the
level's own checks. No step was run twice. It took 50 minutes (12:28 to
13:19, sampled by ``scripts/host_sample.py``), with a peak of 24.9 GB in use.
The run's processes took 42% of the host on average; the CI check of the
same commit and a rebuild of the ECO stage in the work tree ran beside it in
its first 20 minutes, and other processes took 6.7% of the host on average.

All nine steps passed, one verdict line each in
``build/gfe/reports/signoff_steps.txt``::

  PASS  sq_layout  gds: wrote build/gfe_sq/6_final.gds with top cell gfe and 138 cells below it
  PASS  sq_views  views: 52 figures of the models within 2 ps of the flat netlist, and both bad inputs failed
  PASS  sq_command  SIGNOFF PASS gfe_sq: 30 passed; not applicable: lock, frozen, antenna, levels
  PASS  sq_clock_tree  clock tree: 0 failures
  PASS  sq_cell_share  cell share: 0 failures
  PASS  sq_spares  spares: reach of sdf 27.5 um, from logic cell sink_buffer7449 to spare_60_sdf_1 (184 of 184 unused)
  PASS  sq_check  floorplan and scan checks: 1742 passed, 0 failed
  PASS  sq_scan  scan: 3676 shifts, 21974 bits checked, 0 wrong
  PASS  sq_reset  xcheck: 15953 samples, 0 unknown, 76 reads acknowledged, 2117 valid lanes

Excerpt of the sign-off command::

  PASS  bench        17 of 17 items passed, 116 s
  PASS  equiv        6 of 6 items passed, 271 s
  PASS  lvs          7 of 7 items passed, 439 s
  PASS  slack        42 of 42 items passed, 837 s
  PASS  ir           2 of 2 items passed, 1229 s
  PASS  gatesim      24 of 24 items passed, 1250 s
  PASS  drc          3 of 3 items passed, 1702 s
  PASS  mutants      2 of 2 items passed, 1828 s
  PASS  faults       15 of 15 items passed, 219 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS gfe_sq: 30 passed; not applicable: lock, frozen, antenna, levels

``lock`` is not applicable in a clone with no locked files beside it; in the
work tree ``signoff lock`` passes. ``record`` compared the run's figures with
those that run r52 wrote to ``runs/signoff.csv``.

========================================  ==========================================
figure                                    value
========================================  ==========================================
setup at SS                               +13.8 ps (func), +645.8 ps (shift)
hold                                      +9.7 ps at FF (shift, ``odu_data[202]``),
                                          +12.2 ps at FF in func
static drop                               VDD 2.01%, VSS 0.86%
mutants                                   29 of 30, 17 of 20 (survivors 21; 93,
                                          98, 101)
faults                                    15 of 15
clock tree, ``clk_core`` at SS            every sink 216.4 to 347.9 ps, port
                                          registers 325.7 to 335.6 ps, skew
                                          48.1 ps
========================================  ==========================================

Each figure equals that of runs r52 and r53 in the work tree.

Rebuilt files
-------------

The final DEF is 2ede32b3, the same as the work tree's. The committed views
in ``views/gfe_sq/`` equal the clone's hand-off byte for byte. The merged GDS
differs from the work tree's (48bbf9f9 against adf5eaa2) only in the dates
of its library and cell headers, which the merge writes at the time it runs:
read record by record with those dates left out, both files hold the same
17,415,168 records (a scratch comparison outside the project).
