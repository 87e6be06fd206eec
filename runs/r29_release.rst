r29 to r31: release 1.2
=======================

All three runs were made in a fresh clone of commit ded64fa, with an empty
``build/`` and the thread count pinned to 8.

r29: make signoff
-----------------

``make signoff`` rebuilt release 1.1 from synthesis to GDS, then the ECO,
and ran both configurations with the project's own checks. It took 65.6
minutes. Verdict::

    PASS  layout           gds: wrote build/gfe/6_final.gds with top cell gfe and 128 cells below it
    PASS  views            views: 52 figures of the models within 2 ps of the flat netlist, and both bad inputs failed
    PASS  command          SIGNOFF PASS gfe: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  clock_tree       clock tree: 0 failures
    PASS  cell_share       cell share: 0 failures
    PASS  scan             scan: 3392 shifts, 20266 bits checked, 0 wrong
    PASS  reset            xcheck: 15953 samples, 0 unknown, 76 reads acknowledged, 2117 valid lanes
    PASS  eco1_layout      gds: wrote build/gfe_eco1/7_eco.gds with top cell gfe and 128 cells below it
    PASS  eco1_views       views: 52 figures of the models within 2 ps of the flat netlist, and both bad inputs failed
    PASS  eco1_command     SIGNOFF PASS gfe_eco1: 30 passed; not applicable: lock, antenna, levels, faults
    PASS  eco1_clock_tree  clock tree: 0 failures
    PASS  eco1_cell_share  cell share: 0 failures
    PASS  eco1_scan        scan: 3394 shifts, 20285 bits checked, 0 wrong
    PASS  eco1_reset       xcheck: 15953 samples, 0 unknown, 76 reads acknowledged, 2117 valid lanes

The 1.1 final DEF is byte for byte that of release 1.1 (md5 85f9bb0d...), and
the ECO's DEF that of runs r27 and r28 (md5 08231ca3...). The ECO stage's log
reads as in r27: 13 cells added, none removed, moved or resized, 53 fill cells
removed and 5 added, 38 nets rerouted. ``record`` passed 16 of 16 in both
configurations, so every figure that sign-off records equals
``runs/signoff.csv``. The committed views equal the rebuilt ones in both
configurations, the ECO's LEF among them. The clock-tree check of the ECO
gives clk_core 13,310 flops at SS from 221.9 to 334.2 ps (skew 30.0 ps, port
registers 312.3 to 333.4 ps) and clk_otn 244.7 to 317.8 ps, and the cell
share 1,607 hold buffers (141.6 um2, 1.23% of 11,540.4 um2). The scan shift
of the ECO netlist read the ECO's chain log, with chain 3 at 1,665 flops.
``lock`` was not applicable in the clone, which has no copy of the locked
files beside it; ``signoff lock`` passes in the work tree.

r30 and r31: signoff run --release
----------------------------------

In the same clone after r29, ``signoff run --release`` was run on each
configuration in turn. Verdicts::

    SIGNOFF PASS gfe: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS gfe_eco1: 30 passed; not applicable: lock, antenna, levels, faults

They took 24.9 and 27.7 minutes. Every check passed with the release bars
and nothing open, and ``record`` passed 16 of 16 in both. ``gfe`` gives the
figures of release 1.1 (setup 38.7 ps at SS, hold 3.8 ps, 11,539 um2,
169.12 mW), and ``gfe_eco1`` those of run r28 (setup 38.1 ps, hold 3.8 ps,
11,540 um2, 169.12 mW, frozen and goals passed).

Not run for the release: a second DRC sample (the deck ran on 100 of the 496
windows in each run), an ``--early`` run of the ECO level, and flat timing of
several blocks at a top level.
