Run r55: the FIFO-to-buffer bound of the delivered level, and its layout
=======================================================================

Release 1.7 kept a 200GE client lossless by letting words wait in a
five-word output queue of extraction, one word leaving a cycle. After a gap
in ``odu_valid`` the words come back to back, a frame end pushes two words,
and the queue filled, so a word could wait up to four cycles and its path
from the FIFO read to the frame-buffer write reached 19 cycles against the
bound of 16 (the queue's own assertion allowed it). The wait cannot be moved
ahead of the FIFO read, because only alignment knows how many words a word
pushes.

Fix
---

The frame buffer already wrote all four word groups in every even slot, so
only its input was one word wide. In 1.8 (commits 50e2264 and f072448):

- The output stage registers the cycle's one or two pushes and passes them on
  together, the second as ``ex_tail``. No word waits behind another, so the
  squeeze, the separate FCS check of squeezed frames and the overrun event
  are gone.
- The FCS of a frame that ends with a tail is computed from the seed and both
  words in one tree (the seed through the state matrix squared, the head
  through the data matrix advanced over a word, the tail through the data
  matrix), to keep it as shallow as the one-word check.
- The write queue loads the tail into the group after its head's, and the
  room check reserves two words for a pair. A frame that meets a full buffer
  is dropped there and counted in ``DROP_FCS`` or ``DROP_FULL`` by its FCS,
  as before.

The check
---------

Every word carries the cycle of the read of its first unwritten byte to the
macros, in registers that only assertions read: the top's cycle count at the
FIFO read (``READ_TO_ALIGN`` = 8 cycles from ``fifo_valid`` to alignment,
itself asserted for every word), the partial word of alignment, the output
stage and the write queue, where a hold replaced before its slot leaves its
read cycle to the complete word. ``read_to_write_bounded`` fails a run when a
word is written after cycle 16 of its path, counting the read and write
cycles as the stage table does. Synthesis removes all of it (the netlist is
byte for byte the same with and without the last change to these registers).

Paths measured in the 24 bench runs (Verilator; counts of words at their
write):

==============  ======  ======  ======
run             14      15      16
==============  ======  ======  ======
workload        1,096   14,754  11,702
gaps            563     2,453   1,633
full            359     5,470   4,561
chec            645     6,114   4,894
all twelve      5,309   56,114  41,611
==============  ======  ======  ======

A word whose first bytes wait for the next input word, and a hold's bytes,
take 16; nothing takes more. On the 1.7 sources with the same check (sign-off
fault ``sq_fault_path_queue``) every run fails, the first word at cycle 17.

Sign-off's control mutant 109 holds the aligner's hold flag at 1 outside
reset and abort, so no hold is ever pushed. The first form of the check read
that flag and then measured the complete word from the current input word, so
the planted mutant passed every run. The check now follows the pushes, and
the planted form fails every run at cycle 17. At the ports the mutant changes
nothing, since a hold only writes early what the complete word writes again,
and sign-off's mutant runs leave assertions out, so it stays a survivor there.

Bench and faults
----------------

The gaps run adds a phase of 315 frames (100 of 65 bytes, 100 of 66, 75 of
97, 40 of 200) with three or four idle frames after each, sent at the full
ODU rate with ``odu_valid`` low before one word in eight for a cycle and
before one in 64 for 1 to 15 cycles: 1,107 words in 1,362 ``clk_otn``
cycles (81.3% valid), 1,534 ``clk_core`` cycles. No frame is lost, no drop
is counted, on the 1.7 and 1.8 sources alike; on the 1.7 sources at a clock
of 1.1 ns it loses 17 of 315 frames. The bench takes 10.5 s in Verilator and
25.1 s in the simulator for all twelve runs.

Faults, each caught by the bench in both simulators (work tree):

==============================  ======================================  ============
fault                           planted                                 failing runs
==============================  ======================================  ============
``sq_fault_tail_refused``       at most three words in two cycles       24 of 24
``sq_fault_full_before_fcs``    a bad frame meeting a full buffer is    4 of 24
                                also counted full
``sq_fault_path_queue``         the 1.7 queue and one-word buffer       24 of 24
==============================  ======================================  ============

The other thirteen faults apply unchanged and are caught as before.

Layout
------

Synthesis gives 72,875 cells with 13,854 registers (area 22,037.6 um2),
against 72,998 and 14,802 (22,154.9 um2) for 1.7: the queue's 768 data flops
and the squeeze check go, and the two-word FCS tree comes. The core keeps the
1.6 size and the cells fill it to 54.6% after global placement.

Detailed placement stopped on the spare check: the farthest tight cell
(``_117677_``, an XOR of the new FCS tree) ended 16.3 um from its SLVT
cluster against 15. Global placement had left it 8.3 um from cluster 98;
detailed improvement, held to 15 rows, moved it 3.8 um in x and 3.8 um in y.
The reach is the sum of the x and y distances while the bound applies to each
axis, so 15 rows allowed 8.1 um of reach, not the 4.05 um the overlay's
comment assumed. At 9 rows (2.43 um an axis, 4.9 um in all) the farthest
tight cell is 11.7 um away and the farthest cell 23.2 um (limit 30).

==============================  ==========  ==========  ================
stage (router's extraction)     setup SS    hold FF     worst endpoint
==============================  ==========  ==========  ================
placement, before repair        -28.7 ps                ``ex_good``
after the repair stage          +34.5 ps    +8.0 ps
global routes, after repair     -24.4 ps    +12.0 ps    delineation loop
detailed route                  +7.9 ps     +3.4 ps
ECO stage                       +14.5 ps    +12.3 ps
==============================  ==========  ==========  ================

The two-word FCS check led at placement (``head_data`` to ``ex_good``,
through an x1 scan flop driving both trees) and was closed by the repair
stage; on the global routes only the delineation loop failed, within the
level's 25 ps guard (-20.4 ps in 1.7). Detailed routing ended with 0
violations. DEF 0866212a. The views rebuilt from it: 52 figures of the models
within 2 ps of the flat netlist, both bad inputs failed; the abstract keeps
its size and 569 of 635 pins moved along their edges, ``odu_valid`` the
farthest (104.8 um).

Not run here: the gate simulation, equivalence, the power and drop figures
and the project's clock-tree check, which are sign-off's (run r56).
