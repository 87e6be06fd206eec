r20: the two levers, judged after the tree and hold repair
===========================================================

Each lever was built from the placed design of release 1.0 (the placement is
unchanged, ``3_3_placed.def`` md5 1d3e11a4...) through the tree, the offset
stage and the repair stage, and judged there, before routing, with ``make
hold_classes`` and the repair stage's summary (placement estimate, both modes,
both corners).

- **1.0**: the released flow, no offsets (run r19).
- **Offsets alone**: the offset list of commit a49ade7 with the restitch left
  out. The offset stage was an earlier form of that commit's: it did not yet
  legalize each try, trim drive strengths or aim clk_core sinks late, so
  several buffer macros landed 5 to 10 ps off their listed figure, and the
  read clocks of banks 2 to 5 were listed at -40 ps.
- **Offsets and restitch**: the same, with the chains stitched again by leaf
  after the tree (commit a92beb8's restitch).
- **r22 flow**: commit a92beb8 as committed (run r22), for comparison.

Hold buffers after repair
-------------------------

=================  ==============  ==============  ==============  ==============
class              1.0             offsets alone   offsets and     r22 flow
                                                   restitch
=================  ==============  ==============  ==============  ==============
buffer macro       3,941 (331.0)   5 (0.4)         10 (0.7)        78 (6.4)
descriptor macro   46 (3.7)        0               1 (0.1)         10 (0.7)
reg. file write    1,048 (85.0)    0               0               0
reg. file read     10 (0.8)        3 (0.2)         1 (0.1)         1 (0.1)
register to reg.   142 (10.4)      51 (3.9)        95 (7.3)        59 (4.5)
scan hop           2,507 (193.0)   2,610 (200.8)   182 (14.1)      188 (14.6)
port               865 (71.5)      876 (77.8)      879 (77.8)      877 (77.7)
total              8,559 (695.5)   3,545 (283.0)   1,168 (100.0)   1,213 (104.1)
=================  ==============  ==============  ==============  ==============

Counts, with the area in um2. No macro input fails hold before repair with
the offsets (the buffers left at the buffer macros serve the 8 ps margin of
the repair). The restitch takes the scan hops failing at FF before repair from
376 to 33, and within the 8 ps margin from 2,306 to 160.

Slack after repair
------------------

Worst slack in ps after the repair stage, at the placement estimate:

==============  ======  ==============  ==============  ========
scene           1.0     offsets alone   offsets and     r22 flow
                                        restitch
==============  ======  ==============  ==============  ========
func SS setup   45.0    19.7            18.3            36.6
func SS hold    14.4    21.2            25.0            23.0
func FF setup   203.2   188.9           189.5           199.2
func FF hold    8.0     8.0             8.1             8.1
shift SS setup  701.0   700.9           736.2           736.7
shift SS hold   14.4    21.2            21.8            23.0
shift FF setup  798.2   798.2           812.6           812.9
shift FF hold   8.0     8.0             8.0             8.0
==============  ======  ==============  ==============  ========

Before repair, func at FF failed hold by 40.5 ps (TNS -23.8 ns) in 1.0, by
11.5 ps (-1.2 ns) with the offsets alone, and by 11.5 ps (-0.4 ns) with the
restitch as well. The worst setup after repair of the two middle columns is a
``shim_request`` input path into the encoder: the hung macros load the upper
clk_core tree and move the mean clock arrival, against which the input budget
counts, later by about 14 ps, while the encoder's registers at the east edge
move less. The r22 flow, whose hung sinks hit their targets more closely,
keeps 36.6 ps.

Reading
-------

The offsets alone take 59% of the hold-buffer area after repair, and the
restitch 26% more: together 86%. Both levers were kept. What is left is
mostly the port paths, which neither lever touches: of the r22 flow's 877
port buffers, 794 stand behind the ``odu_data`` inputs (traced back through
buffers in the repaired netlist), whose shift-mode budget has a minimum delay
of 0 ps against the mean clock arrival, so that at FF each bit needs about
25 ps more than its input wire gives.
