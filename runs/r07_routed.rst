r07: first routed layout and GDS
================================

The back end ran on the placed design of r06 (RTL b05702f, flow at 611a97d):
clock trees, post-tree repair, global and detailed routing, the ECO stage,
fill and the GDS merge, in about twelve minutes on eight threads.

Clock trees
-----------

The SRAM clock pins were taken off before the tree and hung on register
leaves after it. The project's clock-tree check read the final netlist with
its extracted parasitics at SS::

    clk_core: 13237 sinks, 0 with an offset, latency 284.3 to 326.7 ps, mean without offsets 302.4 ps, skew without offsets 42.4 ps
    clk_core: 301 port registers, 295.4 to 306.3 ps
    clk_otn: 287 sinks, 0 with an offset, latency 293.0 to 309.5 ps, mean without offsets 298.4 ps, skew without offsets 16.4 ps
    clk_otn: 258 port registers, 293.2 to 309.5 ps
    clock tree: 0 failures

Placed timing met setup with 23 ps to spare and no path needed a scheduled
offset, so the offset list is empty.

Timing and routing
------------------

=======================  ============  ===========  =========
figure                   after repair  after route  final
=======================  ============  ===========  =========
setup, func, SS          +18.6 ps      +38.9 ps     +38.9 ps
hold, func, SS           +16.2 ps      +17.0 ps     +17.0 ps
hold, func, FF           +8.0 ps       +3.6 ps      +3.6 ps
setup / hold, shift      met           met          met
global-route overflow                  0
router violations                      0
antenna violations                     0            0
=======================  ============  ===========  =========

The antenna count of this table judged nothing: no layer of the kit has an
antenna rule (run r32).

These slacks are the router's own, on its own extraction. Global routing
began with 19,598 tracks of overflow and converged to none in seven rounds.

Cells
-----

    standard cells: 83993, 12099.0 um2
    hold buffers: 10439, 876.5 um2, 7.24% of cell area (limit under 10%)
    SLVT cells: 0, 0.00% of cells (limit 35%)

Hold repair inserted 8,774 buffers after the tree and the routing stages
added the rest. No SLVT cell was needed.

Not yet judged here: sign-off's own extraction, timing, DRC, LVS, power and
IR, which the full sign-off run that follows reports.
