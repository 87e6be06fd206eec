Dupnitsa-GFE integration notes
==============================

``gfe`` is one flat hard block. The gateway places eight of them, each beside
its ODU demapper on the west and its FlexE shim on the east. These notes give
what the top level needs to place, clock, time, power and test the block. The
figures come from the routed block of release 1.2, the ECO on the 1.1 layout
(runs r27 and r28), and its sign-off. Where release 1.1 differs, the text
says so.

Hand-off
--------

``make handoff`` writes the views of release 1.1 into ``build/handoff`` from
its final layout, and ``make signoff_eco1_views`` writes those of release 1.2
into ``build/gfe_eco1/handoff`` from the ECO's layout. The abstract and the
timing models are also kept in ``views/`` (1.1) and ``views/gfe_eco1/`` (the
models of 1.2), and sign-off checks that each equals a fresh build. The ECO
leaves the abstract as it was, so release 1.2 hands off the LEF of 1.1, and
sign-off holds the rebuilt one to it. The models of 1.2 differ from those of
1.1 only in the last digit of some figures.

=======================  ===========================================================
file                     contents
=======================  ===========================================================
``gfe.gds``              the merged GDS that sign-off reads
``gfe.lef``              abstract with pins, supply straps and obstructions
``gfe_MODE_CORNER.lib``  timing model of ``func`` or ``shift`` at ``ss`` or ``ff``
``gfe_MODE_CORNER.sdc``  plain constraints of the mode, port delays as values
``gfe.v``                final netlist
``gfe.spef``             parasitics of the final layout
``clock_offsets.csv``    scheduled clock offsets (sink, offset, path served)
``cell_share.txt``       hold-buffer and SLVT share of the cell area
=======================  ===========================================================

ASAP7 has one set of extraction rules, so one SPEF serves both corners. Each
model was written in a session with only its own corner loaded.

Outline and pins
----------------

The die is 302.24 x 153.36 um (46,351 um2), long east to west, with the core
2.16 um inside it on every side. The block may be placed in R0 or MX. MX keeps
the ODU pins on the west and the shim pins on the east and moves the south
pins to the north edge. Orientations that swap east and west put the ODU input
on the shim's side and are not expected.

=========  =====  =======================================================  ===============
edge       layer  pins                                                     span (um)
=========  =====  =======================================================  ===============
west       M4     ``odu_data[255:0]``, ``odu_valid``, ``odu_frame``        y 20.8 to 127.6
east       M4     ``shim_block[263:0]``, ``shim_valid[3:0]``,              y 57.7 to 100.6
                  ``shim_request[2:0]``
south      M5     ``clk_otn``, ``rst_otn_n``                               x 25.2 to 26.9
south      M5     ``scan_in[9:0]``                                         x 6.0 to 6.8
south      M5     ``scan_out[9:0]``                                        x 30.7 to 32.2
south      M5     ``reg_wdata[31:0]``                                      x 4.2 to 95.0
south      M5     ``clk_reg``, ``clk_core``, resets, ``scan_en`` and the   x 93.2 to 101.5
                  rest of the register port
=========  =====  =======================================================  ===============

Signals use M1 to M7 inside the block, and the abstract obstructs M1 to M7
over the whole outline, so the top routes no signal across it. M8 and M9 carry
the block's supply mesh (1.7 um straps at a 5.4 um pitch on both), and the top
reaches the block only there. The macro keep-outs lie inside the outline, so
the block needs no halo of its own. The abstract (``views/gfe.lef``) gives
every signal pin at its place in the layout, VDD and VSS as their M8 and M9
straps, and one obstruction over the outline on each of M1 to M7. The pins
lie at the outline's edge, so the top reaches them from outside.

Clocks
------

``clk_core`` (888.9 ps) and ``clk_otn`` (1,000 ps) each have a tree from
their south pin with a nominal insertion delay of 310 ps at SS. ``clk_reg``
(4 ns) has a small tree with no window. Every latency below is taken midway
between early and late arrival under the 5% derates, from the project's
clock-tree check on sign-off's extraction (run r28). Release 1.2 adds one
clk_core flop to 1.1's 13,309 and leaves every other figure of the table as
it was (run r23).

