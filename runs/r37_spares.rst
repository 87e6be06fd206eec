r37: spare cells in the grade's second base, judged at placement
===================================================================

The grade ``gfe_1g25`` was laid out again from global placement with spare
cells (commits f09bf7f and 86dfba0, ``make g25_place`` and ``make g25_cts``
in the work tree), and judged there before the tree and routing: the
utilization, the distance figures and the setup classes. The 1.1 and 1.2
layouts were rebuilt with the same flow and stayed byte for byte
(``6_final.def`` 85f9bb0d, ``7_eco.def`` 08231ca3).

Layout of the spares
--------------------

The first attempts showed two things that set the plan:

- A second global placement around the fixed clusters (incremental, from the
  first one) moved every cell by a median 5.9 um and the tight cells by up to
  25.8 um, so the clusters planned near them no longer served them (24.8 um
  for a ``shim_request`` cell). The clusters are now built on the one global
  placement and fixed before legalization, which moves only the cells under
  them; the tight cells then moved 0 um up to legalization.
- The reach judged on global placement is not that of the legal placement:
  the placer leaves cells over the buffer macros (59 um from a cluster),
  which legalization takes away. The reach is therefore checked in the
  detailed placement stage.

The lattice was then set by the farthest cell after legalization:

======================================  ==========  =========================
lattice                                 farthest    where
======================================  ==========  =========================
rows 16.2/57.7/95.7/137.2, 14 pitches   28.6 um     west of register file 3
rows as above, 16 pitches               28.4 um     east edge, y 41 um
16 pitches, offset rows end at margins  28.2 um     beside the north buffer
                                                    macro row, x 99 um
rows 16.2/57.7/95.7/130.4, 16 pitches   26.1 um     x 96 um, y 40 um
======================================  ==========  =========================

The last is the plan of the release: 53 lattice clusters at a pitch of
18.24 um, 17 lattice points dropped inside the buffer macro rows. The stage
log::

    spares: 53 lattice clusters at a pitch of 18.24 um, 17 on macros dropped
    spares: 9 cells in class shim_request
    spares: 33 cells in class extract
    spares: 222 cells in class delineate
    spare plan: 70 clusters
    spares: 70 clusters, 20 with SLVT gates, 2090 cells, 248.4 um2
    spares: farthest cell 26.1 um from a cluster (_077198_), limit 30
    spares: farthest tight cell 11.4 um from a cluster with SLVT gates (_111873_), limit 15

The tight clusters were first planned at 12 um from their cells, which ended
at 13.2 um after legalization; at 11 um (two clusters more) the farthest
tight cell is 11.4 um. 17 clusters with SLVT gates were added, mostly over
the delineation in the west, and 3 lattice clusters took SLVT gates.

Figures at placement
--------------------

===============================  ===================  ====================
figure                           1.3 (run r32)        second base
===============================  ===================  ====================
utilization, global placement    52.2%                52.8%
utilization, legal placement                          53.1%
spare cells                      none                 2,090, 248.4 um2
farthest cell from a cluster                          26.1 um (limit 30)
farthest tight cell                                   11.4 um (limit 15)
===============================  ===================  ====================

Setup classes before repair, LVT only (``make g25_setup_classes``):

================  =============  =================  ==================
class             placed, ideal  behind the tree    1.3 trial, behind
                  clocks                            the tree (r32)
================  =============  =================  ==================
``shim_request``  -26.6 ps (11)  -62.1 ps (23)      -65.8 ps (24)
``extract``       -7.5 ps (6)    -23.9 ps (109)     -34.7 ps (151)
``delineate``     -15.0 ps (13)  -36.2 ps (113)     -49.5 ps (128)
``port``          0              -15.0 ps (4)       0
``other``         0              -15.6 ps (7)       0
every macro and   0              0                  0
scan class
================  =============  =================  ==================

The spares cost the tight classes nothing that repair must win back: each
is less short than in the trial of 1.3. Four port paths and seven others
fail by 15 ps before repair, which setup repair closes as in 1.3.

What did not run here: the scan chains were checked after the tree on the
finished layout (run r39), not at this stage; the 1.1 floorplan check
(``make check``) is not run on the grade and does not know the spares.
