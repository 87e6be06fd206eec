Dupnitsa-GFE specification
==========================

Dupnitsa-GFE is the GFP-F to FlexE client re-encoder of one 200G client. It
finds the GFP-F frames in the ODUflex payload, checks and stores the Ethernet
frames, and hands them to the FlexE shim as 64b/66b blocks. It is built in
ASAP7 as one flat level, ``gfe``, and closes at 1.125 GHz at SS, 0.63 V,
100 C. What is seen at the ports and registers is in the interface note.

Units and pipeline
------------------

Every unit but the write side of the input FIFO and the register port runs on
``clk_core``. Words move west to east.

======================  ================================================================
unit                    content
======================  ================================================================
``gfe_input_fifo``      ODU input register (clk_otn), six 32 x 46 register files as one
                        32-deep FIFO of 276 bits (257 used), Gray pointers through
                        two-flop synchronizers, the clearing handshake, read register
``gfe_delineate``       core header unmask, cHEC syndromes and single-bit correction at
                        all 32 byte positions, next-header table, pointer doubling, the
                        boundary loop, HUNT, PRESYNC and SYNC, header marks
``gfe_extract``         payload packing, x^43+1 descrambling, type header and tHEC,
                        classification, alignment of each client frame onto a word,
                        CRC-32 FCS check
``gfe_frame_buffer``    sixteen 256 x 64 SRAMs as four word groups (1,024 words), write
                        queue, rewind of dropped frames, descriptor store of 256 lengths
``gfe_encode``          start, data and terminate blocks, four a cycle, skid queue of
                        ``SKID_DEPTH`` entries of four blocks, idle fill, output
                        registers
``gfe_regs``            four-phase request and acknowledge into clk_core, register
                        decode, statistics counters
======================  ================================================================

The path from the FIFO read to the frame-buffer write is bounded at 16
``clk_core`` cycles, counted for every word from the edge that reads it to the
edge that first writes its bytes into the macros, with the cycle of the read
and that of the write both counted. The stages below take 15 cycles. Bytes
that wait for the next input word to complete their word, and those of a
partly filled word that a hold writes (see below), take 16. The
assertion ``read_to_write_bounded`` of the frame buffer measures the path of
every word in every bench run. Each word carries the cycle of the read of its
first unwritten byte to the macros, in registers that only assertions read and
that synthesis removes.

=======  ==========================================================================
stage    work
=======  ==========================================================================
1        FIFO macro read
2        capture, core header unmask and cHEC syndrome at 32 positions
3        single-bit correction, corrected PLI, ``next[i] = i + 4 + PLI(i)``
4        pointer doubling: for each entry offset, the last header in the word
5        the boundary loop and the delineation state machine
6 to 7   header marks for the word
8        removal of core headers and idle frames, packing of the payload bytes
9        x^43+1 descrambling of the packed stream with a 43-bit history
10       type header, tHEC, PTI, UPI and EXI decode
11, 12   alignment of each client frame onto a word boundary, CRC-32 beside it
13       output register of the cycle's one or two words
14, 15   wait for the even slot, macro write
=======  ==========================================================================

Header bytes at positions 29 to 31 straddle into the next word, so stages 2
and 3 need the first three bytes of word W+1. Reading is therefore separated
from popping. W is popped only when W+1 is in the FIFO, and W+1 is always read
in the next cycle, whether it can be popped or not. It is popped only when
W+2 is present, and is otherwise read again later. The wait falls in the FIFO,
ahead of the bounded path, and no stage waits. Reads run at 1,125 MHz against
writes of at most 1,000 MHz, so a successor that is read but not popped is the
normal case about every ninth cycle.

Alignment can leave a word partly filled while the next input word is late.
Such a word is written as it is in the first cycle without input, and written
again when it is complete. This costs one extra write for each gap in the
input, which the write slots absorb.

A frame end can push two words in one cycle, its last full word and its tail.
A 65-byte frame takes three words for 73 bytes of GFP, so a 200GE client whose
ODU words come back to back after a gap in ``odu_valid`` brings more than one
word a cycle for a few cycles. Both words of a frame end leave the output
register together (``ex_tail``), and the frame buffer loads them into the
registers of two word groups in the same cycle. Every even cycle writes each
group that holds a word, up to four, so no word waits for another anywhere on
the path. The FCS of a frame that ends with a tail is checked over the seed
and both words at once. A frame that meets a full buffer is dropped whole
there, and is counted in ``DROP_FCS`` when its FCS is bad and in ``DROP_FULL``
only when it is good, as the order of the classification table requires.

The boundary loop is the main timing risk, since up to eight idle frames can
share a word. The loop register holds only the remaining length to the next
header (17 bits). Everything that depends on the word alone is built in stages
2 to 4, so the loop is one compare and subtract and one 32:1 select of a
precomputed exit.

Descrambling waits until the core headers are removed, because the x^43+1
scrambler covers only the payload areas and carries its state across core
headers and idle frames (ITU-T G.7041, payload area scrambling).

Memories
--------

=====================  =====  ================  =======================================
macro                  count  size (um)         use
=====================  =====  ================  =======================================
``fakeram_256x64``     16     16.72 x 42.00     frame buffer, four word groups of four
``fakeregfile_32x46``  6      6.08 x 16.80      input FIFO, 276 bits wide
``fakeram7_64x28``     1      14.63 x 6.00      descriptor store, two lengths a row
=====================  =====  ================  =======================================

All three have 218 ps from clock to read data in their typical-only view, to
which we add a 10% derate, and 50 ps of setup and hold. They take 11,937 um2
together. The kit ships no model for ``fakeram7_64x28``, and its model of
``fakeregfile_32x46`` has a malformed port list and ORs each write into the
old word, so the project has its own models of these (and of
``fakeram_256x64``, whose kit model ORs writes too), true to their Liberty and
LEF pins.

Word ``w`` of the frame buffer lives in group ``w mod 4`` at row ``w / 4``.
Any two consecutive words sit in different groups, so a line of 512 bits is
two consecutive words at any word address. Lines are written on even cycles
and read on odd cycles, and each single-port macro sees at most one access a
cycle. Client frames start on a word boundary and are stored block aligned.

The descriptor store holds 256 lengths of 14 bits in FIFO order: 128 in the
64 x 28 macro, two to a row, and 128 in registers. The start word of each frame
follows from the lengths before it, because committed frames lie back to back,
and every committed frame is good.

Frame buffer and encoder
------------------------

The write side keeps one pending word for each word group and takes up to two
words a cycle, a frame's tail going to the group after its last word's.
Consecutive words go to different groups, at most four arrive in two cycles,
and a word held for a rewrite is simply replaced, so each even slot writes
whatever is pending and a word reaches the macros at the second or third edge
after it leaves extraction. One count covers the committed words and the open
frame's words, so the room check is a compare on that count, and a dropped
frame gives its words back by rewinding the write pointer to its first word. A frame is committed at its end when it passed every
check and a descriptor is free.

The descriptor store keeps 256 lengths in order. Slots 0 to 127 are the
64 x 28 macro, two to a row, and slots 128 to 255 are registers. Two output
registers let a length be popped every second cycle. The encoder takes up to
four descriptors ahead.

The encoder reads one line (two words, eight data blocks) in each odd cycle
that the skid queue can take it. Its queue holds ``SKID_DEPTH`` entries of four
64-bit data blocks, and the sync headers, start, terminate and idle blocks are
added at the output, so no byte is ever shifted. The shim's request in cycle N
chooses among five next states worked out beforehand, one for each count of
blocks leaving, and the blocks appear in cycle N+1.

The floor on ``SKID_DEPTH`` follows from the read round trip. A line read in a
slot is in the queue three cycles later (the macro edge, the capture, the
queue write). At four blocks a cycle the queue gives up one entry a cycle, and
slots come every second cycle, so each slot must fetch two entries. The request
can drop to zero in any cycle, so a slot reads only when the queue can take the
line still in flight and its own on top of the level it sees, and that level
must be at least two entries, because four lanes span two entries whenever a
frame does not start on an entry boundary. The floor is therefore 2 + 2 + 2 = 6
entries. A start block goes out only when the frame's first two entries are
queued, so a frame that has started never waits for data.

Unit interfaces
---------------

Every unit below the top runs on ``clk_core`` with an active-high synchronous
reset ``rst``, except the write side of the input FIFO and the ``clk_reg``
side of the register port. Per-byte masks have bit i for byte i, and byte i of
a word sits in bits 255-8i down to 248-8i. Event outputs are one-cycle pulses
or counts for the cycle, and go to the statistics counters.

Input FIFO to delineation (``gfe_input_fifo``)

=================  =====  =======================================================
signal             width  meaning
=================  =====  =======================================================
``fifo_valid``     1      ``fifo_data`` holds the next word of the stream
``fifo_data``      256    the word W, as received
``fifo_frame``     1      W carried ``odu_frame``
``fifo_next``      24     bytes 0 to 2 of W+1, in the same cycle as W
``fifo_restart``   1      the FIFO was cleared; the stream starts again after it
=================  =====  =======================================================

A word is popped only when its successor is in the FIFO. In the cycle after a
pop the successor is always read, so ``fifo_next`` comes straight from the
macro's read data while W sits in the capture register. The successor is
popped, and so marked valid, only when its own successor is present;
otherwise it is read again later. ``fifo_restart`` is high for one cycle when
the clearing handshake ends, before any word of the new stream.

Delineation to extraction (``gfe_delineate``)

==================  =====  =======================================================
signal              width  meaning
==================  =====  =======================================================
``dl_valid``        1      a word
``dl_data``         256    the word as received, payload still scrambled
``dl_payload``      32     byte belongs to the payload area of a frame in SYNC
``dl_start``        32     first payload byte of a frame
``dl_end``          32     last payload byte of a frame
``dl_abort``        1      the frame in progress ends here without its last byte
``dl_state``        2      0 HUNT, 1 PRESYNC, 2 SYNC
``dl_sync_entry``   1      SYNC entered; the descrambler history is cleared
``dl_entry_ahead``  32     with ``dl_sync_entry``, payload bytes ahead of the
                           header that entered SYNC
``ev_corrected``    4      core headers corrected in this word
``ev_sync_loss``    4      returns from SYNC to HUNT in this word
``ev_idle``         4      idle frames in this word, in SYNC
==================  =====  =======================================================

