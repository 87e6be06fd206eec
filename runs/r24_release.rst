r24 and r25: release 1.1
========================

Both runs were made in a fresh clone of commit 492d08c, with an empty
``build/`` and the thread count pinned to 8.

r24: make signoff
-----------------

``make signoff`` took 35.5 minutes. Verdict::

    PASS  layout      gds: wrote build/gfe/6_final.gds with top cell gfe and 128 cells below it
    PASS  views       views: 52 figures of the models within 2 ps of the flat netlist, and both bad inputs failed
    PASS  command     SIGNOFF PASS gfe: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  clock_tree  clock tree: 0 failures
    PASS  cell_share  cell share: 0 failures
    PASS  scan        scan: 3392 shifts, 20266 bits checked, 0 wrong
    PASS  reset       xcheck: 15953 samples, 0 unknown, 76 reads acknowledged, 2117 valid lanes

The final DEF is byte for byte that of run r23 (md5 85f9bb0d...), and every
figure that sign-off records equals ``runs/signoff.csv`` (``record`` passed 16
of 16). The committed LEF and Liberty views equal the rebuilt ones. The clock
trees, cell share, view figures and bad inputs read as in r23: clk_core 221.9
to 334.2 ps at SS with the port registers at 312.3 to 333.4, clk_otn 244.7
to 317.8, every offset within 10.0 ps of its listed figure; 1,607 hold
buffers, 141.6 um2, 1.23% of 11,538.9 um2; the worst model figure 0.93 ps
optimistic. ``lock`` was not applicable in the clone, which has no copy of
the locked files beside it; ``signoff lock`` passes in the work tree.

r25: signoff run --release
--------------------------

``signoff run signoff/gfe.toml --release`` took 28 minutes in the same clone
after r24. Verdict::

    SIGNOFF PASS gfe: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every check passed with the release bars and nothing open; ``record`` passed
16 of 16, and the figures are those of r23 and r24.

Figures of release 1.1
----------------------

=============================  ================  ================
figure                         1.0 (r17)         1.1 (r24)
=============================  ================  ================
hold buffers                   7.99% (989.8      1.23% (141.6
                               um2)              um2)
power at the workload          169.99 mW         169.12 mW
standard-cell area             12,394 um2        11,539 um2
setup at SS                    48.8 ps           38.7 ps
worst hold (shift, FF)         4.8 ps            3.8 ps
hold, func FF                  7.4 ps            8.1 ps
wire length                    739,485 um        719,958 um
VDD / VSS drop                 2.48% / 0.97%     2.47% / 1.11%
die                            46,351 um2        46,351 um2
=============================  ================  ================
