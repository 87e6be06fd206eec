r02: first synthesis and placement of the whole RTL
===================================================

Commit 1a4b1b8, the first with all six units. Synthesis at SS, LVT only, with
registers kept by name, then the flow to detailed placement.

Instance count
--------------

Synthesis gave 86,868 instances, 13,370 of them registers, against the
planned size of about 50,000::

    Note: [FLOW-040] 86868 cells, 13370 of them registers, area 23380.4; the clock of 889 ps is met with 4 ps to spare

The registers split as follows, so the overrun is spread over the units and is
not one runaway block.

=============  =========
unit           registers
=============  =========
delineation    4,715
frame buffer   3,024
encoder        2,237
extraction     2,140
register port  670
input FIFO     578
=============  =========

The core was sized from this netlist at 310.34 x 155.52 um, which still holds
the buffer field in its east two thirds.

Failing paths
-------------

After placement 1,848 endpoints in the encoder's skid queue failed, all from
``shim_request``, which arrives 480 ps into the cycle::

    Startpoint: shim_request[2] (input port clocked by clk_core)
    Endpoint: u_encode.queue[1][65]$_DFF_P_
     480.00  480.00 v input external delay
    ...       1059.62   data arrival time
             -216.47   slack (VIOLATED)

The request drove the update of every queue entry through 24 levels of
logic, where the plan lets it drive only the final select in front of the
output registers. This is an RTL matter, so the flow was left as it was and
the path went back to the encoder's author. Commits 385e057 (the queue as a
ring, the request moving only the read pointer) and 0fe46d0 (precomputed
results for each leaving count) followed.

========================  ==========  ==========  ==========
figure                    r02         r03         r05
========================  ==========  ==========  ==========
instances (synthesis)     86,868      79,910      78,710
WNS clk_core, placed      -216.5 ps   -92.1 ps    -45.8 ps
TNS, placed               -214.5 ns   -1.75 ns    -0.14 ns
failing endpoints         2,032       (not kept)  6
========================  ==========  ==========  ==========

What was not checked
--------------------

Timing is at placement with ideal clocks, so hold figures mean little yet. The
instance count is still about 57% above the plan, which the specification has
to take up, since no cell is cut to reach a size.
