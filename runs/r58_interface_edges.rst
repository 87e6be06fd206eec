Run r58: the interface note's store input, start latency and counter edges on 1.8
=================================================================================

Release 1.8 passes both words of a frame end to the frame buffer in one
cycle, so the five-word queue of 1.7 at the buffer's input is gone. Four
passages still described that queue: the lengths and shortest runs that
lose a frame at the full ODU rate, the start latency "up to 30" behind
queued words, the counter edges "18th to 23rd" with their later edges
"while other frames' words wait", and the README's "dropped only when the
1,024-word buffer is full". This run measured those figures on the
delivered sources of commit 5a32db1 (the RTL of 22f9b8b) and on those of
1.7 (commit 73d00cd), with the same stimulus.

The probe
---------

``tests/cases/interface_edges_probe.patch`` adds a phase to the delivered
level's bench, entered with ``+edges=GROUP`` after the run's own stream. A
monitor keeps the time of each ``clk_otn`` edge that accepts an ODU word
and of each ``clk_core`` edge, and the stream word that holds each frame's
last byte. Each frame that reaches the store step moves exactly one of
``RX_FRAMES_OK``, ``DROP_FCS`` and ``DROP_FULL``, in arrival order, so the
k-th move of their sum belongs to the k-th such frame; the probe counts the
``clk_core`` edges from the edge that accepts the successor of that frame's
last word to the edge at which the count moves (the count's register, which
a read returns). For starts it counts to the edge after which the start
block is on ``shim_block``. It reports the first frame that moves
``DROP_FULL`` in a run. A move with no frame queued is counted as an error,
and a ``clk_core`` edge at the same time as the accepting ``clk_otn`` edge,
or a successor word not seen, enters the histogram as -2 or -1; none of
these occurred. The shim requests four blocks every cycle except in group
E.

===== ==========================================================================
group stimulus
===== ==========================================================================
A     single frames of 19 lengths from 64 to 1,518 bytes, 8 start offsets in
      the word, good and with a bad FCS, the port idle between them
B     runs of 7, 10, 20 and 128 frames of 65, 66, 70, 77, 97, 100, 105, 129,
      134, 161, 162 and 200 bytes at the full ODU rate, drained between runs
C     runs of 10 frames of the same lengths from 8 start offsets
D     ``TX_CONTROL.hold`` at 1: 60 frames of 1,000 bytes (one in five with a
      bad FCS), then 320 of 64 bytes (one in seven bad)
E     400 frames of 64 to 400 bytes with 0 to 5 idle frames between, with
      ``odu_valid`` gaps and the 200GE shim; then 400 of 64 to 300 bytes back
      to back
F, G  single frames of every length from 64 to 400 bytes, and 401 to 1,518
      in steps of 7, at 8 start offsets, the port idle between them
H     runs of 3,000 frames of 65 to 97 bytes and 2,000 of 100 to 200 bytes,
      each length of group B, at the full ODU rate
===== ==========================================================================

Commands (from a work tree at 5a32db1 with ``make sq_src`` done; patch
refuses a path through the build link, hence the copy)::

  mkdir -p /tmp/probe && cp -r build/gfe_sq/src/tb /tmp/probe/
  patch -d /tmp/probe -p1 < tests/cases/interface_edges_probe.patch
  python3 -c "import json; d = json.load(open('build/gfe_sq/design.json')); \
    d['bench']['files'] = ['/tmp/probe/tb/gfe_tb.sv']; \
    json.dump(d, open('/tmp/probe/design.json', 'w'))"
  BENCH_DESIGN=/tmp/probe/design.json PERIOD_NS=0.8889 tests/run_bench.sh /tmp/probe/run \
    '+test=idle_gap +edges=A' '+test=idle_gap +edges=B' ... '+test=idle_gap +edges=H'

