Run r51: the clock window of release 1.7
========================================

Run r50 left seven ``clk_core`` sinks of the west strip at 350.3 to 353.5 ps
on sign-off's extraction, over the 350 ps limit. This run found the cause on
that extraction, tried two moves from the tree stage, and made the one that
was kept on the routed design, in the derivative's ECO stage. Every layout
ran at eight threads; each trial was judged on its global routes.

Cause
-----

The leaves of the tree were read on the r50 layout (DEF 2c0ccbc4) with
sign-off's SS parasitics, in a scratch timing session outside the project:

=============================  ======  ========  ============  ==========  ===================
leaf (``clkbuf_leaf_*``)       kind    fanout    load          stage       sink
=============================  ======  ========  ============  ==========  ===================
131                            BUFx8   20        38.5 fF       58.6 ps     register file 1
170                            BUFx8   20                      56.9 ps     register file 0
133                            BUFx12  26                      52.2 ps     register file 2
121                            BUFx8   23                      57.2 ps     register file 3
126 (a leaf of flops alone)    BUFx8   20        12.2 fF       45.5 ps     -
all 659 ``clk_core`` leaves                                    40.3 ps     mean
=============================  ======  ========  ============  ==========  ===================

Only these four leaves carry a macro pin: the read clocks of register files
0 to 3, which have no offset and hang on the nearest register leaf from the
tree stage. Each pin is 25 fF. The seven late sinks are the pins of files 0
to 2 and flops on leaves 131 and 133, among them launch registers of the
delineation loop: the worst loop path of that extraction
(``successor_4[234]`` to ``g_exit[13].u_sync_position.low[2]``) started on
leaf 131 about 55 ps after its capture register's clock.

Moves from the tree stage (not kept)
------------------------------------

The windows of the four read clocks behind the tree of 1.7
(``make sq_macro_windows_cts``): input setup at SS 49.5 to 76.5 ps, input
hold at FF 29.4 to 47.1 ps, so the least move is 0 and the rule of the
specification gives an offset of -10 ps.

==================================================  ================  =====================================
trial                                               setup, global     worst path
                                                    routes (before
                                                    the stage's
                                                    repair)
==================================================  ================  =====================================
r49 as kept                                         -20.4 ps          ``successor_4[121]`` to
                                                                      ``g_exit[7].presync_state[1]``
A: offsets of -10 ps on the four read clocks        -83.5 ps          ``successor_4[206]`` to
                                                    (-91.4 ps)        ``g_exit[12].sync_state[1]``, launch
                                                                      377.1 ps, capture 334.6 ps
B: A, and the ``clk_core`` root chain aimed 12 ps   -80.3 ps          ``successor_4[103]`` to
under the nominal (one stage, mean 278.7 ps at      (-131.9 ps)       ``g_exit[0].presync_state[1]``
the end of the tree stage against 302.2)
==================================================  ================  =====================================

Both stopped at the route stage's 25 ps guard. The hand-placed pins move the
tree's other sinks, legalization moves cells, and repair then builds the loop
differently; the launch leaves of the loop in the west strip came out later
than before, not earlier. Neither setting was kept.

The move on the routed design (kept)
------------------------------------

The derivative's ECO stage now takes every macro clock pin that shares a
leaf with flops off that leaf before its setup repair, and drives it from the
leaf's input net through a buffer of its own beside the leaf
(``derivatives/gfe_sq/eco.tcl``). Log of the stage::

  eco: u_input_fifo.g_bank\[0\].u_regfile.u_macro/rclk off the leaf clkbuf_leaf_170_clk_core (19 flops), on macro_leaf20231
  eco: u_input_fifo.g_bank\[1\].u_regfile.u_macro/rclk off the leaf clkbuf_leaf_131_clk_core (19 flops), on macro_leaf20232
  eco: u_input_fifo.g_bank\[2\].u_regfile.u_macro/rclk off the leaf clkbuf_leaf_133_clk_core (25 flops), on macro_leaf20233
  eco: u_input_fifo.g_bank\[3\].u_regfile.u_macro/rclk off the leaf clkbuf_leaf_121_clk_core (22 flops), on macro_leaf20234
  eco: 4 macro clock pins moved off register leaves

On the router's extraction (the project's clock-tree check on the final
layout):

=========================  ===========  ===========  ===========
figure                     r49          buffer of    BUFx16f
                                        the leaf's   (kept)
                                        kind
=========================  ===========  ===========  ===========
latest ``clk_core`` sink   352.7 ps     348.6 ps     344.2 ps
read clocks 0 to 3         up to 352.7  up to 348.6  325.6 to
                                                     336.3 ps
mean of the flops          326.9 ps     326.9 ps     327.0 ps
skew without offsets       not read     51.5 ps      47.2 ps
port registers             not read     325.4 to     325.4 to
                                        334.7 ps     334.7 ps
setup at SS                +5.2 ps      +4.9 ps      +7.0 ps
hold at FF                 +12.3 ps     +12.3 ps     +12.3 ps
=========================  ===========  ===========  ===========

With the leaf's own kind (BUFx8 on three of the four) the buffer took 48 ps
and its wire 12 ps, against 41 ps for a leaf of flops, so the pins stayed
the latest sinks; with BUFx16f the buffer takes about 35 ps. The latest
sink is now a flop of the write queue's second group (``g_queue[2]``),
behind a clock gate. The stage's hold repair added 448 buffers (445 in
r49), and detailed routing ended with 0 violations. Final DEF 2ede32b3,
GDS adf5eaa2, utilization 57% by the finish stage's count. The abstract is
unchanged; the four timing models were rebuilt and agree with the flat
netlist within 2 ps at all 52 figures, and both bad inputs of the view
check failed.

The bench runner and a failed assertion
---------------------------------------

Run r48 listed that the simulator goes on after a failed assertion, so that
the runner, which reads the BENCH lines, would pass such a run. That was
reasoned, not run. A planted assertion in the encoder that fails as soon as
the shim requests blocks with more than two words committed
(``tests/cases/bench_failed_assertion.patch``, ``make sq_bench_bad``) fails
the idle_gap run in both simulators::

  verilator  +test=idle_gap         FAIL    0.0 s [308.000 ns] %Error: gfe_encode.sv:420: Assertion failed in gfe_tb.dut.u_encode.queue_never_overflows: 'assert' failed.
  sim        +test=idle_gap         FAIL    0.7 s ERROR: build/gfe_sq/bench_bad/src/rtl/gfe_encode.sv:420: [ProcAssertFail] concurrent assertion failed
  0 passed, 2 failed

The simulator prints BENCH PASS at the end of that run and exits with status
1, which the runner reads. The runner's failure line now shows the first
error line of either simulator.
