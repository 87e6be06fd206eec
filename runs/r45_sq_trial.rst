r45: trial of the square derivative, floorplan to routed layout
===============================================================

The first layout of ``gfe_sq`` (commits 60bd186 and bb3da6a, with the offset
list of this run): synthesis of the 1.5 RTL at 888.9 ps, the square floorplan,
global placement with an LVT-only lattice of spares, the tree, the offsets, repair,
routing, the ECO stage and fill, on eight threads in the work tree. It decided
the floorplan's straps, the offset list and the tight spare classes.

Floorplan and drop estimate
---------------------------

Synthesis gave 67,458 cells and 13,666 registers, and the floorplan a core of
211.30 x 209.52 um in a die of 215.62 x 213.84 um (46,108 um2). The buffer rows
end at the east core edge (field x 47.68 to 213.44 um), the FIFO column stands at
x 22.14 um, and the shim pins keep to the band (y 58.9 to 99.9 um). Utilization
after global placement was 0.522, and the floorplan and scan check passed
(1,743 checks). The early sign-off run on the placed DEF passed lock,
placement, exceptions, constrained and sdc.

The floorplan's drop estimate first read VSS 2.11% at one spot, the clock gate of
the read capture registers, which drew the switching power of every register
behind it. With the trial clock tree in the estimate, the grade's grid read
VDD 1.07% and VSS 1.12% (over 1.11%), highest around the read capture
registers and the queue's clock gates. A second pair of M5 and M6 straps over
x 140 to 184 um and y 81 to 124 um brought it to::

    VDD: 16 bumps, 132 source points, worst drop 6.6 mV, 0.94% of 0.70 V (limit 2.47%)
    VSS: 16 bumps, 144 source points, worst drop 6.0 mV, 0.85% of 0.70 V (limit 1.11%)

The same estimate reads 1.53% and 1.33% for 1.1 and 1.12% and 1.59% for
the grade's second base, which signed off at 2.47%/1.11% and 2.17%/0.92%, so it
screens the floorplan and sign-off decides.

Tree and offsets
----------------

With the 1.1 list as a seed, the offset stage could not bring the two
north-east buffer macros (group 3, macros 2 and 3) below 319 ps for targets
of 245 and 260 ps. Their nearest early taps lie 136 to 177 um away, and every
try ended at 331 ps or later, so the stage stopped on them. The windows of
every macro clock pin were then measured behind the tree before any offset
(``make sq_macro_windows_cts``), and the derivative's own list was sized from
them (specification, section Square derivative (release 1.6)). With it every
listed sink landed within 8 ps of its aim::

    offsets: u_frame_buffer.g_group[0].g_macro[2].u_sram.u_macro/clk listed -85 aimed -78.0 measured -81.8 ps
    offsets: u_input_fifo.g_bank[5].u_regfile.u_macro/wclk listed -55 aimed -55.0 measured -60.8 ps

and every listed macro's input hold at FF before repair was between 3.1 and
29.6 ps. The two north-east macros stay on their leaf at -17.2 and -20.8 ps,
for hold repair.

Routed trial
------------

==========================  ======================  ======================
figure                      placed (ideal clocks)   routed, router's RC
==========================  ======================  ======================
setup at SS                 +9.6 ps                 +33.4 ps
hold, worst of the modes    +10.6 ps                +12.2 ps
overflow                    -                       none left, 0.1% of the
                                                    die over 100% once
router violations           -                       0
hold buffers                -                       4,084, 2.85% of cell
                                                    area
==========================  ======================  ======================

Global routing's tightest spot was beside the FIFO column (x 22.8, y 94.6 um,
111%). Repair behind the tree added 2,054 hold buffers (1,205 in 1.1), and the
ECO stage 863 more for its 10 ps margin.

Spares
------

With its rows in the macro rows at y 16.2 and 199.7 um, the lattice left a
cell 29.6 um from a cluster, above the FIFO column. Those two rows moved to
24.0 and 192.0 um, 22 um inside the core edges, and the farthest cell is then
26.3 um from one. The setup classes of the routed trial
(``make sq_setup_classes_final``, worst at SS) decided the tight classes:

=================  =========  ===========
class              endpoints  worst
                   under
                   100 ps
=================  =========  ===========
``shim_request``   31         33.4 ps
``extract``        356        42.7 ps
``delineate``      323        43.0 ps
``register_port``  24         65.5 ps
``encode``         12         73.5 ps
``other``          4          80.9 ps
``port``           4          83.1 ps
``regfile_in``     1          91.6 ps
=================  =========  ===========

The first four lie under an LVT spare's cost at its 30 um rule (66.2 ps), so
their cells get clusters with SLVT gates. At global placement their cells on
paths under 66.2 ps numbered 1,956 and the spares took 3.3% of the cell area,
over the 3% bound. Under 45 ps (the least figure that still takes cells of all
four classes) 817 cells needed 29 such clusters and 2.62%. At a planned reach of
11 um one cell (``_111833_``) sat under its own new cluster, was pushed 20 um
by legalization and ended 16.7 um from the nearest SLVT gates, so the detailed
placement stage stopped. Planned at 10 um, 33 clusters hold SLVT gates and the
farthest tight cell is 11.5 um from one.

Not checked in this run: sign-off, the own checks on the routed trial other
than the cell share and the spare check (which failed, as expected, for want
of tight cells and remap logs).
