r09: layout rebuilt from the current RTL, drop still over 3%
=============================================================

The whole flow ran again on RTL 6fd6c57 (the SYNC entry fix in extraction
and the renamed descrambler masks), with the flow of 14c4bb7: hold margin of
12 ps on the global routes and the M8 and M9 mesh at 5.4 um. Synthesis to GDS
took about twelve minutes on eight threads.

======================================  ==============  ===========
figure                                  r09             r07
======================================  ==============  ===========
cells after synthesis                   67,500          67,365
placed WNS at SS, ideal clocks          +2.2 ps         +23.1 ps
routed setup at SS (router)             +33.0 ps        +38.9 ps
routed hold at FF (router)              +9.6 ps         +3.6 ps
hold buffers, share of cell area        8.95%           7.24%
router violations, antennas             0, 0            0, 0
======================================  ==============  ===========

The antenna count of this table judged nothing: no layer of the kit has an
antenna rule (run r32).

The clock-tree check passed (clk_core 293.2 to 329.8 ps, skew 36.6 ps;
clk_otn 302.1 to 320.7 ps, skew 18.6 ps), and so did the scan shift through
the ten chains of the final netlist.

Sign-off's power and ir groups alone on this layout::

    fail drop/VDD: 3.387 % (at most 3), 23.7 mV at u_input_fifo.g_bank[3].u_regfile.u_macro (25.18, 87.216)
    figures: power_mw=170.93

VSS read 1.80%. The worst VDD points were the six FIFO macros, 23 to 24 mV,
against 11 to 17 mV for the cells around them, so about 7 mV was lost
between the mesh and the macros' M4 stripes. The VSS bump column runs over
the FIFO column and the nearest VDD column is 25 um east of it, which
explains the rest of the gap between the rails. Each FIFO macro draws
5.9 mW in this run, its Liberty power with the stated 0.8 mW added.

With M7 straps at 10.8 um, a FIFO macro (6.08 um wide) could have no VDD M7
strap above it, so its current ran sideways on thin M6 before reaching M8.
The next run halves the M7 pitch and widens the straps (r10).