Only frames whose core header was accepted in SYNC get payload marks, and the
frame whose header entered SYNC is the first. A word can hold a loss of SYNC
and a new entry, with payload of a frame from before the loss ahead of the
entry header. Those bytes, marked in ``dl_entry_ahead``, are descrambled
against the old history, and the bytes after the entry header against a
cleared one. Two entries in one word are not separated, so bytes between
them see the old history. ``dl_abort`` follows
``fifo_restart`` when a frame whose header was accepted in SYNC was in
progress, its payload area begun or not. Loss of SYNC never cuts a frame,
because the failing header lies after the end that the previous PLI gave.

Extraction to frame buffer (``gfe_extract``)

==================  =====  =======================================================
signal              width  meaning
==================  =====  =======================================================
``ex_valid``        1      a 32-byte word of the current Ethernet frame
``ex_data``         256    the word, byte 0 of the frame in byte 0 of its first word
``ex_first``        1      the first word of a frame
``ex_hold``         1      the word is partly filled; the next word rewrites it
``ex_tail``         1      a second word, the frame's last, follows ``ex_data``
``ex_tail_data``    256    the second word
``ex_end``          1      the frame has ended
``ex_good``         1      with ``ex_end``, the frame passed every check
``ex_length``       14     with ``ex_end`` and ``ex_good``, the frame's length in bytes
``ev_fcs``          1      a frame dropped for its FCS
``ev_runt``         3      runts ending in this word
``ev_oversize``     1      a frame dropped as oversize
``ev_thec``         3      tHEC failures in this word
``ev_unknown``      3      unknown frames in this word
``ev_abort``        1      a frame cut by a FIFO clear
``ev_cmf``          3      client management frames in this word
``cmf_upi``         8      with ``ev_cmf``, the UPI of the word's last one
``cfg_max_length``  14     input from the register file
==================  =====  =======================================================

A frame that is dropped before its first word has no ``ex_first`` and no
``ex_end``. Every frame with ``ex_first`` has exactly one ``ex_end``, in the
cycle of its last word or later (possibly with no word), and before the next
``ex_first``. A partly filled word is written in the first cycle without
input, with ``ex_hold``, so that no byte waits longer than the 16-cycle bound
allows, and is written again, without ``ex_first``, when it is complete. A
cycle with ``ex_tail`` carries the frame's end, and never a first word or a
hold.

Frame buffer to encoder (``gfe_frame_buffer``, ``gfe_encode``)

===================  =====  =====================================================
signal               width  meaning
===================  =====  =====================================================
``desc_valid``       1      a stored frame waits
``desc_length``      14     its length in bytes
``desc_pop``         1      encoder takes the descriptor
``rd_slot``          1      from buffer: a read request is taken in this cycle
``rd_req``           1      from encoder: read the line at ``rd_word``
``rd_word``          10     first word of the line; the line is words w and w+1
``rd_valid``         1      from buffer: ``rd_data`` holds the line
``rd_data``          512    word w in bits 511:256, word w+1 in bits 255:0
``free_valid``       1      from encoder: a frame has been read in full
``free_words``       10     its size in words
===================  =====  =====================================================

``rd_slot`` is high on odd cycles, when no line is written, and the read data
come back a fixed number of cycles later. The encoder keeps its own word
pointer, which starts at zero with the buffer's and advances by the size of
each frame, because committed frames lie back to back.

Events from the buffer are ``ev_stored`` with ``ev_stored_length`` (a frame
committed) and ``ev_full`` (a frame dropped for a full buffer or descriptor
store). The encoder gives ``ev_sent`` for each terminate block.

Register file (``gfe_regs``)

The ``clk_reg`` side takes the port handshake and passes the request to
``clk_core`` by the four-phase handshake of two-flop synchronizers.
Address, write flag and data are held from request to acknowledge. The
``clk_core`` side decodes the address, reads or writes, and holds the read data
until the request falls. It owns ``CONFIG``, ``STATUS`` and the counters, which
take the event signals above.

Clocks, resets and crossings
----------------------------

==============  =========  ===========================  ==================================
clock           period     setup / hold uncertainty     source
==============  =========  ===========================  ==================================
``clk_core``    888.9 ps   22.2 / 10 ps                 Ethernet PLL, shared with the shim
``clk_otn``     1,000 ps   25 / 10 ps                   OTN PLL, shared with the demapper
``clk_reg``     4,000 ps   100 / 10 ps                  asynchronous to both
==============  =========  ===========================  ==================================

The 1.25 GHz speed grade (release 1.3) runs ``clk_core`` at 800 ps with 20 ps
of setup uncertainty and keeps the rest of the table (Speed grade 1.25 GHz).
The constraints take the ``clk_core`` period from the variable
``CLK_CORE_PERIOD`` (888.9 ps when it is unset), the setup uncertainty is
2.5% of it, and every ``clk_core`` bound of the crossings below is one period.

