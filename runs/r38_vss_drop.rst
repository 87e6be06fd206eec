r38: layout 6, the VSS drop of the grade fixed at the clock root
==================================================================

In release 1.3 the grade's VSS drop read 1.17% against its 1.11% (run r36),
with the worst node at x 98.9 um, y 3.2 um, beside the ``clk_core`` pin. The
1.3 layout, rebuilt in this work tree before any change, shows what stands
there: fourteen large buffers of the clock root within 4 um by 2.4 um
(x 94.7 to 98.6 um, y 2.2 to 4.6 um), all switching at every ``clk_core``
edge.

==========================  ============================  ====================
cells                       1.3                           second base
==========================  ============================  ====================
root delay chain (BUFx12)   x 94.7 and 98.4, y 2.7 to     x 95.7 and 98.4,
                            3.2                           y 2.7 to 3.2
tree root (BUFx16f)         x 97.4, y 3.0                 x 96.5, y 2.2
load buffers of the root    2 (BUFx10, BUFx8), y 2.2      2 (BUFx10, BUFx8),
                            and 2.7                       y 2.2 and 2.4
sink buffers of the early   9 (BUFx6f to BUFx16f),        6 (BUFx6f to
macros on the root          y 2.2 to 4.6                  BUFx16f), y 5.4 to
                                                          8.9, x 91.3 to 98.4
==========================  ============================  ====================

The fix is at that cause, in the grade's tree stage (``grades/gfe_1g25/
cts.tcl``): each stage of the root delay chain stands one strap pitch
(5.4 um) west of the next along the south edge (``root_delay_spacing``), and
each sink buffer one strap pitch from its tap toward its sink
(``sink_driver_offset``), moved off a macro's halo where it falls on one.
The buffer macros lie east and north-east of the pin, so their sink buffers
went north, onto other rails, rather than east. Both were put in one layout,
layout 6 of the grade (commit f09bf7f, the first of the second base), with
the spares of run r37 and the hold repair of run r39; the 1.1 and 1.2 DEFs
stayed byte for byte.

The offset stage aimed the macros for the new tree as before. The tree
stage log::

    cts: clk_core has 2 root delay buffers, -0.0 ps short of nominal
    cts: clk_otn has 8 root delay buffers, -4.2 ps short of nominal

and the project's clock-tree check on the router's extraction passed with 0
failures.

Sign-off
--------

``signoff run signoff/gfe_1g25.toml --only power,ir,slack,clocks -j 8``
(SIGNOFF PARTIAL, 4 passed)::

    PASS  power        5 of 5 items passed, 467 s
    PASS  slack        36 of 36 items passed, 529 s
    PASS  ir           2 of 2 items passed, 715 s
    PASS  clocks       22 of 22 items passed, 1426 s
    figures: power_mw=180.75 period_ns=0.8 setup_slack_ns=0.014335 hold_slack_ns=0.008878

===========================  ===========================  ==========================
rail                         1.3 (run r36)                second base (this run)
===========================  ===========================  ==========================
VDD                          2.17%, 15.2 mV, input        2.17%, 15.2 mV, input
                             register file 2              register file 2
VSS                          1.17%, 8.21 mV, beside the   0.92%, 6.47 mV, north edge
                             ``clk_core`` root at the     at x 99.1 um, a sink
                             south pin                    buffer of a north macro
===========================  ===========================  ==========================

Both rails meet the grade's figures (2.47% and 1.11%), so the integration
notes give the top level 0.53% on VDD and 1.89% on VSS again. Power at the
workload is 180.75 mW (1.3: 180.04 mW), with the spares' leakage in it.

A whole ``signoff run signoff/gfe_1g25.toml -j 8 --record`` of layout 6
then ended in SIGNOFF PASS (29 passed; 29 min 44 s), with the same figures.
The project's clock-tree check on its extraction passed, but one offset only
just: the register files' read clocks, aimed 3 ps before their listed
offsets for the tree of 1.3, ended 1 to 10 ps earlier after routing than at
the placement estimate on the new tree, and register file 0's read clock
stood at -54.9 ps for its listed -40 ps, 0.1 ps inside the 15 ps rule::

    u_input_fifo.g_bank[0].u_regfile.u_macro/rclk: listed -40.0 ps, measured -54.9 ps
    clock tree: 0 failures

So the offsets were aimed again for the new tree: the read clocks 3 ps after
their listed offsets (``grades/gfe_1g25/offsets.tcl``), which gives layout 7
(run r39), with every offset within 7.0 ps. The listed offsets and their
windows did not change.

The second step, straps over the root, was not needed, and so was not
built. Which of the two moves took the larger share of the 0.25 points was
not measured: both went into one layout, since each is cheap and the drop
needed only one run to judge.