========  ======  ======  ======  =====  ==============  ==============  ==============  =====  ======
clock     corner  flops   macros  gates  port registers  flops           macros          mean   spread
========  ======  ======  ======  =====  ==============  ==============  ==============  =====  ======
clk_core  SS      13,310  23      142    312.3 to 333.4  304.2 to 334.2  236.6 to 298.3  317.4  30.0
clk_core  FF      13,310  23      142    187.6 to 207.7  185.4 to 208.0  139.7 to 179.5  195.4  22.6
clk_otn   SS      287     6       0      313.5 to 317.8  313.5 to 317.8  244.7 to 260.6  315.6  4.4
clk_otn   FF      287     6       0      190.4 to 195.0  190.4 to 195.0  141.0 to 159.9  192.7  4.7
========  ======  ======  ======  =====  ==============  ==============  ==============  =====  ======

All times are in ps. The macros of ``clk_otn`` are the write clocks of the six
register files. The mean is that of the flops, and the spread counts the flops
and any macro without an offset (since release 1.1, none). A clock gate arrives
ahead of its flops by design, and its clock pin is held only to the 350 ps
limit (221.9 to 306.3 ps at SS).

Every macro clock pin has a scheduled early offset, listed in
``flow/clock_offsets.csv`` (and in the hand-off as ``clock_offsets.csv``)
against the nominal 310 ps at SS. The specification (Clock offsets) gives how
each was sized. The check holds each within 15 ps of the extracted tree; the
figures below are measured against the mean of the flops.

=======================================  ==========  ============  ============
sinks                                    listed, SS  built, SS     built, FF
=======================================  ==========  ============  ============
buffer macros, groups 0 to 2 and 3.0     -80         -80.9..-70.6  -55.6..-36.6
buffer macro group 3, macro 1            -70         -66.4         -35.3
buffer macro group 3, macro 2            -60         -50.0         -22.8
buffer macro group 3, macro 3            -45         -48.6         -23.3
descriptor macro                         -60         -50.4         -27.9
register files 0 and 1, ``wclk``         -60         -55.5..-55.0  -36.5..-32.8
register files 2 to 5, ``wclk``          -70         -70.9..-65.0  -51.7..-45.2
register files 0 and 1, ``rclk``         -40         -43.9..-40.6  -37.7..-33.9
register files 2 to 5, ``rclk``          -20         -21.0..-19.2  -19.6..-15.9
=======================================  ==========  ============  ============

None of the offsets is at a port register, so the port budgets and the window
of 270 to 350 ps at the port registers are as in release 1.0. The window holds
at SS, and the neighbours' trees are balanced to the same window at the same
corner.

Port timing
-----------

The port budgets, the hold that each input group needs from outside and the
block's hold slack are given in the interface note (Port timing). The budgets
count from the mean clock arrival at our port registers. The hand-off
constraints write each delay out as a plain value, the budget plus the mean
latency that it assumes at that corner.

The Liberty models were checked against the flat block by placing each in a
small top with a register outside every port group, clocked at the nominal
310 ps and given the specification's budgets, and the same top was timed with
the flat netlist and its SPEF in place of the model (``make check_views``). In
both modes at SS and FF, no model gave a setup or hold slack more than 0.93 ps
better than the flat netlist at any port group (52 figures, run r23 for 1.1
and run r27 for 1.2).

A model is written for each mode, so the scan ports have arcs only in the
shift models. The setup and hold arcs of the inputs hold the block's 5%
derates, but the clock-to-output arcs hold nominal delays. The top must
therefore apply its cell-delay derates (0.95 early, 1.05 late) to the model as
to any cell. Without them the outputs read up to 30 ps optimistic at SS.

Resets
------