The three clocks are asynchronous to one another. Signals cross only through
the two-flop synchronizer ``gfe_sync2``, with no logic between its flops, and
through the four-phase request and acknowledge handshake ("LDL and Other
Synchronizers for GALS and MCD", the standard 4-phase synchronizer).

- The FIFO's Gray write and read pointers cross from registers into
  ``gfe_sync2``. FIFO words are qualified by the synchronized pointer. Each
  pointer crossing is bounded at one ``clk_core`` period (888.9 ps, or 800 ps
  in the 1.25 GHz grade), the smaller period, so that the skew between its
  bits stays under the source period.
- The register access crosses from clk_reg to clk_core and back by the
  four-phase handshake. Address, write flag and write data are held from
  request to acknowledge, and read data from acknowledge until the request
  falls, so they are sampled without synchronizers.
- The FIFO's clearing handshake crosses by the same four-phase scheme.

Each reset pin goes only into its own ``gfe_reset_sync``, whose two flops the
pin clears asynchronously and which releases the active-high reset of its
domain through both stages. A pulse of any length, one between two edges
included, therefore resets the domain, and the reset ends at the second edge
after the pin rises. Every other register uses synchronous reset, because the
ASAP7 scan flops have no asynchronous reset. The six synchronizer flops
(``DFFASRHQNx1``, the kit's only flop with an asynchronous clear) have no scan
twin and stay off the chains. Because the reset is asserted straight from the
pin, it is kept out of every enable that a cycle could see change close to an
edge: the FIFO's write enable and the register port's accept take no reset
term, and the input register and the pending flag hold words out instead.
``shim_valid`` and ``reg_ack`` are gated by the reset, so they fall with the
pin.

A reset of either FIFO side starts a four-phase clearing handshake, with the
clk_core side as master:

1. A clk_otn reset sets a pending flag. It does not move the write pointer,
   which stops because writes need the flag low. A clk_core reset raises the
   clear request. The clk_core side also raises the request when it sees the
   pending flag with no acknowledge.
2. The clk_otn side, on the synchronized request, zeroes the write pointer and
   holds it there, drops the pending flag and raises the acknowledge, which
   follows the request, in reset too.
3. The clk_core side zeroes its read pointer from the cycle after the request
   rises, never by the reset itself, so clk_otn sees the request no later than
   the pointer jump. It holds the request for ten cycles before it believes an
   acknowledge, and then drops it on the acknowledge and a synchronized write
   pointer of zero.
4. The clk_otn side drops the acknowledge, and the clk_core side then resumes
   reading and gives ``fifo_restart``.

Writes wait only for the pending flag and the request, and the input register
drops words from the first edge of a clk_otn reset. Reads wait for the reset,
the request, the acknowledge and the pending flag. A reset can raise the
request while the acknowledge of the previous clear is still on its way back,
and the ten-cycle hold, which covers the round trip through both
synchronizers, is what keeps such a stale acknowledge from ending the new
clear. Because the pending flag is held until the request is seen, a reset of
a single cycle starts a full handshake, and since neither side moves until
both pointers are zero, no old word is read again. ``fifo_restart`` returns
delineation to HUNT and drops a frame cut by it (``DROP_ABORT``).

Modes
-----

The ``func`` mode runs the clocks above. In ``shift`` all three clocks run at
250 MHz on their own pins and every port, ``scan_en`` included, is held to
1.6 ns of the 4 ns period. In ``func`` ``scan_en`` is held at 0 and the scan
outputs have a false path, because they carry no meaning there.

There are ten scan chains: eight on clk_core, one on clk_otn and one on
clk_reg. They are stitched by location within their domain after the first
global placement, and stitched again once the clock tree is built
(``flow/scan_restitch.tcl``), so that each shift hop joins two flops on one
leaf of the tree. A hop on one leaf shares the whole clock path of its two
flops, while a hop between two leaves carries their skew, which in release 1.0
took 5,192 hold buffers over 7,689 such hops (run r19). Each domain's leaves
are taken west to east and cut into chains of the first stitch's lengths, so a
leaf is split only where a chain ends. Each chain climbs the west half of its
leaves and comes back down the east half, and runs through each leaf from the
flop nearest to where it came in. 637 of the 13,654 hops of release 1.1 join
two leaves. The flop of release 1.2 splits a hop within one leaf (ECO), so
637 of the 13,655 hops of release 1.2 do.
No chain crosses a domain or ends on a synchronizer's first stage. The clock
gates are ``ICGx1`` cells whose test enable is ``scan_en``.

Floorplan and clocking
----------------------

The outline is 2:1, long east to west, and is sized from the synthesized
area for 52% utilization with the scan flops in. Data flow west to east.

- The six FIFO macros stand in one column near the west edge, their pins
  toward the delineation, on the M4 track pitch. The clk_otn write logic
  routes over them on M5 and M6.
- Delineation and extraction fill the west and the centre.
- The sixteen buffer macros stand in two rows of eight along the north and
  south edges of the east two thirds, flush with the core edge. Their pins are
  all on one vertical edge on M4, so they are placed in facing pairs (MY
  beside R0) across 8 um channels, with soft blockages over the channel
  mouths. Each word group is four neighbouring macros of one row.
- The descriptor macro sits in the central band between the buffer
  controller and the encoder, and the encoder at the east edge beside the
  shim pins.
- The register port and its pins are on the south edge west of the south
  macro row. The clock pins are on the south edge, clk_otn under the input
  stage and clk_core at the west end of the south macro row.
- Every macro has a 2 um keep-out.

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has M1
and M2 rails, M5 and M6 straps over the logic and denser ones over every
macro (their supply stripes are on M4), and an M7 to M9 mesh. The block is fed
from the chip's bumps, one for each rail every 50 um, each modelled by the
points where the M9 straps cross under its 16 um pad.

The clock trees are built from the south-edge pins with a nominal insertion
delay of 310 ps for clk_core and clk_otn. Every sink is at most 350 ps, port
registers sit between 270 and 350 ps, and sinks without an offset are within
80 ps of one another. The tree wires use M5 and above. The SRAM clock pins are
taken off the macro tree and hung on the register tree. Scheduled offsets stay
within 100 ps of nominal and below 350 ps, are applied by script after the tree,
and are listed with the sink, the offset at SS and the path served in
``flow/clock_offsets.csv``. Each agrees with the extracted tree within 15 ps,
and the sinks with an offset leave the 80 ps skew group.

The window and the insertion limit hold at the slow corner, where the
neighbours' trees are balanced too. Every latency is taken midway between
its early and late arrival under the 5% derates. Every sink counts, the
clock pins of all 23 macros included. A clock gate is a cell of the tree
rather than a sink, and arrives ahead of its flops by design, so its clock pin
is held to the 350 ps limit and left out of the skew.

Clock offsets
-------------

Release 1.0 scheduled no offset, on the reading that an early macro clock
would only add hold exposure. For the macros' inputs that was wrong. The macro
is the capturing end of the paths into it, so an earlier macro clock relaxes
their hold check by the whole move and takes the same from their setup, while
the reads out of it gain the move in setup and lose it in hold. In 1.0 the
macro clock pins hung on the nearest register leaf and arrived at the late end
of the tree (291 to 335 ps at SS), up to 40 ps after the registers that drive
them, and hold repair made up for it with 5,156 buffers (run r19).

From release 1.1 every macro clock pin has an early offset: the sixteen buffer
macros and the descriptor macro on clk_core, and the six register files' read
clocks on clk_core and write clocks on clk_otn. Each offset is sized as a move
from that pin's own 1.0 arrival, since every path into the macro pays the whole
move in setup and every path out of it gains it:

- Hold is judged against the earliest register that drives the macro, at FF
  in both modes, as the worst hold slack before repair. The least move is what
  brings it to the 8 ps margin of hold repair.
- Setup is judged against the latest register, at SS, as the worst setup slack
  of the routed 1.0 block less the 15 ps margin of setup repair. That is the
  most move.
- The macros' views are typical only, so their setup, hold and clock-to-output
  carry the 10% derate either way in both checks.
- The FF share of each move is measured on the macro's own branch, not scaled:
  it was 0.45 to 0.82 of the SS move (run r23). The least move is the FF need
  divided by that share.
- The reads out of an early macro are checked at FF as a full hold slack, with
  the capture register's own arrival, the uncertainty and the macro's early
  clock-to-output (the register files' 218 ps less the 10% early derate,
  196 ps), rather than as the access time less the offset.

Each group's window (ps at SS, the least move of its sinks for hold and the
most for setup, from runs r19 and r23) stands beside its offsets:

==================  =====  ============  =========  =========  ==============  =================  ========
group               sinks  1.0 at SS     least      most       offset          move, SS (FF)      read hold
==================  =====  ============  =========  =========  ==============  =================  ========
buffer macros       16     291 to 333    75         107        -80, -70 (1),   28 to 90           130
                                                               -60 (1),        (16 to 55)
                                                               -45 (1)
descriptor macro    1      325           53         250        -60             56 (25)            157
register file wclk  6      325 to 329    73         569        -60 (2),        66 to 93           -
                                                               -70 (4)         (40 to 61)
register file rclk  6      322 to 329    25 (2)     72         -40 (2),        19 to 41           135
                                                               -20 (4)         (13 to 28)
==================  =====  ============  =========  =========  ==============  =================  ========

The offset column is the listed figure against the nominal 310 ps, and the
move is the change from the pin's 1.0 arrival at the placement estimate, and
the read hold the least hold slack at FF of the reads out of the group after
routing. Three
buffer macros of group 3, at the east end of the south row, take smaller
offsets (-70, -60 and -45), because no tap of the tree within reach arrives
early enough for -80. Only two register files' read clocks need a move for
hold; the other four take -20, well inside their setup window. Four sinks
land short of their own least move (buffer macros 1.3, 3.2 and 3.3, and the
write clock of register file 1), so their inputs keep only 4 to 8 ps of hold
before repair, and the repair adds 86 buffers at the buffer and descriptor
macros' inputs for the 8 ps margin. No macro input fails hold before repair
(run r23).

The offset stage (``flow/clock_offsets.tcl``) hangs each sink on a tap of the
tree that arrives before its target, through a BUFx12 at the tap, repeaters
every 70 um and pads at the sink, and then sizes the buffer at the sink and the
one at the tap to the drive strength that lands it nearest. Taps on the clock
path of the registers that launch into the sink come first, because a tap off
their branch would lose the reconvergence credit that they share with the
macro. The stage legalizes each try before it measures it, and places the sinks
again after legalization where they drifted. The root delay chain, where the
register files' write clocks hang, is built from BUFx12, so that their load moves the
clock's other sinks little. The hung sinks still load the upper tree, which
moves the mean of the other clk_core sinks by about 15 ps at the placement
estimate; each target is set again after every pass. At the placement estimate
the hung clk_core sinks read 7 ps later against the rest than once routed and
extracted (run r21), so the stage aims each clk_core sink 7 ps later than its
listed offset.

Latched loss of SYNC
--------------------

``SYNC_LOSS`` counts every return from SYNC to HUNT, but software that polls
``STATUS`` cannot see a loss between two polls unless it keeps the counter's
last value. From release 1.2, ``STATUS`` bit 2 (``sync_lost``) latches every
loss that the counter counts, and a write of 1 to the bit clears it. The
interface note (Register port, Where requests meet and Resets) gives the rules
at the ports. In release 1.1 the bit reads 0.

The function is one flop in ``gfe_regs_core``, ``u_regs.u_core.sync_lost``,
on ``clk_core`` with the unit's synchronous reset:

- Set. ``gfe_counter`` has a new output ``counting``, which is 1 when its
  registered step is nonzero, so the count moves at the next edge. The flop
  sets from the loss counter's ``counting`` and rises at the edge at which
  ``SYNC_LOSS`` moves. ``ev_sync_loss`` comes one cycle earlier, and a set
  taken from it would let a clearing write in the next cycle lose a loss that
  the counter then counts.
- Clear. A write performed at address 0x002 with data bit 2 at 1 (a clearing
  write) clears the flop. The set takes priority, so a loss counted at the edge of a clearing
  write leaves the bit set.
- Read. The flop is bit 2 of the read value at 0x002, where the old read value
  has a 0. A read samples it before the edge, as it samples the counters.
- Reset. ``rst_core_n`` clears it to 0, so ``STATUS`` keeps its reset value.
  ``rst_otn_n`` and ``rst_reg_n`` do not reach it.

The testbench cannot place a loss and a write in a chosen ``clk_core`` cycle,
because both reach the core through the input FIFO and a two-flop
synchronizer. It checks the rule as seen at the ports and accepts either value
for a loss between the rise of ``reg_req`` and that of ``reg_ack`` of a
clearing write. Five assertions in ``gfe_regs_core`` hold the exact edge in
every bench run:

===================================  ===============================================
assertion                            property
===================================  ===============================================
``core_sync_lost_set``               the bit is set after every edge at which
                                     ``SYNC_LOSS`` moves
``core_sync_lost_rises_with_count``  it rises only with ``SYNC_LOSS``
``core_sync_lost_loss_wins``         a loss and a clearing write at one edge leave
                                     it set
``core_sync_lost_clear``             a clearing write without a loss clears it
``core_sync_lost_falls_on_clear``    it falls only after a reset or a clearing
                                     write
===================================  ===============================================

Sign-off allows twelve bench runs and the design description already holds
twelve, so the checks of the bit were added to existing runs. They cover
register accesses, a loss of delineation, each reset alone in mid-traffic and
an access in the first cycle after each reset.

The new logic lies in the register unit. It is a 12-bit decode of address
0x002, a clear of three gates, a test of the loss counter's four step bits,
two gates of next state and two of read term. Its paths are short against the
888.9 ps cycle, and the edit left the block's worst slacks where they were.
The figures are from the router's extraction (run r27):

=======================================  ===============  ==============
figure                                   before the edit  after the edit
=======================================  ===============  ==============
setup, func, SS                          31.37 ps         31.36 ps
hold, func, FF                           9.62 ps          9.62 ps
hold, shift, FF                          4.08 ps          4.08 ps
setup through the new cells, SS          -                214.6 ps
hold through the new cells, FF           -                17.6 ps
=======================================  ===============  ==============

The worst new setup path runs from the captured address to
``access_rdata[2]``, and the worst new hold path is the scan hop out of the
new flop.

ECO
---

Release 1.2 is made as an ECO on the routed database of release 1.1, not by a
new implementation. The released sources stay as they are (RTL freeze), and
the change is kept as patches that are applied to a copy of them.

- The base is release 1.1's final database (``build/gfe/6_final.odb``) with
  its extraction. ``make`` rebuilds it with the unchanged flow from the
  unchanged RTL, testbench, cases, constraints and scripts, and
  ``signoff/gfe.toml`` keeps signing off release 1.1 from the same checkout.
- ``eco/eco1/`` holds ``rtl.patch`` (the flop with its set, clear and read
  term in ``gfe_regs_core.sv``, and the output ``counting`` of
  ``gfe_counter.sv``), ``model.patch`` (reference model), ``bench.patch``
  (testbench) and ``cases.patch`` (the cases that the patched model
  regenerates).
- ``make eco1_src`` (``eco/eco1.mk``) copies the released sources to
  ``build/gfe_eco1/src`` and applies the patches. The copy's design
  description, ``build/gfe_eco1/design.json``, names the copied files from the
  project's root.
- The patched RTL is synthesized again with the unchanged script and settings
  (``build/gfe_eco1/synth/gfe.v``). Sign-off proves the ECO netlist against
  that netlist (equiv) and against the patched RTL (rtl).

The ECO stage, ``eco/eco1/eco.tcl`` (``make eco1``), is named ``7_eco`` and
writes ``build/gfe_eco1/7_eco.{odb,def,v,spef,gds}``. It opens the 1.1 final
database and its extraction and takes these steps:

1. The existing nets are found by query. Registers are found by their RTL
   names, which synthesis keeps. Each scan flop has only an inverted output
   (QN), so the edit takes every register as its complement. The core reset
   net is found by walking the reset synchronizer's buffer tree with polarity,
   and the nearest net of the right polarity is taken.
2. Thirteen cells are added by name (table below). Each gate is named after
   the net that it drives, with ``_gate`` after it.
3. The database is filled, so each new cell takes the nearest run of fill wide
   enough for it, near the mean of the pins that it joins. Only that fill is
   removed, and the gaps left over are filled again. No other cell of the start
   database is moved or removed.
4. The flop hangs on the nearest leaf of the register unit's ungated
   ``clk_core`` tree.
5. The flop joins that leaf's scan chain, between the two flops of the leaf
   whose hop it lengthens least. One more flop flips the chain's inversion
   from end to end, since the scan flops have only an inverted output. The
   stage then walks every chain back from its scan output and logs each
   chain's length as the stitch does, and the scan shift check of the ECO
   netlist reads that log.
6. The router follows the edits incrementally, and only the new nets and those
   touched by the edit are routed. The two nets that lost a pin (the old read
   value and the scan hop) lose their wires first. The others keep theirs, and
   the router joins the new pins to them.
7. Timing repair, where it is needed, touches only the ECO's cells and nets.
8. The finish stage's wiring check runs again on the ECO database, and the
   GDS is written from it. The kit has no antenna rules, so no antenna check
   runs (the finish stage checks that this stays so).

==================================  ========  ==================================================
cell in ``u_regs.u_core``           type      function
==================================  ========  ==================================================
``sync_lost``                       SDFHx1    the flop
``sync_lost_decode_low_gate``       AND4x1    address bits 0 and 2 to 4 at 0
``sync_lost_decode_middle_gate``    AND4x1    address bits 5 to 8 at 0
``sync_lost_decode_high_gate``      AND3x1    address bits 9 to 11 at 0
``sync_lost_decode_gate``           AND3x1    the three above
``sync_lost_clear_access_gate``     NOR2x1    perform and write
``sync_lost_clear_data_gate``       NOR2x1    data bit 2 and address bit 1
``sync_lost_clear_gate``            AND3x1    the clear, a performed write to 0x002 with data
                                              bit 2 at 1
``sync_lost_no_step_gate``          AND4x1    no step, the loss counter's four registered step
                                              bits at 0
``sync_lost_kept_clear_gate``       OA21x2    the flop's complement or the clear, with no step
``sync_lost_next_gate``             NOR2x1    the next state, with the core reset
``sync_lost_read_select_gate``      NOR2x1    address bit 1 and the flop
``sync_lost_read_bit_gate``         AO21x1    the read term ANDed with the decode and ORed into
                                              the old bit-2 read value ahead of
                                              ``access_rdata[2]``
==================================  ========  ==================================================

The registers are read from their inverted outputs, so a NOR2 of two of them
gives the AND of their true values. The OA21 forms the complement of the next
state without reset, and the NOR2 with the core reset turns it back.

In ECO 1 the flop hangs on ``clknet_leaf_262_clk_core``, whose driver is
1.9 um away, and lengthens a hop of that leaf by 0.5 um. That hop is in chain
3 (``clk_core``), which grows from 1,664 to 1,665 flops and is inverted from
end to end in 1.2 but not in 1.1. The stage took out 53 fill cells under the
new cells and added 5 in the gaps, and no timing repair was needed (run r27).

The ECO has its own sign-off configuration, ``signoff/gfe_eco1.toml`` at
level ``gfe_eco1``. It includes the bump sources and
``signoff/gfe_eco1.limits.toml``, which is locked and holds exactly the bars
of ``gfe``. It names the patched design description, the resynthesized
netlist and the ECO's DEF and GDS. Its ``[frozen]`` table compares the layout
with the 1.1 final DEF and keeps ports, pins, pin order, outline, placement
and the clock tree, with the new flop in ``except`` as the one new sink of the
``clk_core`` tree. Logic and the netlist change by design and are not kept.
Sign-off's frozen check counts no fill cell, in placement or in its figures,
and fails an ``except`` name that matches no change, so the fill is not
listed. The stage's own log counts it instead.

The goals count cells other than fill, and every target of release 1.1 is
kept. The table gives them beside the figures of the first sign-off of the
ECO layout (run r27). In that run the frozen check passed once the fill entry
had been taken out of ``except``, and the equiv and rtl checks passed.

==================  ===========  =========================================
figure              goal         r27
==================  ===========  =========================================
``cells_moved``     0            0
``cells_removed``   0            0
``cells_added``     at most 60   13
``cells_resized``   -            0
``nets_rerouted``   at most 300  38 (13 new, 24 touched, 1 neighbour)
router violations   -            0
wiring faults       -            0
antenna check       -            not applicable: no layer of the kit has
                                 an antenna rule (the log of r27 printed a
                                 count of 0 from a check with nothing to
                                 judge)
==================  ===========  =========================================

The ECO stage stops before it writes anything when the router leaves a
violation or the wiring check finds a fault (run r32 shows it on a bad
input).

``make signoff`` rebuilds release 1.1 and then the ECO from a clean checkout.
It runs both configurations and the project's own checks (clock tree, cell
share, scan shift, four-state reset and views) on both. The hand-off views of
1.2 come from the ECO database, and the LEF must not change. CI applies the
patches, runs the ECO's model, cases and testbench, and runs
``signoff run signoff/gfe_eco1.toml --only lock,design,bench``.

