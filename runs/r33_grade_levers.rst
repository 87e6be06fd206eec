r33: levers of the 1.25 GHz grade, each judged on the routed layout
===================================================================

Run r33 takes the grade from the trial (run r32) to the layout of run r34,
in four layouts of the whole flow (``make g25_finish``, about 10 to 15
minutes each on 8 threads). The first was signed off in full; the others were
judged on the router's own extraction and, for the static drop, by sign-off's
power and IR groups alone (``--only power,ir``) on a copy of the layout.

Layout 1: SLVT by swap in setup repair (commit 369c721)
--------------------------------------------------------

The flow of 1.1 with the grade's period, SLVT logic cells free in the three
setup repairs (after the tree, on global routes, on the routed design) and
barred everywhere else, and the clock offsets of 1.1 as they stand. Setup
repair behind the tree closed every class of the trial: the stage ended at
+10.7 ps at SS on the placement estimate, and the route at +20.9 ps on the
router's extraction. The full sign-off (``signoff run signoff/gfe_1g25.toml
-j 8``, into a scratch folder) passed 28 groups and failed two that could not
pass yet: ``rebuilt`` (no views had been written) and ``record`` (no row).

==============================  ====================================
figure                          layout 1, sign-off
==============================  ====================================
setup, func, SS                 +20.5 ps, ``shim_request[1]`` to
                                ``u_encode.frame_count[1]``
hold                            +10.4 ps
power at the workload           181.8 mW (leakage 3.13 mW at TT)
static drop                     VDD 2.59%, VSS 1.20%
SLVT cells                      7,078 of 78,745 (8.99%)
hold buffers                    1.71% of cell area
throughput                      25.83 bytes a cycle
==============================  ====================================

Two misses: the drop is over the grade's 2.47% and 1.11%, and the abstract
differed from ``views/gfe.lef`` in the place of the signal pins, since the
stock pin placement follows the netlist. The worst VDD node was on input
register file 2 (x 25.2 um), and the drop on VDD was highest over the
register files' column (18.1 mV at x 25 to 50 um, 5 to 9 mV elsewhere).

No path into or out of a macro failed at any stage with the offsets of 1.1:
setup repair made up the setup that those windows lost at 800 ps, so the
offsets were kept (their windows at 800 ps are in the specification, Speed
grade 1.25 GHz).

Layout 2: pins of the 1.1 abstract, and Vt recovery
---------------------------------------------------

Every signal pin is now placed where ``views/gfe.lef`` has it, after the stock
placement (635 pins). The abstract then compared equal. This layout ended
with 11,425 SLVT cells (14.8%), hold buffers 1.23% and +22.7 ps on the
router's extraction.

The recovery built into repair (``repair_timing -recover_power 100``) swapped
nothing: it took its own repair back (RSZ-9930, "it saved no area, or it cost
slack"). The grade's overlay therefore has its own recovery, run at the start
of the ECO stage: SLVT cells go back to LVT (same footprint and pins, so no
wire changes) in bands of falling output slack, and after each band the cells
of that band on every path under the floor go back to SLVT. Tried on the
routed database of this layout, it took 12 s and left 2,554 SLVT cells at
+15.0 ps. A first version stopped with an error when a path fell 0.1 ps under
a floor equal to the starting slack with no band cell on it; the floor now
keeps 0.5 ps under the starting slack, and a band whose cells stand on no
such path is taken back whole.

Layout 3: the register files' own grid
--------------------------------------

The input register files (6.08 x 16.8 um) reach their M4 supply stripes only
through the macro grid's M5 straps at a 2.7 um pitch, two or three of each net
over a macro. They now have a macro grid of their own with the M5 and M6
straps at 1.35 um; the other macros and the M7 to M9 straps are as in 1.1.
On this layout sign-off's power and IR groups read:

==============================  =============  =============
figure                          layout 1       layout 3
==============================  =============  =============
VDD drop                        2.59%          2.18%
VSS drop                        1.20%          1.17%
worst VSS node                  (99.1, 150.7)  (30.9, 52.9)
power at the workload           181.8 mW       180.5 mW
==============================  =============  =============

The worst VSS node moved to the logic just east of the register files, where
the VSS drop was 7.5 to 8.2 mV over the band x 20 to 40 um at every height,
against 2 to 5 mV elsewhere.

Layout 4: a second M5 pair over the west logic
----------------------------------------------

The core grid's M5 straps over the first eight pitches of the core (x 2 to
46 um) get a second VDD and VSS pair midway between the first. With the Vt
recovery, the ECO stage read:

    vt recovery: SLVT cells 11895 before, 2822 after; setup 20.0 ps before, 15.0 ps after
    eco: setup 15.0 ps, hold 9.4 ps, 0 slew violations before
    eco: nothing to repair

This is the layout of commit 3ac3e19, signed off in run r34. The levers left
unused were the placement of the encoder and skid queue toward the east pins,
new clock offsets, and the RTL; no report called for them.
