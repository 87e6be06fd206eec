Run r49: layout of release 1.7
==============================

The delivered level ``gfe_sq`` was laid out anew from synthesis with the
mended RTL of release 1.7 (commits c04fdea to dbf7753), in ``build/gfe_sq``
at eight threads. Each stage took under five minutes; the whole flow to the
merged GDS took about ten.

Synthesis
---------

The mended RTL gives 72,998 cells with 14,802 registers (area 22,154.9 um2),
against 67,458 and 13,666 (21,242.4 um2) for 1.6. The five-word output queue
of extraction and its check of squeezed frames take 1,183 of the new flops.
Synthesis's estimate misses the clock by 52 ps (15 ps for 1.6), on the same
port path as in 1.6 (``u_rst_core.released`` to ``shim_valid``), which
layout closes.

Outline
-------

Sized from the netlist at 52% as in 1.6, the core came to 214.22 x 216.00 um
and the die to 48,148 um2, over the 46,400 um2 goal (the routed trial of that
outline met setup by 27.7 ps on the router's extraction). The core is now
fixed at the 1.6 size, 3,913 sites by 97 rows, and the cells fill it to 54.8%
after global placement (52.2% in 1.6).

Placement and spares
--------------------

In the denser core the detail placement stage stopped on the spare check:

========================================  ===========  ==========
run                                       tight reach  limit
========================================  ===========  ==========
1.1 settings                              25.4 um      15 um
density 0.56                              17.1 um
density 0.56, tight plan at 8 um          15.6 um
global placement on to 5% overflow        23.5 um
detailed improvement within 15 rows       14.4 um
========================================  ===========  ==========

In the run to 5% overflow the farthest tight cell (``_097628_``, a select of
the extraction queue) stood 3.6 um from SLVT cluster 88 after global
placement. Legalization alone moves it by 0.2 um, and the stage left it at
(144.4, 119.9) um, 21 um away. With the moves of ``improve_placement``
bounded the reach is met, so it was that step that moved the cell. Its moves
are held to 15 rows (4.05 um), within the 5 um between the plan's 10 um
reach and the 15 um rule. The 8 um plan was not kept: it took 113 clusters
and 431.8 um2 of spares, over 3% of the cell area. Spares: 92 clusters, 32
with SLVT gates, 2,804 cells, 333.9 um2. Farthest cell 26.4 um from a
cluster (limit 30).

Global route
------------

The first routes overflowed by 43,813 tracks, all of it west of x 50 um,
where the FIFO column, delineation and the west end of extraction share the
strip; the worst tile was x 25 to 50, y 25 to 50 um. After the router's
iterations 90 tracks were left short and none after the incremental route.
Setup on the global routes, before and after the route stage's repair:

==========================  ==========  ==========  ====================================
placement                   before      after       detailed routing
==========================  ==========  ==========  ====================================
density 0.60 (kept)         -131.3 ps   -20.4 ps    started from -25 ps
density 0.52                            -54.0 ps    not started
density 0.66                                        stopped at the offsets: five buffer
                                                    macros over 8 ps from their offsets
routability-driven, 0.60                            stopped at placement: tight reach
                                                    15.8 um
==========================  ==========  ==========  ====================================

Spreading the cells lengthened the delineation loop more than it saved in
detours, and packing them closer moved the tree away from the offsets of
1.6. The two failing endpoints of the kept run are both on the delineation
loop (``successor_4[121]`` to ``g_exit[7].presync_state[1]`` at -20.36 ps,
with 32 ps of launch-to-capture skew, and ``u_presync_position.low[0]`` at
-16.98 ps; 37.3 ps in all). The guard before detailed routing is therefore
25 ps for this level.

Routed design
-------------

======================================  ==========  ==========
router's extraction                     setup SS    hold FF
======================================  ==========  ==========
detailed route                          -6.0 ps     +10.6 ps
ECO stage (setup, then hold repair)     +5.2 ps     +12.3 ps
======================================  ==========  ==========

The ECO stage inserted 445 hold buffers, and detailed routing ended with 0
violations (DEF 052de12e). Sign-off of that layout (run r50) failed only on
two slews over the 320 ps limit on its own extraction (322.1 and 320.5 ps)
and on the views, which had not been rebuilt yet. The ECO stage's repair now
keeps 5% of each slew limit in hand for this level: it resized 3 cells and
added 1 buffer, with setup and hold on the router's extraction unchanged
(+5.2 and +12.3 ps) and 0 router violations. Final DEF 5c668dc9, GDS
653800a3. The abstract keeps its size; the pins moved by up to 33.5 um
along their edges (557 of 637), with the west ``odu_*`` pins at y 50.7 to
157.8 um and the east ``shim_*`` pins at y 56.4 to 98.5 um.
