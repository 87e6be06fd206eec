r05: placed design at commit 0fe46d0
====================================

The whole flow ran from a clean export of commit 0fe46d0 with the layout
scripts of this folder: synthesis, floorplan with scan swap, global placement,
stitching, detailed placement, the IR estimate, the floorplan and scan check
with its bad cases, equivalence of the placed netlist, and sign-off's early
run. A second run from the project folder gave byte-identical databases at
every stage.

Core size
---------

Synthesis left 10,451.6 um2 of cells and 13,414 flops. With every flop swapped
for its SDFH twin the cells take 11,788.7 um2, and taps with the buffers of
timing-driven placement add 4% more (measured in r03). With the
macros' 11,936.5 um2 the core for 52% is

    (11,788.7 x 1.04 + 11,936.5) / 0.52 = 46,532 um2

The height, 152.5 um for 2:1, is rounded to 153.36 um (a multiple of 2.16 um,
so both macro rows sit on the M4 tracks), and the width takes the rest,
303.43 um. Utilization came out at 0.513 after the floorplan, 0.520 after
global placement and 0.523 after detailed placement.

Timing after placement
----------------------

SS, LVT, ideal clocks, the constraints' 5% derates, 10% on the macros and
the setup uncertainty. Six endpoints fail, all in the encoder, all from
``shim_request``, which arrives 480 ps into the cycle::

    Startpoint: shim_request[2] (input port clocked by clk_core)
    Endpoint: u_encode.read_pointer[3]$_DFF_P_
     480.00  480.00 ^ input external delay
    ...        888.31   data arrival time
              -45.78   slack (VIOLATED)

=========================  =========================  ==========
figure                     after place                target
=========================  =========================  ==========
WNS clk_core               -45.8 ps                   -44 ps
TNS                        -137.6 ps
failing endpoints          6
worst hold (ideal clocks)  +10.3 ps
clk_otn, clk_reg           met, over 400 ps to spare
slew, capacitance, fanout  no violation
=========================  =========================  ==========

The path from the request into the read pointer has 14 levels. It is 1.8 ps
short of the target and goes back to the encoder's author. The 20 worst
endpoints of each group and the worst path in full are in
``r05_worst_paths.rpt``.

IR estimate at the floorplan
----------------------------

Typical corner, 0.70 V, as sign-off judges static IR. The cells were spread
by a trial placement and take Liberty's TT power with every net toggling in
10% of the cycles (80.2 mW). The macros take the planned 37.1 mW. Each rail has
a bump every 50 um, VSS half a pitch west of VDD, and each bump feeds the
points where its net's M9 straps cross its M8 straps under the 16 um pad::

    VDD: 18 bumps, 45 source points, worst drop 14.9 mV, 2.13% of 0.70 V (limit 3.0%)
    VSS: 18 bumps, 32 source points, worst drop 12.5 mV, 1.79% of 0.70 V (limit 3.0%)

The worst drop lies beside the FIFO column in the west, not over the buffer
rows, so the strap pitch over the rows was left at the macro grid's 2.7 um.
The same 14.9 mV is 2.4% of the 0.63 V SS supply.

Checks
------

- The floorplan and scan check passed 1,470 items. Chains 0 to 7 hold 1,622
  to 1,629 clk_core flops each, chain 8 holds 287 clk_otn flops and chain 9
  holds 68 clk_reg flops.
- Each of the 13 bad cases in ``tests/cases`` was rejected with its expected
  failure.
- The placed netlist is equivalent to the RTL with ``scan_en`` held at 0.
- Sign-off's early run passed placement (taps), exceptions, constrained and
  sdc on the placed DEF.

Not checked
-----------

Clock tree, routing, parasitics, the FF corner, the shift mode's timing and
sign-off's own IR with the workload's activity were not run. The cell power
behind the IR figure is an estimate, and so is every figure that rests on the
macros' typical-only views.