For 1.7 the design description's RTL files were those of ``make sq_src`` at
commit 73d00cd, with the same probed bench. All eight groups ran in
Verilator and in the other simulator at the nominal period, and every
histogram below is the same in both, except in three runs of groups B and C
on 1.8 (four on 1.7), where one to nine frames fall one edge apart; on 1.8
they stay at the 18th and 19th edges in both. The cause was not traced; the
two clocks' edges meet every 111 ns at these periods, where the simulators
may order them differently. The probe's first form read a histogram entry
before its first write and declared its signals after the bench used them;
the other simulator warned after ``BENCH PASS``, so the runner listed those
runs as failed, and the 1.7 figures were read from their logs. The probe as
committed counts and declares them in order: on 1.8 its eight groups pass in
both simulators and print the same lines as the first form. Groups A and C
to G also ran in Verilator with ``clk_core`` at 0.8891 ns, which the 1 ps
time step makes 0.890 ns against 0.888 ns at the nominal setting, so the two
periods step the clocks' phase by 8 and 10 ps.

Results
-------

Edges from the ``clk_otn`` edge that accepts the successor of a frame's
last word (frames at each edge), nominal period, Verilator:

===================================  =============================  ===============================
measured                             1.8 (5a32db1)                  1.7 (73d00cd)
===================================  =============================  ===============================
counters, single frames (A, F, G)    18th: 3,727, 19th: 553         18th: 1,869, 19th: 2,153,
                                                                    20th: 258
counters, runs (B, C, H)             18th: 27,935, 19th: 4,005      18th to 23rd (806 at 23rd)
counters, held store (D)             18th: 334, 19th: 46            18th to 20th
counters, mixed and gaps (E)         18th: 698, 19th: 102           18th to 20th
starts, single frames (A, F, G)      23: 858, 24: 1,887,            23: 569, 24: 1,280,
                                     25: 1,241, 26: 142             25: 1,437, 26: 749, 27: 93
===================================  =============================  ===============================

At 0.890 ns the same groups gave counters at the 18th and 19th edges only
and starts at 23 to 26 (F: 23: 578, 24: 1,237, 25: 780, 26: 101).

Frames lost at the full ODU rate:

- 1.8: no run of groups B and C lost a frame (``DROP_FULL`` 0 in all 144).
  In group H the first frame counted in ``DROP_FULL`` was the 1,114th of
  65 bytes, 1,168th of 66, 1,447th of 70, 2,488th of 77, 1,031st of 129,
  1,213th of 134 and 1,694th of 200 bytes; runs of 97, 100, 105, 161 and
  162 bytes lost none in 2,000 or 3,000 frames. All twelve are among the
  lengths that the encoder sends more slowly than the full rate brings
  them; each loss is the buffer filling, and the others fill it too slowly
  to lose a frame within the run. The note's 1,673 frames of 200 bytes is
  the shortest over 32 start offsets and 8 or 16 clock phases (run r48);
  this run tried one start offset with the clocks' phase as it fell, and
  its 1,694 is consistent with it.
- 1.7, same stimulus: 18 of the 48 runs of group B and 9 of the 96 of
  group C lost frames, and in group H the first loss came at the 7th frame
  of 65 bytes, 9th of 66 and 13th of 97, against the 1.7 note's shortest
  runs over all offsets of 7 and 10; 200 bytes first lost at the 1,695th.
- Group D: with ``hold`` at 1, 260 frames of 64 bytes were stored and the
  rest of the good ones counted in ``DROP_FULL`` (15 of 275) on both
  sources, the descriptor store filling first, and 16 of 48 good frames of
  1,000 bytes were counted in ``DROP_FULL`` when the buffer filled.

What the documents now say
--------------------------

The interface note's frame classification says that the store takes every
word at the full ODU rate, and gives the encoder's lengths as the only
loss at that rate; the start latency is 23 to 26 edges, with no clause for
queued words; the counters' last row moves at the 18th and 19th edges. The
README's open list says that a frame is dropped when the buffer or the
descriptor store is full.

Not done: femtosecond clocks and a sweep of every phase, as run r48 did
for 1.7; metastability is not modelled. The probe is a measurement kept
beside the bench, not a bench run: no make target or sign-off step runs
it.
