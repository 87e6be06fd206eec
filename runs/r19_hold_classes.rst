r19: hold repair of release 1.0 by path class
==============================================

The layout of release 1.0 was rebuilt with ``make gds`` in the work tree at
commit ad033b5 (final DEF md5 85895bf0..., as r11 to r18). ``make
hold_classes`` (``scripts/hold_classes.tcl``, table by
``scripts/hold_table.py``) then read three of its stages in the router's
timer:

- the failing hold endpoints before repair, on the database after the tree and
  the offset stage (``4_2_offsets``, placement estimate), at FF and SS in both
  modes, each with its worst path;
- the hold buffers after the repair stage (``4_3_repair``, 8 ps margin);
- the hold buffers of the final layout (``6_final`` with its extraction),
  those of the repair stage apart from those that the repair on global routes
  (12 ps margin) and the ECO added.

Classes
-------

An endpoint is classed by its pin and its worst path's start:

- **buffer macro**, **descriptor macro**: an input of a ``fakeram_256x64`` or of
  the ``fakeram7_64x28``;
- **register-file write** and **read**: ``waddr_in``, ``wdata_in``,
  ``wmask_in``, ``wen_in`` (on ``wclk``) and ``raddr_in``, ``ren_in`` (on
  ``rclk``) of a ``fakeregfile_32x46``;
- **macro read**: a path that starts at a macro output;
- **scan hop**: the ``SI`` pin of a scan flop, from the previous flop;
- **port**: a path that starts at an input port (``scan_en``, ``scan_in``,
  the functional inputs) or ends at an output;
- **register to register**: the rest.

A hold buffer takes the class of the endpoints behind it (through any logic)
and of the driver ahead of it (through buffers only, so a buffer behind an
input port is a port buffer). 87 of the 12,070 final buffers reach endpoints
of two classes; they take the first class in the list above.

Failing endpoints before repair
-------------------------------

Count and total negative slack (ns) below 0 ps, and the count below the 8 ps
margin that hold repair keeps, at FF:

=================  ==============  ==============  =========  ==========
class              func, < 0       shift, < 0      func, < 8  shift, < 8
=================  ==============  ==============  =========  ==========
buffer macro       985 (-16.7)     985 (-16.7)     1,002      1,002
descriptor macro   10 (-0.1)       10 (-0.1)       16         16
reg. file write    259 (-5.7)      259 (-5.7)      268        268
reg. file read     4 (-0.0)        4 (-0.0)        6          6
macro read         0               0               0          0
register to reg.   0               0               9          9
scan hop           380 (-0.9)      380 (-0.9)      2,214      2,214
port               27 (-0.3)       290 (-6.6)      32         296
total              1,665 (-23.8)   1,928 (-30.1)   3,547      3,811
=================  ==============  ==============  =========  ==========

Scan hops fail in the func mode too: the scan flops' hold check on ``SI``
carries no condition on the scan enable, so the timer keeps it with
``scan_en`` held at 0. At SS, 76 endpoints fail in func and 302 in shift,
most of them port paths. The repair stage's own count of 5,605 endpoints is
taken over all four scenes with its 8 ps margin.

Hold buffers
------------

=================  =====================  ===================  ===================
class              after repair (um2)     added in routing     final (um2)
=================  =====================  ===================  ===================
buffer macro       3,941 (331.0)          91                   4,032 (339.9)
descriptor macro   46 (3.7)               5                    51 (4.3)
reg. file write    1,048 (85.0)           6                    1,054 (86.2)
reg. file read     10 (0.8)               9                    19 (1.6)
macro read         0                      0                    0
register to reg.   142 (10.4)             684                  826 (67.0)
scan hop           2,507 (193.0)          2,685                5,192 (410.6)
port               865 (71.5)             31                   896 (80.3)
total              8,559 (695.5)          3,511                12,070 (989.8)
=================  =====================  ===================  ===================

The final figures give the cell-share check's 12,070 buffers and 989.8 um2
(7.99% of 12,394 um2).

Reading
-------

- The macro inputs hold 5,156 buffers (432 um2, 44% of the area). Every
  failing functional endpoint before repair is a macro input, a scan hop or
  a port path; no register-to-register path fails.
- Scan hops hold 5,192 buffers (411 um2, 41%), half of them added by the
  repair on global routes, whose 12 ps margin takes in the 2,214 hops that
  were within 8 ps at placement. 7,689 of the 13,654 hops of 1.0 join two
  flops on different leaves of the tree, so each carries the skew between two
  leaves.
- Port paths hold 896 buffers (80 um2), most of them on ``scan_en`` in shift
  mode.
- With the macro offsets alone the share could fall to about
  (989.8 - 432) / (12,394 - 432) = 4.7%, above the 4% target. The scan
  hops are the second lever: restitched by leaf after the tree.

Windows around the macro clock pins
-----------------------------------

``scripts/macro_windows.tcl`` gave, for each macro clock pin of 1.0, its
latency and the worst slack of the paths into and out of the pins that it
clocks: hold at FF (both modes) before repair, on ``4_2_offsets``, and setup
at SS on the final layout with its extraction. Per group (ps):

=====================  ============  ============  ============  ============  ============
group                  latency SS    hold in, FF   setup in, SS  setup out SS  hold out, FF
=====================  ============  ============  ============  ============  ============
buffer macros (16)     295 - 333     -40.5..-14.3  121.8..181.8  373..540      178..227
descriptor macro       324.6         -15.7         264.6         308.0         189.2
reg. file wclk (6)     324.6-329     -32.6..-23.7  584..627      -             -
reg. file rclk (6)     321.8-328.7   -11.5..41.0   86.9..145.4   126.7..528.2  188.8..200.0
=====================  ============  ============  ============  ============  ============

The reads out of the macros have 178 ps or more of hold at FF, because the
views' clock-to-output (218 ps for the register files, with the 10% early
derate 196 ps) is longer than the capture registers' clock arrives after the
macro's. An early macro clock takes that much from them before any read fails.