A later ECO is made in the same way. It has a new folder ``eco/ecoN/`` with
its patches and script, its ``eco/ecoN.mk``, and its own configuration
``signoff/gfe_ecoN.toml`` with locked limits ``signoff/gfe_ecoN.limits.toml``.
Its start database is named in ``[frozen]``, and its steps are added to
``make signoff``. The RTL, testbench, cases, constraints and scripts of the
released base stay as they are, so that ``make`` still rebuilds that
database.

Speed grade 1.25 GHz
--------------------

Release 1.3 adds a second speed grade of the block, level ``gfe_1g25``, for a
gateway whose Ethernet PLL and FlexE shim run ``clk_core`` at 1,250 MHz. It
carries the function of release 1.2 (with ``STATUS.sync_lost``) and keeps the
outline, the pins and the abstract of release 1.1 (``views/gfe.lef``), so
that it drops into the same slot of the top-level floorplan. Releases 1.1
(``gfe``) and 1.2 (``gfe_eco1``) stay as they are and keep signing off.

==========================  ==========================  ==========================
figure                      1.1 and 1.2                 1.25 GHz grade
==========================  ==========================  ==========================
``clk_core``                888.9 ps, 22.2 / 10 ps      800 ps, 20 / 10 ps
``clk_otn``, ``clk_reg``    1,000 ps, 4,000 ps          the same
``shift``                   4,000 ps on every clock     the same
``shim_request`` input      480 ps                      480 ps
shim outputs                400 ps                      400 ps
``odu_*`` input             40 / 450 ps                 40 / 450 ps
register port               1,600 ps                    1,600 ps
clock window                350 ps, port registers      the same
                            270 to 350 ps, skew 80 ps,
                            offsets within 100 ps of
                            nominal and 15 ps of the
                            tree
throughput                  at least 22.2 bytes a       the same
                            cycle
static drop                 at most 3% a rail           at most 2.47% VDD and
                                                        1.11% VSS (1.1's figures)
SLVT cells                  at most 35%                 the same
hold buffers                at most 4% of cell area     the same
==========================  ==========================  ==========================

The port budgets stay in nanoseconds, since the shim's calendar decode ahead
of ``shim_request`` is logic delay, which does not shrink with the period.
The static drop is held to the block's 1.1 figures because the integration
notes leave the top level's grid the rest of the 3% on each rail (0.53% on
VDD and 1.89% on VSS), and the drops add.

How it is made:

- The sources are the 1.1 sources with the 1.2 patches (``make eco1_src``).
  The grade's design description, ``build/gfe_1g25/design.json``, is that of
  1.2 with ``clk_core`` at 0.800 ns, so that sign-off runs the bench, gate
  simulation, mutants and workload power at the grade's period. The function
  is that of 1.2: the bench and cases of 1.2 pass at 800 ps unchanged.
- ``grades/gfe_1g25.mk`` runs synthesis and every layout stage of 1.1 by a
  make of its own in ``build/gfe_1g25``, with ``CLK_CORE_PERIOD=800``, the
  grade's overlay of the layout settings (``grades/gfe_1g25/``, one file for
  each stage that it changes, so that an edit reruns the grade from that stage),
  its clock offset list (``grades/gfe_1g25/clock_offsets.csv``) and the SLVT
  libraries for repair. ``make g25_finish`` builds the layout and
  ``make g25_gds`` its GDS; any target of the 1.1 flow runs for the grade as
  ``make g25_TARGET``.
- The overlay keeps the 1.1 core (5,517 sites by 69 rows) and places every
  signal pin where ``views/gfe.lef`` has it. The macro placement and the
  M7 to M9 grid are those of 1.1; the abstract built from the grade's final
  layout compares equal to ``views/gfe.lef``.
- SLVT logic cells are free only in the three setup repairs (behind the tree,
  on global routes, on the routed design). Flops, latches and clock gates stay
  LVT, the tree's buffers are held by the stages, and hold repair pads with
  LVT.
- Once the routed design meets setup, the ECO stage gives SLVT cells with slack
  back to LVT, in bands of falling output slack, taking back the cells of a
  band that stand on a path under the floor (15 ps on the router's
  extraction). LVT and SLVT cells share footprints and pins, so no wire
  changes.
- The input register files have a macro grid of their own, with M5 and M6
  straps at 1.35 um (2.7 um for the other macros), and the core's M5 straps
  over the first eight pitches of the core (x 2 to 46 um) get a second pair
  midway between the first.

The trial and each lever are in runs r32 and r33. Behind the tree and before
any repair, LVT only, the request path missed by 65.8 ps, the extraction's
frame-boundary recurrence by 34.7 ps and the delineation loop by 49.5 ps; no
path into or out of a macro, and no scan path, failed. Synthesis at 800 ps,
SLVT by swap in setup repair and the sizing and buffering of 1.1 closed all
three, so placement of the encoder, new clock offsets and the RTL were not
needed. The grade's RTL is that of 1.2 unchanged.

