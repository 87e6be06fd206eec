r41: the metal-only ECO of release 1.5, on the router's extraction
===================================================================

``make eco2`` ran the ECO stage (``eco/eco2/eco.tcl``) on the grade's 1.4
final database (DEF 33a55248) at commit ee807c4, and again at 1d88857 with the same DEF (a5782994). The figures below are from
its log and reports, on the router's own extraction. Sign-off's figures are
in run r43.

What the stage found and took::

    eco: upcoming_valid inverted on _015861_, driven by _072552_
    eco: decode takes _035750_ (address bits 4 5 6 7 8 9 10 11)
    eco: decode takes _035723_ (address bits 0 1 2 3)
    eco: _035815_ is on a path of class register_port, 245.4 ps of setup
    eco: clock from leaf clknet_leaf_360_clk_core, driver 4.0 um away
    eco: _015861_ is on a path of class encode, 114.2 ps of setup
    eco: reset from net6266, driver 7.9 um away
    eco: scan from u_encode.shim_block\[237\]$_DFF_P_ through spare_69_sdf_0 to u_encode.offset\[0\]$_DFF_P_, 0.5 um longer
    eco: 23 spares used, 23 new nets, 24 base nets changed
    eco: 0 router violations
    eco: cells added 0, removed 0, moved 0, resized 0 (fill included)
    eco: nets rerouted 47, of which 23 new and 24 changed by the edit
    eco: hold through the new nets 19.9 ps in scene fast
    eco: hold through the new nets 19.9 ps in scene shift_fast

The gating net is the output of one OA211 fed by ``in_frame`` and the three
bits of ``frame_count``, as expected. The register unit already had nets for
``addr[11:4] == 0`` and ``addr[3:0] == 3``, so the decode of 0x003 is one
AND2. The first run (commit f913fc8) built the last pair of the decode as a
NAND2 and an inverter and used 24 spares; the second run puts an AND2 there.

Spares taken
------------

Twenty-three spares in eleven clusters, all LVT, since neither path through a
gate in an existing path is in a tight class:

========================  ================================================
cluster (place)           spares and what they carry
========================  ================================================
5 (94.9, 16.2)            ``and2_1`` the decode, ``nor2_0`` perform and
                          write, ``and2_0`` the write enable, ``or2_1``
                          read value bit 7
64 (69.2, 34.8)           ``and2_0`` the read term
13, 16, 19, 22            one buffer each, the read term's crossing
14, 17, 20, 23            two buffers each (write enable and data bit;
                          the data bit's first hop in 14 is an inverter)
23 (269.7, 57.7)          ``inv_0`` and ``aoi22_0``, the next state's choice
69 (275.7, 85.5)          ``sdf_0`` the flop, ``inv_2`` its true output,
                          ``or2_0`` the gate on ``upcoming_valid``,
                          ``nor2_0`` the reset
========================  ================================================

New nets
--------

Each crossing with its buffers, its routed length and the worst setup slack
through it at SS (``reports/7_eco_nets.csv``):

========================  ============  ============  =========  ============================
net                       buffers       length        setup, SS  worst path
========================  ============  ============  =========  ============================
write enable              4             222.2 um      87.3 ps    ``addr[2]`` to the flop's D
(``tx_hold_load``)
data bit (``wdata[7]``)   4, the first  172.6 um      311.9 ps   ``wdata[7]`` to the flop's D
                          inverts
read term                 4             262.5 um,     340.9 ps   the flop to
(``tx_hold_read``)                      then 43.2 um             ``access_rdata[7]``
========================  ============  ============  =========  ============================

The write enable's length runs from the decode gate to the next state's
gate, and the read term's from the flop's true output to the AND2 of the
read term and on to the OR2 of the read data. The data bit's is that of the
new nets after its first hop, which stands on the captured bit's own net.
The write enable's worst path starts 51.7 ps
later (the register unit's leaf at 360.2 ps) than its flop's clock (308.5
ps), which costs it that much of its 800 ps.

Cost table against the measured change
--------------------------------------

The two gates put into existing paths are both OR2x2 LVT. ``make spare_cost``
gives 23.6 ps at 0 um and 30.5 and 37.5 ps at 5 and 10 um; the distance is
half the detour that the gate adds between the old driver and its loads:

============================  ================  ========  =========  =========
path                          class, distance   table     before     after
============================  ================  ========  =========  =========
through ``upcoming_valid``    encode, 0.0 um    23.6 ps   114.2 ps   93.9 ps
                                                                     (20.2 ps)
into ``access_rdata[7]``      register_port,    34.6 ps   245.4 ps   207.6 ps
                              7.9 um                                 (37.8 ps)
============================  ================  ========  =========  =========

Each figure after the edit is the worst path through the old driver's net,
which now passes the gate. Both changes lie within 3.4 ps of the table.

Frozen figures
--------------

No cell was added, removed, moved or resized, fill included, and 47 nets were
routed again: the 23 new nets and 24 base nets (the tie nets of the used
clusters, the gating net, the old read value, the scan hop, the clock leaf and
the nets that gained a load). The router ended with no violation and no
wiring fault. The block's worst setup at SS went from 14.91 to 14.94 ps and
its worst hold at FF from 10.70 to 10.71 ps.

Not checked here: the figures are on the router's extraction only, and the
function of the edit was not proved here (sign-off's equivalence in r43).