Each reset pin is asynchronous and clears its own synchronizer at once, so
the top needs no order of assertion or release, and any length of reset, a
pulse shorter than a cycle included, has the full effect. The registers of a
domain are cleared at its clock edges, so the clock must run for at least one
edge while the reset acts, and the reset is released through two clock
cycles of its synchronizer. ``shim_valid`` and ``reg_ack`` fall with the pin.
In shift mode the reset pins must be held high, because the synchronizer
flops are not on the chains.

- ``rst_otn_n`` alone clears the input FIFO on both sides and drops the frame
  in progress. Stored frames are still sent.
- ``rst_core_n`` alone clears every ``clk_core`` register, stored frames,
  counters, ``CONFIG`` and ``STATUS.sync_lost`` included. ``shim_valid`` is 0
  and ``shim_request`` is ignored while it lasts.
- ``rst_reg_n`` alone holds ``reg_ack`` at 0 and abandons an access in
  progress.

Every ODU word from 24 ``clk_otn`` cycles after the later of ``rst_otn_n`` and
``rst_core_n`` rises at its pin is accepted, and the register port takes an
access in the first ``clk_reg`` cycle after ``rst_reg_n`` rises.

Scan
----

Ten chains of scan flops shift at 250 MHz, each on its own domain's clock pin.
``scan_en`` is timed as a port in shift mode against all three clocks, with
1.6 ns of the 4 ns cycle outside the block (0 ps minimum), and must be held at
0 in functional operation. Every chain starts and ends on a south pin. The
scan flops have only an inverted output, so each flop inverts the data and a
chain with an odd number of flops inverts it from end to end. Since release
1.1 the chains are stitched again after the clock tree, so that each hop
stays on one clock leaf; the order of the flops changed from 1.0, the chains'
lengths and ports did not, and each ``scan_in`` enters through a buffer at its
pin.

Release 1.2 adds one flop (``u_regs.u_core.sync_lost``) to chain 3, between
two flops of its clock leaf, so that chain is one flop longer and its
end-to-end inversion flips. The other chains are as in 1.1.

=======  ========  ===============  ===============  ========================
chain    clock     flops, 1.1       flops, 1.2       ports
=======  ========  ===============  ===============  ========================
0 to 2   clk_core  1,664, even      1,664, even      ``scan_in[n]``, ``scan_out[n]``
3        clk_core  1,664, even      1,665, inverts   ``scan_in[3]``, ``scan_out[3]``
4 to 6   clk_core  1,664, even      1,664, even      ``scan_in[n]``, ``scan_out[n]``
7        clk_core  1,661, inverts   1,661, inverts   ``scan_in[7]``, ``scan_out[7]``
8        clk_otn   287, inverts     287, inverts     ``scan_in[8]``, ``scan_out[8]``
9        clk_reg   68, even         68, even         ``scan_in[9]``, ``scan_out[9]``
=======  ========  ===============  ===============  ========================

A chain marked even gives out at ``scan_out`` what entered at ``scan_in``; one
marked inverts gives out its complement.

Power
-----

The block has one supply, VDD, and ground, VSS. At the workload's activity it
draws 169.1 mW at the typical corner (0.70 V), about 242 mA on each rail, of
which 127 mW are the macros (run r23, and the same in 1.2, run r28). The static IR analysis fed each rail
from a bump every 50 um, modelled by the points where the M9 straps cross under
a 16 um pad, and read 2.47% on VDD and 1.11% on VSS. Drops of the two levels
add, so the top's grid may use at most 0.53% on VDD and 1.89% on VSS to keep the 3%
limit at the block's cells, with bumps at the same pitch over the block.

1.25 GHz grade (releases 1.3 and 1.4)
-------------------------------------

The speed grade ``gfe_1g25`` runs ``clk_core`` at 800 ps and has the
function, ports and registers of release 1.2. It drops into the same slot as
1.1 and 1.2: the outline, the pins, the supply straps on M8 and M9 and the
obstructions are those of ``views/gfe.lef``, and sign-off holds the abstract
built from the grade's layout equal to it. Release 1.4 is a second base of
the grade with spare cells, which replaces the layout of 1.3 with the same
function and ports. The figures below come from layout 7, the 1.4 release's
(run r39).