The clock offsets of 1.1 are kept for the grade. Their windows at 800 ps, from
the grade's routed layout (``make g25_macro_windows``: input hold at FF on
the placement estimate before repair, the rest on the router's extraction
after routing), in ps:

==================  =====  ===========  ==============  ===========  ===========  ==========
group               sinks  offset       input setup,    input hold,  read setup,  read hold,
                                        SS              FF, before   SS           FF
                                                        repair
==================  =====  ===========  ==============  ===========  ===========  ==========
buffer macros,      12     -80          45.1            20.6         411.5        120.6
groups 0 to 2
buffer macros,      4      -80, -70,    100.5           -6.9         413.6        133.2
group 3                    -60, -45
descriptor macro    1      -60          148.3           13.3         341.2        159.1
register file wclk  6      -60, -70     506.3           20.9         -            -
register file rclk  6      -40, -20     54.8            9.8          52.2         141.0
==================  =====  ===========  ==============  ===========  ===========  ==========

An offset may move earlier by the input setup less repair's margin, and later
by the read setup, or by the input hold less the 8 ps hold margin over the
FF share of the move (0.45 to 0.82, specification, Clock offsets). Setup
repair at 800 ps sped the paths into the buffer macros and the read side of
the register files up by what the windows lost to the period, so the offsets
of 1.1 fit without a change; the one buffer macro whose input hold is short
before repair (group 3, macro 3, -6.9 ps) is padded by hold repair, as in
1.1.

Results of the grade (layout 5, the release's, in the work tree in run r35 and
in the release run r36 from a fresh clone):

==============================  ==========================================
figure                          1.25 GHz grade
==============================  ==========================================
setup at SS, func               +18.7 ps (``shim_request[2]`` into the
                                encoder; 1.2: +38.1 ps at 888.9 ps)
hold at SS and FF, both modes   +1.3 ps, ``scan_in[9]`` in shift at FF;
                                +9.3 ps in func at FF
clock window at SS              every sink 225.0 to 337.1 ps, port
                                registers 320.2 to 332.9 ps, skew 22.4 ps
offsets                         29 sinks as in 1.1, within 10.6 ps of the
                                extracted tree
SLVT cells                      2,747 of 77,567 (3.54%)
hold buffers                    1.38% of cell area (1,818 buffers)
static drop                     VDD 2.17%, VSS 1.17% (run r36): VSS misses
                                the grade's 1.11%
power at the workload           180.04 mW with 3.09 mW of leakage at TT
                                (1.2: 169.12 mW)
throughput                      25.83 bytes a cycle
==============================  ==========================================

In release 1.3 the VSS drop missed the grade's 1.11% at 1.17%, with its worst
node beside the ``clk_core`` root delay buffers at the south clock pin, and
the worst hold was 1.3 ps. Release 1.4 mends both on a second base of the
grade (next section).

Second base of the grade, with spare cells (release 1.4)
---------------------------------------------------------

Release 1.4 lays the grade out again as a second base with spare cells in
it, so that most later fixes of its function cost only metal masks. The
function, RTL, bench, constraints, outline, pins and abstract are those of
1.3, and so are the grade's locked limits. The new base layers also carry
the fix of the VSS drop at its cause and hold repair on the routed design.

Spare cells
~~~~~~~~~~~

Every cluster holds the same LVT mix, chosen for the changes that a metal
fix usually needs. The clusters that serve the three tight classes hold SLVT
gates of about twice the drive as well.

=========  ========================  =====  ========================  =====
kind       LVT master                count  SLVT master (tight)       count
=========  ========================  =====  ========================  =====
inv        INVx2, INVx4              2, 2   INVx4                     2
buf        BUFx2, BUFx4f             2, 1   BUFx6f                    1
nand2      NAND2x1                   2      NAND2x2                   2
nor2       NOR2x1                    2      NOR2x2                    2
and2       AND2x2                    2
or2        OR2x2                     2
aoi21      AOI21x1                   2      AOI21x1                   1
oai21      OAI21x1                   2      OAI21x1                   1
aoi22      AOI22x1                   1
oai22      OAI22x1                   1
xor2       XOR2x1                    1      XOR2x2                    1
xnor2      XNOR2x1                   1
sdf        SDFHx1 (the scan flop)    2
tiehi      TIEHIx1                   1
tielo      TIELOx1                   1
=========  ========================  =====  ========================  =====

An LVT cluster is 27 cells and 3.18 um2 (11.8 um of row), and the SLVT gates
add 10 cells and 1.30 um2. Each cluster fills two rows, and every cluster
reserves the room of one with SLVT gates.

The clusters stand on a staggered lattice. Its rows lie at y = 16.2, 57.7,
95.7 and 130.4 um: the middle two 11.5 um inside the central band between
the buffer macro rows (y 46.2 to 107.2 um with the halos), so that the band
has two staggered rows, the south one 14 um inside the core edge, and the
north one 20.8 um inside it, where few cells stand. A row has 16 pitches of
18.24 um across the core between 3 um margins; every other row is offset by
half a pitch and also ends at both margins. For two rows 38 um apart and a
pitch of 18.24 um, no point between them is more than 19 + 18.24 / 4 =
23.6 um from a cluster; the edges and the macros' corners add about 3 um. A
lattice point on a macro or in its 2 um halo moves to the nearest free place
within 12 um, or is dropped (17 points, all inside the buffer macro rows).
That gives 53 lattice clusters.

The tight classes are those that failed the LVT trial of 1.3 (run r32): the
``shim_request`` path into the encoder, the extraction's recurrence and the
delineation loop. Their cells are the logic gates and registers on every
path of these classes that fails setup at SS on the global placement, with
LVT cells and ideal clocks, as in the trial: 9 in ``shim_request``, 33 in
``extract`` and 222 in ``delineate``. Buffers and inverters are left out,
since repair may remove them. Starting from the first cell not yet served, a
cluster with SLVT gates goes to the free place near it that serves the most
cells within 11 um, an existing lattice cluster first; 17 new clusters and 3
lattice ones hold SLVT gates. 11 um is planned for the 15 um rule, because
legalization and repair move cells by about 2 um after global placement.

The rules:

- The clusters are planned on the global placement and built before
  legalization, on legal sites in the rows' orientation, stepping over the
  taps, and fixed. Only the cells under them move, by a few sites. A second
  global placement around them moved the cells of the tight classes by up to
  26 um, so it is not made.
- Every input of a spare is tied through its own cluster's tie cells: the
  inputs of ``nand2``, ``and2``, ``aoi21``, ``aoi22`` and ``xor2`` to the
  tie-high, all others to the tie-low, so that each drives about half. A
  flop's ``CLK``, ``D``, ``SI`` and ``SE`` are on the tie-low, so it is no
  sink of any tree. Outputs are open. Spare names are
  ``spare_<cluster>_<kind>_<n>``, with ``_slvt`` after the kind for SLVT
  gates.
- The gates and the two tie nets of each cluster are held (dont_touch), so
  no stage sizes, buffers or removes them. The flops are not held, because
  the tree builder stops at a held flop; the stitch, the restitch after the
  tree and the scan check leave them out by name (``spare_prefix``), and the
  scan check fails on a spare found in a chain. After a metal-only ECO the
  scan check reads the ECO stage's log as well: a spare flop that it lists
  as used must be in a chain on its own clock, and the chain lengths are
  those of the log. Vt recovery never swaps a spare.
- The detailed placement stage stops when a cell is more than 30 um from the
  centre of its nearest cluster, or a tight cell more than 15 um from one
  with SLVT gates. ``make g25_check_spares`` (a step of ``make signoff``)
  judges the final DEF against the same rules, the 1% to 3% share, and that
  every spare is tied and unloaded. A tight cell that repair replaced is
  judged by the cell that drives its net now. Where the net is gone too
  (a cone of logic rebuilt by setup repair), it is judged by the cells that
  the repair logs name in its place, and the check fails when neither names
  a cell of the final netlist. On an ECO level the check reads the spares
  used from the ECO stage's log (one line ``spare: used NAME`` each), judges
  ties and loads on the others only, fails on a used spare that the log does
  not list, and gives the distances as figures.

Result on the release layout (run r39): 70 clusters, 2,090 spare cells,
248.4 um2, 2.08% of the 11,943.1 um2 of standard cells; the farthest cell
26.1 um from a complete cluster and the farthest tight cell 11.4 um from one
with SLVT gates. The spares raise the utilization at global placement from
52.2% to 52.8% (53.1% after legalization).

What a spare costs
~~~~~~~~~~~~~~~~~~

A metal fix that takes one gate from a cluster ``d`` um away adds the gate,
a wire of ``d`` to it and one of ``d`` back, and the driver's extra load.
``make spare_cost`` (``scripts/spare_cost.py``: Liberty at SS, 20 ps input
slew, the platform's signal wire RC, an LVT NAND2x1 as the path's driver)
gives, in ps:

=========================  =====  =====  =====  =====  =====  =====
spare gate                 0 um   5 um   10 um  15 um  20 um  30 um
=========================  =====  =====  =====  =====  =====  =====
NAND2x1, LVT               14.6   22.8   31.1   39.5   48.1   66.2
NAND2x2, SLVT              14.1   20.2   26.5   33.0   39.7   53.9
=========================  =====  =====  =====  =====  =====  =====

So the distance rule costs up to 66 ps with an LVT gate at 30 um and 33 ps
with an SLVT gate at 15 um. By class, on the router's extraction of the
release layout (``make g25_setup_classes_final``):

=====================  ==========  ============  =====================  ==============
class                  endpoints   worst         spare at its           one gate on
                       under       setup, SS     rule                   the worst
                       100 ps                                           path
=====================  ==========  ============  =====================  ==============
``shim_request``       36          15.5 ps       SLVT, 15 um, 33.0 ps   no
``extract``            868         15.3 ps       SLVT, 15 um, 33.0 ps   no
``delineate``          513         15.2 ps       SLVT, 15 um, 33.0 ps   no
``encode``             185         23.4 ps       LVT, 30 um, 66.2 ps    within 5 um
``register_port``      86          14.9 ps       LVT, 30 um, 66.2 ps    no
``other``              34          14.9 ps       LVT, 30 um, 66.2 ps    no
``port``               4           56.3 ps       LVT, 30 um, 66.2 ps    within 20 um
``regfile_in``         6           64.1 ps       LVT, 30 um, 66.2 ps    within 20 um
``buffer_macro_in``    9           70.1 ps       LVT, 30 um, 66.2 ps    yes
every other class      0           over 100 ps   LVT, 30 um, 66.2 ps    yes
=====================  ==========  ============  =====================  ==============

