r10: denser M7 and wider straps, drop within 3%
===============================================

The grid of 45c045f went into the flow on the same RTL as r09: M7 straps at
5.4 um (0.544 um wide), M8 and M9 straps 1.7 um wide at 5.4 um, and the macro
grid's M5 and M6 straps widened to 0.216 and 0.416 um. The bump sources were
written again from the new floorplan.

=======================  ========  ========
figure                   r09       r10
=======================  ========  ========
static drop, VDD         3.39%     2.47%
static drop, VSS         1.80%     1.13%
power (workload, TT)     170.9 mW  169.9 mW
routed setup at SS       +33.0 ps  +22.8 ps
routed hold at FF        +9.6 ps   +9.7 ps
router violations        0         0
=======================  ========  ========

Sign-off's power and ir groups read::

    PASS  power        5 of 5 items passed, 370 s
    fail pending/drop/VDD: nothing fails under the pending row gfe:ir:drop/VDD: remove the row
    figures: power_mw=169.86 ... ir_drop_pct=2.47 ir_drop_mv=17.30

The only failure was the pending row itself, which then left the list. The
denser M7 took some routing room, but global routing still converged to no
overflow and detailed routing ended clean.
