r23: the 1.1 layout, full sign-off with --record
================================================

The work tree at commit 20fda1b (flow of commit 5396868, views rebuilt from
this layout) was built with ``make gds``; the placed design is byte for byte
that of 1.0 (``3_3_placed.def`` md5 1d3e11a4...), and the final DEF has md5
85f9bb0d.... Then ran: the clock-tree, cell-share
and scan checks, ``make handoff views check_views check_views_bad``, ``make
hold_classes``, and ``signoff run signoff/gfe.toml --record``, which wrote
``runs/signoff.csv``.

Verdict::

    SIGNOFF PASS gfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

=============================  ================  ================
figure                         1.0 (r14)         r23
=============================  ================  ================
setup at SS, func              48.8 ps           38.7 ps
hold at FF, func               7.4 ps            8.1 ps
hold at FF, shift (worst)      4.8 ps            3.8 ps
power at the workload          169.99 mW         169.12 mW
standard-cell area             12,394 um2        11,539 um2
wire length                    739,485 um        719,958 um
hold buffers                   12,070, 989.8     1,607, 141.6 um2
                               um2 (7.99%)       (1.23%)
VDD / VSS drop                 2.48% / 0.97%     2.47% / 1.11%
mutants                        30/30, 16/20      30/30, 16/20
coverage, lines / branches     99.6% / 97.3%     99.6% / 97.3%
=============================  ================  ================

The worst setup path is ``shim_request[0]`` into the encoder, whose budget
counts from the mean clock arrival; the hung macros move that mean later than
the encoder's registers (run r20). The worst hold is ``scan_in[9]`` into the
first flop of the clk_reg chain in shift mode at FF (3.8 ps; in 1.0
``scan_in[0]`` at 4.8 ps). Both hold only while the neighbour keeps the
specification's minimum delay.

Own checks
----------

- Clock trees on sign-off's SS and FF extraction: 0 failures. clk_core
  flops 304.2 to 334.2 ps at SS (mean 317.4, skew without offsets 30.0),
  port registers 312.3 to 333.4; clock gates 221.9 to 306.3. clk_otn flops
  313.5 to 317.8 (skew 4.4). Every listed offset within 10.0 ps of the
  extracted tree (the furthest: buffer macro group 3 macro 2, -50.0 against
  -60, and the descriptor macro, -50.4 against -60). At FF the offset sinks
  arrive 15.9 to 55.6 ps before the mean of the other sinks.
- Cell share: 1,607 hold buffers, 141.6 um2, 1.23% of 11,538.9 um2; no SLVT.
- Scan shift through all ten chains of the final netlist: 20,266 bits, 0
  wrong; chain lengths as the first stitch.
- Views: 52 figures, the worst 0.93 ps optimistic (shift SS ``scan_en``
  hold); ``scan_in`` hold within 0.1 ps; both bad inputs failed (the SS model
  read as FF, 43.5 ps optimistic; a driven clock port, 6.4 ps).

Hold buffers by class
---------------------

=================  =============  =============
class              after repair   final
=================  =============  =============
buffer macro       76 (6.3)       76 (6.3)
descriptor macro   10 (0.7)       10 (0.7)
reg. file write    0              0
reg. file read     1 (0.1)        1 (0.1)
register to reg.   58 (4.4)       204 (16.1)
scan hop           188 (14.6)     394 (30.8)
port               872 (77.5)     922 (87.6)
total              1,205 (103.6)  1,607 (141.6)
=================  =============  =============