Only 1,741 endpoints have less than 100 ps of setup at SS, so a one-gate
fix at the distance rule fits every other endpoint. The figures are on the
router's extraction, which read the worst path 3.9 ps worse than sign-off's
(run r39). A metal fix on the worst paths of the tight classes, the encoder,
the register unit or the ports must win its delay back on the same path,
for example by putting a stronger spare in place of a slow gate of the
path, or it needs the base layers.

The clock root
~~~~~~~~~~~~~~

The worst VSS node of 1.3 lay at x 98.9 um, y 3.2 um, beside the
``clk_core`` pin: the two root delay buffers (BUFx12), the tree's root buffer
(BUFx16f) and nine sink buffers of the early macros (BUFx6f to BUFx16f) stood
within 6 um by 3 um, and all switch at every edge. In the second base each
stage of the root delay chain stands one strap pitch (5.4 um) west of the
next (``root_delay_spacing``), and each sink buffer one strap pitch from its
tap toward its sink (``sink_driver_offset``), moved off a macro's halo where
it falls on one. The sink buffers of the root now stand 3 to 9 um north of
the pin, on other rails. VSS fell from 1.17% to 0.92% with VDD at 2.17%
(run r38); the worst VSS node is now at the north edge by a sink buffer of
a north macro. The offsets were aimed by the offset stage for the new tree
as before, within their windows. The straps over the root, the second
step, were not needed.

Hold at the ports
~~~~~~~~~~~~~~~~~

The route stage repairs hold to 12 ps on the global routes, and detailed
routing takes about 10 ps of it. In the second base the grade's ECO stage
repairs hold whenever it is under 10 ps on the router's extraction, to
10 ps (``eco_hold_floor`` and ``eco_hold_margin``; 1.1 keeps 0 and 5 ps, so
its ECO stage and DEF do not change). Shift setup has over 600 ps to pay for
it. The target is the worst hold at FF in both modes at every port path,
at least the 3.8 ps of 1.1. On the release layout every port path has at
least 10.2 ps at FF (``odu_data[242]`` in shift; ``scan_in`` 16.8 ps), and
every path at least 8.8 ps (run r39), for 769 hold buffers in the ECO stage
(1.99% of cell area in all, against 1.38% in 1.3) and 22.6 ps of shift
setup.

Results of the second base (layout 7, run r39):

==============================  ==========================================
figure                          1.25 GHz grade, second base
==============================  ==========================================
setup at SS, func               +18.8 ps (``shim_request[0]`` into the
                                encoder)
hold at SS and FF, both modes   +8.8 ps at FF (a frame buffer read into the
                                skid queue); every port path at least
                                10.2 ps
clock window at SS              every sink 228.2 to 342.0 ps, port
                                registers 324.3 to 334.0 ps, skew 29.4 ps
offsets                         29 sinks as in 1.1, within 7.0 ps of the
                                extracted tree
SLVT cells                      3,847 of 80,812 (4.76%), 200 of them spares
hold buffers                    1.99% of cell area (2,850 buffers)
spares                          2,090 cells, 2.08% of cell area
static drop                     VDD 2.17%, VSS 0.92%
power at the workload           180.67 mW with 3.10 mW of leakage at TT
                                (1.3: 180.04 mW)
throughput                      25.83 bytes a cycle
==============================  ==========================================

Transmit hold (release 1.5)
---------------------------

The FlexE shim's software moves a client to other calendar slots from time to
time, and the client must stop at a frame boundary while it does. Release 1.5
adds ``TX_CONTROL`` at address 0x003 with one read-write bit, ``hold``. The
interface note (Register port, Where requests meet and Resets) gives the rules
at the ports. The change is made as a metal-only ECO on the grade's 1.4 final
database, with spare cells and wires alone.

The function is one flop, ``u_regs.u_core.tx_hold``, on the ungated
``clk_core`` of the register unit, with the unit's synchronous reset:

- Write. A write performed at address 0x003 loads data bit 7 into the flop at
  the edge at which its ``clk_core`` part is performed, as ``CONFIG`` is
  loaded. The bit is one of the 14 captured write-data bits, so no capture
  flop or crossing is added.
- Read. The flop is bit 7 of the read value at 0x003, where the old read
  value is 0. We chose bit 7 because its read path has the most room of the
  14: 245.4 ps of setup at SS on the 1.4 layout's extraction, against 161.8 to
  234.2 ps for the others.
- Effect. ``gfe_encode`` has a new input ``hold``, and ``upcoming_valid``,
  which says that a stored frame is ready to start, is forced to 0 while it
  is 1. ``ready`` and every start decision follow from it, so a frame in
  flight runs to its terminate block and the other lanes carry idle blocks.
  The read side, the descriptor store and the receive path do not see the
  bit, so frames go on being stored until the store is full. The bit takes
  effect zero cycles after the write's edge: the start decided in the next
  cycle is already held, and the first word without a start leaves one edge
  later, after the encoder's output register.
- Reset. ``rst_core_n`` clears it, as it clears ``CONFIG``. ``rst_otn_n`` and
  ``rst_reg_n`` do not reach it, and a write whose ``clk_core`` part was
  performed before a ``rst_reg_n`` has taken effect.

Four assertions hold the exact cycle in every bench run:

===========================  ===================================================
assertion                    property
===========================  ===================================================
``core_tx_hold_written``     a performed write to 0x003 loads bit 7 at its edge
``core_tx_hold_kept``        the bit moves at no other edge out of reset
``core_tx_hold_reset``       a reset clears it
``hold_starts_nothing``      no valid lane of the word after a cycle with
                             ``hold`` at 1 carries a start block (in
                             ``gfe_encode``, one for each lane)
===========================  ===================================================

The ECO of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is a metal-only ECO on the grade's 1.4 final database
(``build/gfe_1g25/6_final.odb``, DEF 33a55248, rebuilt by the unchanged
flow). No cell is added, removed, moved, resized or swapped, and the fill
stays as it is. Only the signal layers M1 to M7 and their vias change.
``eco/eco2/`` holds the RTL, model, bench and cases patches on top of those
of release 1.2, and ``make eco2_src`` applies both sets to a copy under
``build/gfe_1g25_eco2/src``. ``gfe_1g25`` keeps signing off release 1.4.

The register unit stands by the south pins at x 96 to 99 um and the encoder
at the east edge, about 250 um away along the routes. A spare ``SDFHx1``
cannot drive that distance within the slew and capacitance limits (about
470 ps of slew against 320 ps), so the flop stands in a cluster beside the
encoder, and three nets cross the die through spare buffers, each timed as a
path of its own: the write enable (``tx_hold_load``), the data bit
(``wdata[7]``) and the read term (``tx_hold_read``).

The ECO stage (``eco/eco2/eco.tcl``, ``make eco2``) works as follows.

- It finds the nets by what they compute. Each net of a cone gets its truth
  table over the cone's flops from the Liberty functions of the cells it
  passes. ``upcoming_valid`` is the one net of the encoder computed from
  ``frame_count`` and ``in_frame`` alone that equals ``frame_count >
  in_frame`` or its complement. A net of the register unit that already
  computes an AND of some of the twelve address literals of 0x003 is taken as
  it is, so the decode is one gate more.
- For each gate it takes the nearest unused spare of its kind to the gate's
  inputs and loads, an SLVT one where the path through the gate belongs to a
  tight class (``shim_request``, ``extract``, ``delineate``). A crossing takes
  buffers at most 60 um apart, each as near the far end as that allows.
- It cuts each used spare's pins from the cluster's tie cells and connects
  them. The spares keep their names, so that a compare of the base layers
  sees no cell added or removed. The log names each used spare and the signal
  it carries (``spare: used NAME SIGNAL``).
- Three base cells move a pin to a new net, and none is cut out of a path:
  the old driver of the gating net now drives the new gate, the read data
  flop of bit 7 takes its D from the new read gate, and the next flop of the
  scan hop takes its SI from the new flop.
- The flop's clock leaves the tie-low for the nearest leaf of the ungated
  ``clk_core`` tree, and the flop joins that leaf's chain between the two
  flops whose hop it lengthens least. The stage logs every chain's length as
  the stitch does.
- It routes the new nets and the nets that lost or gained a pin
  incrementally, checks the routing as the finish stage does, and stops on a
  router violation, a wiring fault or any change of a base cell.

Timing is closed by the choice of gating point and bit, not by repair. The
gate is put on the complement of ``upcoming_valid``, which comes from four
flops through one cell and has 114.2 ps of setup at SS on the 1.4 layout's
extraction, against 23.4 ps on the encoder's worst path. The read term goes
to bit 7, whose path has the most room. A stronger spare in place of a slow
gate gains nothing on such paths, so it was not used.

The stage took 23 spares in eleven clusters, all LVT, since neither path
through a gate in an existing path is in a tight class: a flop, two gates
in existing paths (both OR2x2), eight gates of decode, read term, next
state and the flop's true output, and eleven buffers and one inverter on
the three crossings. The crossings are 222, 173 and 263 um long with four
spares each, and no hop is longer than 60 um. 47 nets were routed again, 23 of them new (run r41).

The cost table against the measured change, for the two gates put into
existing paths (``make spare_cost`` and ``make eco2_paths``):

============================  =========  ========  ==================  ==================
path                          distance   table     router, r41         sign-off's
                                                                       extraction, r43
============================  =========  ========  ==================  ==================
through ``upcoming_valid``    0.0 um     23.6 ps   114.2 to 93.9 ps    124.9 to 104.8 ps
                                                   (20.2 ps)           (20.1 ps)
into ``access_rdata[7]``      7.9 um     34.6 ps   245.4 to 207.6 ps   253.4 to 216.6 ps
                                                   (37.8 ps)           (36.8 ps)
============================  =========  ========  ==================  ==================

The distance is half the detour that the gate adds between the old driver
and its loads. The figures on sign-off's extraction come from ``make
eco2_paths``, a timing session of our own with 5% OCV on sign-off's netlist
and SS parasitics of each level. The table is within 3.5 ps of both, so it
can stand as the first estimate for a later metal fix.

