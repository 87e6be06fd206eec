r06: placed design at RTL b05702f
=================================

The flow ran from synthesis to detailed placement on the RTL of commit
b05702f, with the M8 and M9 straps 1.0 um apart and the FIFO macros on the
M4 track pitch (both from the back end's trial, where the router left 39 M8
spacing markers and could not reach the pins of four FIFO macros).

The frame buffer and encoder are the second build, whose skid queue holds
whole words and adds the sync headers and the start, terminate and idle
blocks at the output. Synthesis fell from 78,710 cells (r05) to 67,365, and
the core from 303.43 x 153.36 um to 296.24 x 149.04 um at the same 52%.

=========================  ============  ============  ==========
figure                     r05           r06           target
=========================  ============  ============  ==========
cells after synthesis      78,710        67,365        about 50,000
instances after placement  89,494        76,784
WNS clk_core, placed, SS   -45.8 ps      +23.1 ps      -44 ps
TNS clk_core               -137.6 ps     0
utilization                0.523         0.523         0.52
IR estimate VDD / VSS      2.13 / 1.79%  2.26 / 1.96%  3%
=========================  ============  ============  ==========

The request path no longer fails: the request only picks one of five next
states. The worst path is now inside the delineation, from the successor
table of stage 4 into the exit registers::

    Startpoint: u_delineate.successor_4[254]$_DFF_P_
    Endpoint: u_delineate.g_exit[0].u_presync_position.low[0]$_DFF_P_
      23.05   slack (MET)

Timing is with ideal clocks, so hold and the clock-tree offsets are not
judged here. The floorplan and scan check passed its 1,470 items; chains 0 to
7 hold about 1,650 clk_core flops each, chain 8 287 clk_otn flops and chain 9
68 clk_reg flops.
