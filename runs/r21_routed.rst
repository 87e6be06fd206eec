r21: offsets and restitch, routed
=================================

The "offsets and restitch" build of run r20 was taken on through routing, the
ECO stage and the merged GDS (``make gds``), and then through the project's
clock-tree and cell-share checks and ``signoff run signoff/gfe.toml --only
timing,power,ir,placement``. Its offset list had the read clocks of banks 2
to 5 at -40 ps, and its offset stage was the earlier form described in r20.

Results
-------

=============================  ================  ================
figure                         1.0 (r14)         r21
=============================  ================  ================
setup at SS (sign-off)         48.8 ps           35.4 ps
hold, worst (sign-off)         4.8 ps            6.4 ps
power at the workload          170.0 mW          169.1 mW
standard-cell area             12,394 um2        11,559 um2
hold buffers                   12,070, 989.8     1,645, 145.1 um2
                               um2 (7.99%)       (1.26%)
router violations              0                 0
=============================  ================  ================

Every check that ran passed (placement, power, parasitics, electrical,
slack, corners, ir, constrained, clocks, exceptions, sdc: 11 passed). The
clock-tree check passed with clk_core at 214.4 to 327.8 ps at SS (mean of the
flops 312.8 ps, skew 26.3 ps without the offset sinks) on the router's own
extraction.

Offsets after routing
---------------------

The check compares each listed offset with the extracted tree. Against the
offset stage's own figure at the placement estimate, routing and extraction
moved the sixteen buffer macros by -7.7 ps on average (-3.2 to -11.4 ps),
the other clk_core sinks by about -5 ps, and the clk_otn sinks by +1.5 ps.
With the stage's own spread of up to 10 ps, three buffer macros came 12.0 to
13.8 ps from their listed -80 ps, inside the 15 ps limit but with little to
spare.

This run sets the offset stage's routing allowance: each clk_core sink is
aimed 7 ps later than its listed offset at the placement estimate, and the
stage's own limit is 8 ps rather than 10. It also showed the read address
paths of banks 3 to 5 down to 4 to 12 ps of setup at SS before repair with
-40 ps on their read clocks, although those banks need no move for hold; their
offsets were set to -20 ps.