The ECO's own goals are counted against the 1.4 final DEF with fill
included: no cell added, removed, moved or resized, and the power-only
layers unchanged. Sign-off proves the ECO netlist against a resynthesis of
the patched RTL. A plain resynthesis built the extraction's popcounts
differently from the base, and two registers (``count_cmf[1]`` and ``[2]``)
stayed undecided in the proof, so the resynthesis builds its operators as
the grade's synthesis did (its recorded choices), which leaves the
unchanged logic as in the base.

Square derivative (release 1.6)
-------------------------------

Release 1.6 is a derivative of the 1.125 GHz block, level ``gfe_sq``, for a
top-level slot of about 1:1. It carries the function of release 1.5 (the 1.1
sources with the patches of 1.2 and 1.5, so ``STATUS.sync_lost`` and
``TX_CONTROL.hold`` are in) with ``clk_core`` at 888.9 ps, and keeps the
ports, macros and budgets of 1.1. It is laid out anew in a square outline and
has an abstract of its own. The released levels stay as they are.

- The design description, ``build/gfe_sq/design.json``, is that of 1.5 with
  ``clk_core`` at 0.8889 ns, so sign-off runs the bench, gate simulation,
  mutants and workload power at 1.125 GHz. The patched bench of 1.5 passes
  unchanged. The constraints are those of 1.1.
- At 888.9 ps the bench of 1.5 no longer catches a hold that acts one cycle
  late. The interface note leaves a start open until a cycle after
  ``reg_ack`` rises, so only the encoder's assertion ``hold_starts_nothing``
  sees that fault, and only when the hold rises in a cycle in which a start
  is decided; the case's hold writes meet no such cycle at this period. The
  derivative's bench (``derivatives/gfe_sq/bench.patch``) therefore adds a
  hold sweep to the requests run: ahead of each hold that the case writes
  under back-to-back short frames, the bench sets and clears the hold twice,
  each write of 1 posted 0 to 4 ``clk_core`` cycles later than the last. Of
  its 16 holds, 14 are written while frames are starting, and the run fails
  if fewer than half are. Over periods of 0.80 to 1.00 ns the late-hold fault
  meets 3 to 10 start cycles in this run, where the 1.5 bench met none at 8
  of the 22 periods tried.
- ``derivatives/gfe_sq.mk`` runs synthesis (the unchanged script, at 888.9 ps)
  and every 1.1 stage in ``build/gfe_sq`` with the overlay
  ``derivatives/gfe_sq/`` and the offset list
  ``derivatives/gfe_sq/clock_offsets.csv``. Any target of the 1.1 flow runs
  for the derivative as ``make sq_TARGET``.
- The targets are those of 1.1, with the static drop held to 1.1's own figures
  as for the grade (at most 2.47% VDD and 1.11% VSS), every port path's hold
  at FF at least 3.8 ps, and the outline goals of the limits: a die of at most
  46,400 um2 with neither side over 218 um.

Outline
~~~~~~~

The core was sized from the synthesized 1.5 netlist as for 1.1, at 52%
utilization after global placement, with the placement growth of 1.04 and
spares left out, and at an aspect of 1. The mended RTL of the delivered level
has 8% more cells, and at 52% would take a die of about 48,100 um2, over the
goal. The core is therefore fixed at the size below (``core_size`` in the
overlay), and the delivered cells fill it to 54%:

===================================  ================  ================
figure                               1.5 netlist       delivered netlist
===================================  ================  ================
cells, registers                     67,458, 13,666    72,875, 13,854
cells with their scan flops          10,661.4 um2      11,469.8 um2
macros                               11,936.5 um2      11,936.5 um2
core height (rows of 2.16 um)        97, 209.52 um     97, 209.52 um
core width (sites)                   3,913, 211.30 um  3,913, 211.30 um
die, with the 2.16 um margin         46,108 um2        46,108 um2
planned utilization                  52.0%             53.9%
===================================  ================  ================

The height is rounded to whole rows first, so the width takes up the rounding.
The die leaves 292 um2 and 2.4 um a side of room under the goals, and the
abstract keeps its size. Global placement reads 54.6% and the final layout,
with the clock tree and the repair buffers, 56.4% (run r55), so the floorplan
check holds both within 0.02 of 0.55.

Floorplan
~~~~~~~~~

Data still flows west to east, and every port keeps its 1.1 edge.

- The sixteen buffer macros stand in two rows of eight, flush with the north and
  south core edges and with the east core edge (``buffer_field_start`` set to
  ``east``). A row is 8 x 16.72 + 4 x 8 = 165.76 um, so the field runs from
  x 47.68 um to the east edge at 213.44 um, and the band between the rows is
  125.5 um tall (121.5 um between the halos).
- The FIFO column (6 x 16.8 + 5 x 4.032 = 120.96 um tall, 125 um with its
  keep-outs) does not fit west of the field inside the band's width, so it
  stands in the west strip at x 22.14 um, centred, with the ``clk_otn`` logic
  around it.
- Delineation and extraction fill the west of the band and the west strip. The
  write queue and the read capture registers stand in the band at the middle of
  the field, the descriptor macro at (164.70, 103.92) between the buffer
  controller and the encoder, and the encoder in the band's east end beside
  the shim pins.
- Taps, keep-outs, channel blockages and the routing layers are those of 1.1.

Pin map of the derivative (layers as in 1.1, M4 on the west and east edges
and M5 on the south edge; the integration notes give the abstract):

=========  ==================================  =====  ==========================
edge       pins                                count  span
=========  ==================================  =====  ==========================
west       ``odu_*``                           258    y 51.1 to 157.8 um
east       ``shim_*``, kept within the band    271    y 58.9 to 99.9 um
south      ``reg_*``, ``scan_*``, ``rst_*``,   104    x 4.2 to 45.6 um
           ``clk_reg``, ``clk_otn``
south      ``clk_core``, at the west end of    1      x 47.7 um
           the south macro row
=========  ==================================  =====  ==========================

``clk_otn`` stands under the FIFO column at x 25.2 um. Pin placement follows
the netlist within each edge's range, so the shim pins gather opposite the
encoder rather than spreading over the band.

Read budget
~~~~~~~~~~~

The farthest buffer read runs from a corner macro of the field to the read
capture registers at the field's middle, about 171 um of wire (155 um in 1.1).
At SS, of the 866.7 ps that the period leaves after the setup uncertainty, the
access takes 240 ps (218 ps with the 10% derate), the unbuffered wire about
80 ps (Elmore, with the platform's signal wire at 32.3 ohm and 0.173 fF per um)
and the capture setup about 25 ps, which leaves over 500 ps for the select
logic and the repeaters. Behind the tree the reads out of the buffer macros
had 382 to 474 ps of setup (run r45).

Static drop on the square's bumps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One bump of each rail every 50 um gives the square die 16 bumps a rail (18 for
1.1), and its north and east strips lie 39 and 41 um past the last bump row and
VSS column. The grid starts from the grade's second base: the input register
files' own macro grid with M5 and M6 straps at 1.35 um, a second M5 pair over
the west strip, and the root delay chain and the root's sink buffers one strap
pitch apart (``root_delay_spacing`` and ``sink_driver_offset``, 5.4 um).

The floorplan's estimate (``make sq_ir``) places the cells for a trial, builds
a trial clock tree, and solves each rail with TT power at 10% activity and the
stated macro powers. Without the trial tree each clock gate drew the switching
power of every register behind it from one spot, and the estimate read its
worst VSS node at the capture registers' clock gate. The estimate is held to
2.47% VDD and 1.11% VSS. It read highest on both rails around the read capture
registers and the write queue's clock gates, so the M5 and M6 straps over
x 140 to 184 um and y 81 to 124 um get a second pair midway between the first
(``hot_strap_m5`` and ``hot_strap_m6``):

=======================================  =========  =========  ================
grid                                     VDD        VSS        sign-off
=======================================  =========  =========  ================
1.1 on its own floorplan                 1.53%      1.33%      2.47%, 1.11%
grade's second base                      1.12%      1.59%      2.17%, 0.92%
derivative, grade's grid                 1.07%      1.12%
derivative, with the second pairs        0.94%      0.85%      see below
=======================================  =========  =========  ================

The estimate does not follow sign-off closely (it reads VDD low and VSS high
on the released layouts), so it only screens the floorplan; sign-off's drop
on the final layout decides.

Clock offsets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree plan is that of 1.1, with the macro clock pins hung on register
leaves and early offsets applied by the offset stage, but the offsets are
sized anew from each pin's own window on this layout, and the 1.1 list is not
used. ``make sq_macro_windows_cts`` measures each pin behind the tree, before
any offset (its own arrival), and the rules of the section Clock offsets give
the move: the least move brings the worst input hold at FF to the 8 ps margin
of hold repair, divided by the pin's own FF share (its FF latency over its SS
latency, 0.57 to 0.65 here), and the most move is the worst input setup at SS
less the 15 ps margin of setup repair. Each offset takes the least move and
10 ps more, within the most, in steps of 5 ps. The list is
``derivatives/gfe_sq/clock_offsets.csv`` (run r45):

=====================  =====  ==========  ========  ========  ============  =============
group                  sinks  own, SS     least     most      offset        input hold,
                                                                            FF, before
                                                                            repair
=====================  =====  ==========  ========  ========  ============  =============
buffer macros          14     293 to 302  17 to 71  191 to    -35 to -85    3.1 to 29.6
                                                    312
buffer macros 3.2,     2      300 to 303  39, 44    254, 255  none          -17.2, -20.8
3.3 (north-east)
descriptor macro       1      299         37        367       -50           10.8
register file wclk     6      299 to 321  35 to 61  536 to    -40 to -55    16.9 to 26.5
                                                    636
register file rclk     2      296, 304    12, 25    91, 123   -25, -30      5.7, 13.0
0 to 3 and 4, 5        4      300 to 318  0         58 to 78  none          40.5 to 64.7
=====================  =====  ==========  ========  ========  ============  =============