Views by release:

=========================  =================  ==========================================
release                    abstract           timing models
=========================  =================  ==========================================
1.1 (``gfe``)              ``views/gfe.lef``  ``views/gfe_*.lib``
1.2 (``gfe_eco1``)         ``views/gfe.lef``  ``views/gfe_eco1/gfe_*.lib``
1.3 (``gfe_1g25``, first   ``views/gfe.lef``  ``views/gfe_1g25/gfe_*.lib`` at commit
base)                                         f2e31b5
1.4 (``gfe_1g25``, second  ``views/gfe.lef``  ``views/gfe_1g25/gfe_*.lib`` at commit
base with spares)                             4c6e7ab
=========================  =================  ==========================================

``make signoff_g25_views`` writes the grade's whole hand-off (GDS, LEF,
models, plain SDC at 800 ps, netlist, SPEF, offset list, cell share and the
spare list) into ``build/gfe_1g25/handoff``. The models are not
interchangeable between grades or between the two bases: the grade's cells
include SLVT, and its tree differs.

Spare cells: ``spares.csv`` in the hand-off lists every spare (cell, kind,
master, cluster, place of its lower left corner in um, and whether it is
used). 70 clusters of 27 LVT cells each stand over the standard-cell area,
20 of them with 10 SLVT gates as well; every cell of the block is within
26.1 um of a cluster. Spares are tied through their cluster's tie cells and
drive nothing, and their flops are on no scan chain, so they change no view.
A metal-only ECO on this base takes its gates from them (specification,
Second base of the grade).

Clocks of the grade, from its clock-tree check on sign-off's extraction (ps):

========  ======  ======  ======  =====  ==============  ==============  =====  ======
clock     corner  flops   macros  gates  port registers  every sink      mean   spread
========  ======  ======  ======  =====  ==============  ==============  =====  ======
clk_core  SS      13,310  23      142    324.3 to 334.0  228.2 to 342.0  326.2  29.4
clk_core  FF      13,310  23      142    200.6 to 207.5  140.2 to 213.9  200.3  25.0
clk_otn   SS      287     6       0      305.1 to 310.7  232.1 to 310.7  307.2  6.0
clk_otn   FF      287     6       0      184.4 to 190.9  134.0 to 190.9  187.2  6.5
========  ======  ======  ======  =====  ==============  ==============  =====  ======

The offset list of the grade, ``grades/gfe_1g25/clock_offsets.csv``, is that
of 1.1 (29 macro clock pins, -20 to -80 ps); every offset lies within 7.0 ps
of the extracted tree (register file 4's read clock, -27.0 ps for -20). Their
windows at 800 ps are in the specification (Speed grade 1.25 GHz).

Port timing of the grade: the budgets in nanoseconds are those of the
interface note. Sign-off's smallest hold slack at any port is +10.2 ps at FF
in shift mode (``odu_data[242]``), and ``scan_in`` has 16.8 ps; the smallest
inside the block is +8.8 ps at FF (a frame buffer read into the skid queue).
Each holds while the neighbour keeps its minimum delay, as for 1.1.

Scan chains of the grade (the grade's netlist is stitched anew, so the order
differs from 1.1 and 1.2; the 140 spare flops are on no chain):

=======  ========  ===============
chain    clock     flops
=======  ========  ===============
0 to 6   clk_core  1,664, even
7        clk_core  1,662, even
8        clk_otn   287, inverts
9        clk_reg   68, even
=======  ========  ===============

Power and drop of the grade: 180.67 mW at the workload at TT (leakage
3.10 mW), against 180.04 mW for 1.3. The static drop reads 2.17% on VDD and
0.92% on VSS (run r39), inside the block's figures of 1.1, 2.47% and 1.11%.
So over this grade, as over 1.1 and 1.2, the top's grid may use at most
0.53% on VDD and 1.89% on VSS. The 1.3 base read 1.17% on VSS, which left
the top only 1.83% on VSS; with 1.4 that limit no longer applies.

Release 1.5, the transmit hold (``gfe_1g25_eco2``)
--------------------------------------------------

Release 1.5 adds ``TX_CONTROL.hold`` (address 0x003, bit 7) to the 1.25 GHz
grade. The interface note gives the register and its edges (Register port,
Where requests meet, Resets). It is a metal-only ECO on the 1.4 layout, so
the cells, their places, the fill, the pins, the outline and the supply
layers M8 and M9 are those of 1.4. The abstract stays ``views/gfe.lef``, and
the block drops into the slot of 1.4 with new masks for M1 to M7 and their
vias only. Releases 1.5 and later have the register; in 1.1 to 1.4 address
0x003 reads 0.
Release 1.5 is commit 6367889, released by one whole release run of all
four levels in one fresh clone (run r44).

Views by release 1.5:

=========================  =================  ==========================================
release                    abstract           timing models
=========================  =================  ==========================================
1.5 (``gfe_1g25_eco2``)    ``views/gfe.lef``  ``views/gfe_1g25_eco2/gfe_*.lib`` at commit
                                              6367889
=========================  =================  ==========================================

``make signoff_eco2_views`` writes the hand-off of 1.5 into
``build/gfe_1g25_eco2/handoff``: GDS, LEF, the models at SS and FF for each
mode, plain SDC at 800 ps, netlist, SPEF, the offset list (that of the
grade), the cell share and the spare list. The models differ from those of
1.4 only by the new register's paths, which are all inside the block.

Used spares: 23 of the 2,090, marked ``yes`` in the ``used`` column of
``spares.csv``, in eleven clusters (5, 13, 14, 16, 17, 19, 20, 22, 23, 64 and
69). The flop holding ``hold`` is ``spare_69_sdf_0``, beside the encoder, on
the ``clk_core`` leaf ``clknet_leaf_360_clk_core``. A later metal-only ECO
takes its gates from the other 2,067, and the spare check gives, after this
ECO, the distance from every cell to a cluster that is still complete.

Scan: the new flop joins chain 6 between two flops of its leaf, so chain 6
has 1,665 flops and now inverts from ``scan_in[6]`` to ``scan_out[6]``. The
other chains are as in 1.4.

Square derivative (releases 1.6 to 1.8, ``gfe_sq``)
---------------------------------------------------

The derivative ``gfe_sq`` has the ports, registers and port budgets of
release 1.5 (``TX_CONTROL.hold`` included) with ``clk_core`` at 888.9 ps, in
a square outline for a slot of about 1:1. Release 1.7 is its layout with the
port defects of 1.0 to 1.6 mended (README, Release 1.7), and release 1.8 its
layout with the FIFO-to-buffer path held to 16 cycles (README, Release 1.8),
both in the outline of 1.6.
It does not drop into the slot of 1.1 to 1.5: its abstract,
``views/gfe_sq/gfe.lef``, is its own. The figures below are those of 1.8,
from its sign-off (run r56) and the project's checks on the same layout.

=========================  ==========================  ==========================
release                    abstract                    timing models
=========================  ==========================  ==========================
1.8 (``gfe_sq``)           ``views/gfe_sq/gfe.lef``    ``views/gfe_sq/gfe_*.lib``
=========================  ==========================  ==========================

``make signoff_sq_views`` writes its hand-off into ``build/gfe_sq/handoff``:
GDS, LEF, the models at SS and FF for each mode, plain SDC at 888.9 ps,
netlist, SPEF, its own offset list, the cell share and the spare list. Only
the LEF and the models are kept in ``views/gfe_sq/``.

Outline and pins of the derivative. The die is 215.622 x 213.84 um
(46,109 um2), with the core 2.16 um inside every edge. Each port keeps its
1.1 edge. The die is that of 1.6, and the pins of 1.8 lie up to 104.8 um
from their 1.7 places along the same edges (``odu_valid``; the others within
37.1 um):

=========  ===================================  =====  =====  ==========================
edge       pins                                 count  layer  span
=========  ===================================  =====  =====  ==========================
west       ``odu_*``                            258    M4     y 51.1 to 157.7 um
east       ``shim_*``                           271    M4     y 58.1 to 88.0 um
south      ``reg_*``, ``scan_*``, ``rst_*``,    106    M5     x 4.2 to 47.7 um
           ``clk_reg``, ``clk_otn``,
           ``clk_core``
=========  ===================================  =====  =====  ==========================

``clk_otn`` is at x 25.2 um and ``clk_core`` at x 47.7 um, the west end of the
south macro row. The buffer macros fill the north and south edges east of
x 47.7 um, so the north edge has no pin. The supply straps on M8 and M9 are
those of 1.1 at 5.4 um over the new outline, and the abstract obstructs M1 to
M7 over the core. ``scan_en`` enters a buffer at its pin.

Clocks of the derivative, from its clock-tree check on sign-off's extraction
(ps):

========  ======  ======  ======  =====  ==============  ==============  =====  ======
clock     corner  flops   macros  gates  port registers  every sink      mean   spread
========  ======  ======  ======  =====  ==============  ==============  =====  ======
clk_core  SS      13,499  23      142    317.6 to 323.2  200.4 to 329.5  317.0  24.2
clk_core  FF      13,499  23      142    193.9 to 198.9  127.8 to 208.2  195.8  21.2
clk_otn   SS      287     6       0      313.0 to 317.0  264.4 to 317.0  315.1  4.0
clk_otn   FF      287     6       0      190.6 to 195.0  151.6 to 195.0  193.0  4.4
========  ======  ======  ======  =====  ==============  ==============  =====  ======

Every sink is inside the block's 350 ps limit at SS; the latest are the
output registers of extraction at 329.5 ps. Its offset list,
``derivatives/gfe_sq/clock_offsets.csv``, has 23 macro clock pins at -25 to
-85 ps, each within 11.7 ps of the extracted tree. Two buffer macros at the
north-east corner and the read clocks of register files 0 to 3 have none;
those read clocks are driven by buffers of their own beside the register
leaves (specification, Clock offsets of the derivative).

Port timing of the derivative: the budgets are those of the interface note.
Sign-off's smallest hold slack of any path is +10.6 ps at FF in shift mode, on
a port path (``odu_data[159]``), so every port path holds at least that.
Setup at SS is +24.1 ps.

Scan chains of the derivative (stitched anew; the 204 spare flops and the six
reset synchronizer flops are on no chain): chains 0 to 6 of 1,688 flops and
chain 7 of 1,681 on ``clk_core``, chain 8 of 285 on ``clk_otn`` and chain 9 of
66 on ``clk_reg``. The reset pins must be held high while the chains shift.

Spare cells: ``spares.csv`` lists 3,174 spares in 102 clusters of the 1.4 mix,
42 of them with SLVT gates beside the tightest path classes. Every cell of the
block is within 26.8 um of a cluster.

Power and drop of the derivative: 172.6 mW at the workload at TT. The static
drop reads 1.99% on VDD and 0.86% on VSS, inside the block's figures of 1.1,
2.47% and 1.11%, so the top's grid may again use at most 0.53% on VDD and
1.89% on VSS over it. It is fed from 16 bumps a rail on the same 50 um
pattern.

Estimates
---------

- The SRAM and register file views are typical only. Their arcs carry a 10%
  derate either way at every corner, so the macro paths at SS and FF are
  estimates.
- The macro powers for IR are the specification's stated figures added to
  each macro's own Liberty power, which the workload makes large for the
  register files (5.9 mW each). The drop above rests on both.
- The Liberty models leave out paths inside the block. Hold inside the block
  can read 4 to 6 ps worse in flat timing at the top than alone. The
  smallest internal hold slack is 8.8 ps (a scan shift path at FF in 1.1,
  and a frame buffer read at FF in the grade's second base), so a flat run at
  the top should still meet hold, but has not been made.