The own arrival and the moves are in ps at SS, and the offset is against the
nominal 310 ps. The two north-east buffer macros of group 3 stand 230 to
360 um of wire from the ``clk_core`` pin. The earliest taps within reach
of them arrive at 182 to 236 ps but lie 136 to 177 um away, and every try
from them ended at 331 ps or later, against their own 300 and 303 ps on the
nearest register leaf. They keep that leaf with no offset, and hold repair pads
their inputs, as the review of the plan foresaw. The read clocks of register
files 0 to 3 need no move and stay in the skew group. Every listed sink
landed within 8 ps of its aim at the placement estimate. No read out of a
macro comes near its hold margin after the moves (at least 135 ps at FF).

The read clocks of register files 0 to 3 hang on the nearest register leaf
from the tree stage. A register file's clock pin is 25 fF, against about
12 fF of flops on a leaf, so in the layout of release 1.7 those four leaves'
stages took 52 to 58 ps against 40 ps on average over the 659 ``clk_core``
leaves, and their flops and pins were the latest sinks of the tree, at 350.3
to 353.5 ps on sign-off's extraction (run r50). The leaves' flops include
launch registers of the delineation loop, whose worst path then started
about 55 ps after its capture register. The derivative's ECO stage
(``derivatives/gfe_sq/eco.tcl``) therefore takes every macro clock pin that
shares a leaf with flops off that leaf, before its setup repair, and drives
it from the leaf's input net through a BUFx16f of its own beside the leaf.
In the layout of release 1.8 the four read clocks arrive at 316.1 to
320.0 ps on sign-off's extraction, within the skew group, and the latest
``clk_core`` sinks are the output registers of extraction at 329.5 ps (run
r56). Moving them from the tree stage
instead, with an offset of -10 ps (their least move and 10 ps more), moved
the tree and the placement behind it, and setup on the global routes came to
-83.5 ps on the delineation loop; with the root chain aimed 12 ps earlier as
well, -80.3 ps (run r51).

Spares of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The clusters have the mix and the rules of release 1.4 (section Spare
cells). The lattice has six rows: four evenly inside the band (y 61.7, 92.6,
123.5 and 154.4 um) and one 22 um inside each of the south and north core
edges (y 24.0 and 192.0 um), where only the west strip takes clusters, with
twelve pitches of 17.11 um across the core. Points on the macro rows are
dropped, which leaves 61 lattice clusters.

Tight clusters stand only for the classes whose worst setup on the routed
trial (router's extraction, run r45) is under what an LVT spare costs at its
30 um rule, 66.2 ps in the table of What a spare costs:

=================  ===========  ============================
class              worst        spare at its rule
=================  ===========  ============================
``shim_request``   33.4 ps      SLVT, 15 um, 33.0 ps
``extract``        42.7 ps      SLVT, 15 um, 33.0 ps
``delineate``      43.0 ps      SLVT, 15 um, 33.0 ps
``register_port``  65.5 ps      SLVT, 15 um, 33.0 ps
``encode``         73.5 ps      LVT, 30 um, 66.2 ps
``other``          80.9 ps      LVT, 30 um, 66.2 ps
``port``           83.1 ps      LVT, 30 um, 66.2 ps
``regfile_in``     91.6 ps      LVT, 30 um, 66.2 ps
=================  ===========  ============================

At 888.9 ps no path fails at global placement, so the tight cells are taken
from the paths of these four classes with less than 45 ps of setup there
(``spare_tight_slack``). Global placement reads these classes 8 ps better to
42 ps worse than the routed layout, and 66.2 ps there took 1,956 cells and
3.3% of the cell area in spares, over the 3% bound. 45 ps is the least figure
that takes cells of all four classes (``shim_request``'s worst is 41.6 ps at
global placement). In the layout of release 1.8 that is 14 cells in
``shim_request``, 336 in ``extract``, 873 in ``delineate`` and 2 in
``register_port``. The clusters with SLVT gates are
planned at 10 um, since at 11 um one cell under a new cluster was pushed
20 um by legalization.

Result on the final layout of release 1.8 (run r56): 102 clusters, 42 of
them with SLVT gates, 3,174 spare cells and 378.7 um2, 2.93% of the
12,918.8 um2 of standard cells; the farthest cell 26.8 um from a complete
cluster and the farthest tight cell 11.8 um from the centre of one with SLVT
gates. By kind, every cell is within 25.9 to 28.4 um of an unused LVT spare
of each kind, and every tight cell within 11.3 to 13.8 um of an unused SLVT
spare of each kind (the check measures this to the spare's own centre).

Results of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 (commit 2756b15, sign-off runs r46 and r47) and the delivered
layout of release 1.8 (commit 58ea3e5, run r56):

==============================  =========================  =========================
figure                          1.6                        1.8
==============================  =========================  =========================
setup at SS, func               +47.1 ps                   +24.1 ps
hold at FF, every port path     +9.8 ps (shift,            +10.6 ps (shift,
                                ``odu_data[118]``)         ``odu_data[159]``)
clock window at SS              203.3 to 344.2 ps, ports   200.4 to 329.5 ps, ports
                                318.0 to 323.9 ps, skew    317.6 to 323.2 ps, skew
                                35.5 ps                    24.2 ps
offsets, within the tree        9.6 ps                     11.7 ps
SLVT cells, all spares          330 (0.41%)                420 (0.48%)
hold buffers                    2.48% (3,600)              1.97% (3,081)
spares                          2,706 cells, 2.69%         3,174 cells, 2.93%
static drop                     VDD 2.03%, VSS 0.86%       VDD 1.99%, VSS 0.86%
power at the workload (TT)      170.4 mW                   172.6 mW
throughput, paced               15.52 bytes a cycle        22.27 bytes a cycle
die                             215.62 x 213.84 um         215.62 x 213.84 um
==============================  =========================  =========================

The worst VDD node is at input register file 2, the worst VSS node at
register file 5, both in the west strip; the straps over the hot strip of
the estimate left the band's centre well inside both figures.

Sizes and margins
-----------------

The plan was about 50,000 instances. The first synthesis of the whole RTL
gave 86,868 cells, and the frozen RTL gives 68,088 cells with 13,664
registers after synthesis and 77,406 instances after placement (run r11).
The delineation alone takes about 28,000 cells and the extraction about
20,000, against 22,000 and 17,000 planned. ``SKID_DEPTH`` cannot bring this
near 50,000: its floor is 6, and the encoder takes about 8,000, 8,700, 9,500
and 10,300 cells at depths 4 to 7. We therefore set ``SKID_DEPTH`` to its
floor, 6, and correct the planned size to about 68,000 cells after synthesis
and 77,000 instances placed.

=============================  ==================================  ========
figure                         value                               run
=============================  ==================================  ========
standard cells after routing   12,394 um2 (1.0), 11,539 um2 (1.1)  r11, r23
                               11,540 um2 (1.2)                    r28
                               11,607 um2 (1.25 GHz grade)         r35
                               11,943 um2 (second base, spares)    r39
                               11,989 um2 (square derivative)      r46
hold buffers after routing     989.8 um2, 7.99% (1.0)              r14
                               141.6 um2, 1.23% (1.1 and 1.2)      r23, r27
                               160.5 um2, 1.38% (1.25 GHz grade)   r35
                               238.2 um2, 1.99% (second base)      r39
                               298.0 um2, 2.48% (square)           r46
macros                         11,937 um2                          r06
core at 52%                    297.92 x 149.04 um (44,402 um2)     r11
die                            302.24 x 153.36 um (46,351 um2)     r11
                               215.62 x 213.84 um (46,109 um2,     r46
                               square derivative)
utilization after placement    52.1%                               r11
``SKID_DEPTH``                 6 (floor 6)                         r06
descriptors                    256, plus up to 4 held ahead
static IR estimate             2.26% VDD, 1.96% VSS of 0.70 V      r06
static IR drop at sign-off     2.48% VDD, 0.97% VSS (1.0)          r11
                               2.47% VDD, 1.11% VSS (1.1 and 1.2)  r23, r28
                               2.17% VDD, 1.17% VSS (1.25 GHz)     r36
                               2.17% VDD, 0.92% VSS (second base)  r39
                               2.03% VDD, 0.86% VSS (square)       r46
=============================  ==================================  ========

The descriptor count follows from the longest wait. A 9,600-byte frame takes
(9,600 + 20) / 22.2 = 433 cycles to send at the 200GE rate. GFP-F carries no
preamble or gap, so a 64-byte Ethernet frame takes 72 bytes of GFP, and the ODU
port delivers at most 32 bytes every clk_otn cycle, 28.4 bytes a clk_core
cycle. About 433 x 28.4 / 72 = 171 frames arrive while the long one is sent,
and about 200 at the peak, after the far mapper's queue of short frames. 256
descriptors leave about 28% of margin, and 256 two-word frames with a jumbo
frame (812 words) still fit the 1,024-word buffer.

The IR estimate uses the typical corner, as sign-off does, the stated macro
powers (2.0 mW per 256 x 64, 0.8 mW per 32 x 46 and 0.3 mW per 64 x 28, 37.1 mW
in all) and 83.2 mW of cells from the typical Liberty with every net toggling
in 10% of cycles. The worst drop lies beside the FIFO column, not over the
buffer rows, so the strap pitch over the rows was left as planned. At the
0.63 V slow supply the same 15.8 mV would be 2.5%.

Sign-off adds the stated macro powers to each macro's own Liberty power, which
the workload makes large for the FIFO macros (5.9 mW each, 127 mW for all
macros, 170 mW in all). With the first grid this read 6.2% on VDD at the FIFO
column, which lies over a VSS bump column and 25 um from the nearest VDD one.
The grid was therefore made denser than the estimate asked for: M7 straps at
5.4 um, so that every FIFO macro has a pair above it, M8 and M9 straps of
1.7 um at 5.4 um, and macro straps of 0.216 um on M5 and 0.416 um on M6.

RTL freeze
----------

The RTL is frozen at commit e53a761, the last change that the sign-off runs
called for (payload ahead of the SYNC entry header, found by the chec run).
The full sign-off runs r11 to r13 were made on the layout of that RTL, and
r12 and r13 ended in SIGNOFF PASS. ``make signoff`` rebuilt that layout from
a clean checkout in r14, with the same figures. The outline is frozen with the
RTL. It is a die of 302.24 x 153.36 um (46,351.2 um2 as sign-off measures it),
the 2:1 outline that 52% utilization gives this RTL, and sign-off holds it to
at most 46,400 um2. A later change to the RTL needs a reason from a report, a review
finding or a failing test, named in its commit message.

