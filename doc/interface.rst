Dupnitsa-GFE interface
======================

The block takes the ODUflex payload of one 200G client as 256-bit words on
``clk_otn``, finds the GFP-F frames in it (ITU-T G.7041, frame-mapped GFP),
stores the good Ethernet frames and sends them to the FlexE shim as 64b/66b
blocks on ``clk_core``. A register port on ``clk_reg`` gives configuration,
status and frame statistics. This note specifies what is seen at the ports and
registers. The internals are in the specification.

Ports
-----

All inputs are sampled and all outputs are launched on the rising edge of the
clock named in the table. Resets are active low and asynchronous at the pin.

========================  =====  ===  ==========  ==================================================
port                      width  dir  clock       function
========================  =====  ===  ==========  ==================================================
``clk_core``              1      in               1,125 MHz, Ethernet PLL, shared with the shim
``clk_otn``               1      in               1,000 MHz, OTN PLL, shared with the demapper
``clk_reg``               1      in               250 MHz, asynchronous to both
``rst_core_n``            1      in               reset of the ``clk_core`` logic
``rst_otn_n``             1      in               reset of the ``clk_otn`` logic
``rst_reg_n``             1      in               reset of the ``clk_reg`` logic
``odu_data``              256    in   clk_otn     ODUflex payload word, byte 0 in bits 255:248
``odu_valid``             1      in   clk_otn     ``odu_data`` holds a payload word
``odu_frame``             1      in   clk_otn     the word is the first payload word of an OPU frame
``shim_request``          3      in   clk_core    number of blocks requested, 0 to 4
``shim_block``            264    out  clk_core    four 66-bit blocks, lane 0 in bits 65:0
``shim_valid``            4      out  clk_core    one bit for each lane of ``shim_block``
``reg_req``               1      in   clk_reg     access request, four-phase
``reg_write``             1      in   clk_reg     1 for a write, 0 for a read
``reg_addr``              12     in   clk_reg     word address
``reg_wdata``             32     in   clk_reg     write data
``reg_ack``               1      out  clk_reg     access acknowledge, four-phase
``reg_rdata``             32     out  clk_reg     read data, valid while ``reg_ack`` is high
``scan_en``               1      in   per chain   scan shift enable, 0 in functional operation
``scan_in``               10     in   per chain   chain inputs
``scan_out``              10     out  per chain   chain outputs
========================  =====  ===  ==========  ==================================================

Scan chains 0 to 7 are clocked by ``clk_core``, chain 8 by ``clk_otn`` and
chain 9 by ``clk_reg``. In functional operation ``scan_en`` must be 0 and
``scan_out`` carries no meaning.

Byte and bit order
------------------

A 256-bit word carries 32 bytes. Byte 0 is the first byte in transmission
order and sits in bits 255:248, byte 31 in bits 7:0. Within a byte the most
significant bit is sent first. GFP fields, the cHEC and tHEC CRC-16 and the
x^43+1 scrambler all follow this order, as in G.7041.

A 66-bit block on ``shim_block`` has its sync header in bits 65:64, written as
in IEEE 802.3 clause 82 (2'b01 for a data block, 2'b10 for a control block).
Bits 63:56 hold block byte 0 (the block type of a control block, or the first
data byte), bits 7:0 hold block byte 7. Lane 0 is first in time, then lanes 1,
2 and 3.

ODU input
---------

A word is accepted on every ``clk_otn`` edge with ``odu_valid`` high. There is
no back-pressure. ``odu_valid`` may be low in any cycle, for any number of
cycles. ``odu_frame`` is counted in the ``ODU_FRAMES`` counter for each accepted
word that carries it and has no other effect. A word is processed once the
next word has been accepted, so the last word before a gap in ``odu_valid``,
with its frames and its ``odu_frame`` count, waits for the next word. Words
arriving while either the
``clk_otn`` or the ``clk_core`` logic is in reset, or while the input FIFO is
being cleared after such a reset, are discarded.

The payload is a stream of GFP-F frames. We handle it as follows.

- A core header is a 16-bit PLI and a 16-bit cHEC (CRC-16, generator
  x^16+x^12+x^5+1, initial value 0), XORed with 0xB6AB31E0 on the line.
- A frame with PLI 0 is an idle frame of four bytes. A frame with PLI 1 to 3 is
  a control frame and is skipped. Its PLI bytes are payload for the
  descrambler. Any other frame has a payload area of PLI bytes after its core
  header.
- The payload areas are scrambled by the self-synchronous x^43+1 scrambler. Its
  state carries across core headers and idle frames, which are not scrambled.
- The payload area starts with a four-byte type header: PTI (3 bits), PFI (1),
  EXI (4), UPI (8) and the tHEC, a CRC-16 over those two bytes.

Delineation follows G.7041. In HUNT every byte position is tried as a core
header, without correction. The first position that checks clean moves the
state to PRESYNC. In PRESYNC the header that the first one points to must check
clean (DELTA = 1), which moves the state to SYNC. Any failure in PRESYNC
returns to HUNT. In SYNC a core header with a single-bit error is corrected
and counted in ``CHEC_CORRECTED``. A header with two errors returns to HUNT
and is counted in ``SYNC_LOSS``. The cHEC has distance 4 on the 32 header
bits, so a header with three or more errors can have the syndrome of a single
error (64 of the 4,960 three-bit errors do) and is then corrected as that bit,
wrongly, as with any single-error correction of G.7041. After a failed check
the search goes on from
the byte that follows the first byte of the failed header. The
frame whose header moved the state to SYNC is the first frame processed.

The descrambler history is cleared when SYNC is entered, and it takes only the
payload bytes of frames processed in SYNC. The first 43 payload bits after SYNC
is entered are therefore descrambled against a zero history. A frame that holds
them normally fails its tHEC or FCS and is dropped and counted as such. Where
one word holds two entries into SYNC, the bytes between them are descrambled
against the history from before the first.

Frame classification
--------------------

Every non-idle frame processed in SYNC is counted in exactly one of the
counters below, checked in the order of the table. The frame is stored and
sent only in the last row.

=====================================================  ==================
condition                                              counter
=====================================================  ==================
FIFO cleared by a reset before the frame ended         ``DROP_ABORT``
PLI 1 to 3 (control frame)                             ``DROP_UNKNOWN``
tHEC does not check (no correction is attempted)       ``DROP_THEC``
PTI = 100 (client management frame)                    ``CMF_FRAMES``
not PTI = 000, PFI = 0, EXI = 0000, UPI = 0x01         ``DROP_UNKNOWN``
Ethernet frame shorter than 64 bytes                   ``DROP_RUNT``
Ethernet frame longer than ``CONFIG.max_length``       ``DROP_OVERSIZE``
Ethernet FCS (CRC-32) does not check                   ``DROP_FCS``
frame buffer or descriptor store full                  ``DROP_FULL``
none of the above                                      ``RX_FRAMES_OK``
=====================================================  ==================

The Ethernet frame is the payload information field, PLI - 4 bytes, from the
destination address through the FCS. Its length counts all of these bytes. A
client management frame records its UPI in ``STATUS.cmf_upi`` (0x01 is loss of
client signal, 0x02 loss of character synchronization). Idle frames processed
in SYNC are counted in ``IDLE_FRAMES``. A frame that is dropped for any reason
leaves no trace at the shim. Frames are sent in the order they arrived.

The block keeps up with a full 200GE client, 22.2 bytes of Ethernet frame,
preamble and minimum gap a ``clk_core`` cycle, also when ``odu_valid`` is low
in the cycles that its GFP stream does not need. The ODU port can carry more
than that, up to 32 bytes of GFP every ``clk_otn`` cycle, and a run of frames
at that full rate is stored without loss only for some lengths. Each frame is
stored from a new 32-byte word, and the store takes every word at the full ODU
rate. The encoder sends some lengths more slowly than the full ODU rate brings
them (65 to 86, 97 to 105, 129 to 162, 193 to 219, 257 to 276, 321 to 333 and
385 to 390 bytes), and a long run of these fills the buffer (1,673 frames of
200 bytes). The other lengths from 64 to 700 bytes are stored without loss at
the full rate. Frames that do not fit are dropped whole and counted in
``DROP_FULL``.

The buffer holds 1,024 words of 32 bytes, and each stored frame takes
ceil(length / 32) words. The descriptor store holds 256 frames, and the
encoder takes up to four descriptors ahead even while the shim requests
nothing, and also while ``TX_CONTROL.hold`` is 1, so 260 frames of up to 96
bytes can wait to be sent. Longer frames are fewer, because the encoder then
takes two or three ahead and the buffer's words run out first. A frame that
meets a full buffer while it is written, or a full descriptor store when it is
committed at its end, is dropped whole and counted in ``DROP_FULL``. Space is
freed at the ``clk_core`` edge after the one at which the encoder requests the
line that holds a frame's last word. The encoder holds at most 30 blocks
ahead of ``shim_block`` (six words, with their start and terminate blocks).

With the shim requesting blocks, ``hold`` at 0 and no other frame in
progress, a stored frame's start block is launched 23 to 26 ``clk_core``
edges after the ``clk_otn`` edge that accepts the successor of its last word.

Shim output
-----------

``shim_request`` in cycle N sets what appears on ``shim_valid`` and
``shim_block`` after the next edge, in cycle N+1. A request of n (values 5 to
7 count as 4) sets ``shim_valid`` lanes 0 to n-1 and clears the others. Every
requested block is delivered. A lane whose valid is low carries no meaning.

Each stored frame of L bytes is sent as floor(L/8) + 2 blocks, in consecutive
valid lanes:

=======  ======  =============================================================
block    sync    bytes 0 to 7
=======  ======  =============================================================
start    10      0x78, 0x55 six times, 0xD5 (preamble and SFD)
data     01      the next eight frame bytes
term     10      type by n = L mod 8 (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2,
                 0xE1, 0xFF for n = 0 to 7), then the last n frame bytes,
                 then zeros
idle     10      0x1E, then zeros
=======  ======  =============================================================

Idle blocks fill every requested lane while no frame is in progress. Once a
frame's start block has been sent, every requested lane carries that frame's
blocks until its terminate block, with no idle between. The next frame's start
block may follow a terminate block directly, in the next lane. The shim's idle
insertion keeps the average gap on its side.

Register port
-------------

An access is a four-phase handshake on ``clk_reg``. The host drives
``reg_addr``, ``reg_write`` and ``reg_wdata`` no later than the cycle in which
it raises ``reg_req``, and holds them until ``reg_ack`` rises. For a read,
``reg_rdata`` is valid from the edge at which ``reg_ack`` is first seen high
until ``reg_ack`` falls. The host then lowers ``reg_req``, and the block lowers
``reg_ack`` after it. A new request must wait until ``reg_ack`` is low. The
access itself is done in the ``clk_core`` domain. With ``clk_core`` out of
reset, ``reg_ack`` is launched at the third ``clk_reg`` edge after the edge
that first samples ``reg_req`` high. After a ``rst_reg_n``, a request sampled
at the first edge after the pin rises is acknowledged at the twelfth edge, and
one sampled k edges later at the (12 - k)th, never before the third. A
synchronizer that resolves late can add one cycle to either figure.

Addresses are 32-bit word addresses. An address that is not in the map reads 0
and ignores writes, and is acknowledged like any other. A write to a read-only
register, or to a read-only bit of ``STATUS``, is ignored.

=======  ==================  =============  ===========  =====================================
address  name                type           reset        content
=======  ==================  =============  ===========  =====================================
0x000    ``ID``              RO             0x47464531   block identifier
0x001    ``CONFIG``          RW             0x00002580   bits 13:0 ``max_length``, others 0
0x002    ``STATUS``          RO, bit 2 W1C  0x00000000   see below
0x003    ``TX_CONTROL``      RW             0x00000000   bit 7 ``hold``, others 0
0x010    ``RX_FRAMES_OK``    RO             0            frames stored
0x011    ``RX_BYTES_OK``     RO             0            bytes of the frames stored
0x012    ``TX_FRAMES``       RO             0            frames whose terminate block was sent
0x013    ``DROP_FCS``        RO             0            see the classification
0x014    ``DROP_RUNT``       RO             0
0x015    ``DROP_OVERSIZE``   RO             0
0x016    ``DROP_THEC``       RO             0
0x017    ``DROP_UNKNOWN``    RO             0
0x018    ``DROP_FULL``       RO             0
0x019    ``DROP_ABORT``      RO             0
0x01A    ``CMF_FRAMES``      RO             0
0x01B    ``IDLE_FRAMES``     RO             0
0x01C    ``CHEC_CORRECTED``  RO             0            core headers corrected in SYNC
0x01D    ``SYNC_LOSS``       RO             0            returns from SYNC to HUNT
0x01E    ``ODU_FRAMES``      RO             0            accepted words with ``odu_frame``
=======  ==================  =============  ===========  =====================================

``STATUS`` holds the delineation state in bits 1:0 (0 HUNT, 1 PRESYNC, 2
SYNC), ``sync_lost`` in bit 2, the UPI of the last client management frame in
bits 15:8 and, in bit 16, a flag that is set by the first client management
frame after ``rst_core_n``.

``STATUS.sync_lost`` latches the losses of SYNC, so that software polling
``STATUS`` sees a loss between two polls without keeping the last value of
``SYNC_LOSS``. It is set at the ``clk_core`` edge at which ``SYNC_LOSS`` counts
a loss, and by nothing else. A write to ``STATUS`` with data bit 2 at 1 (a
clearing write) clears it, and a write with bit 2 at 0 leaves it. Every other
bit of ``STATUS`` is read-only. The bit resets to 0, so ``STATUS`` still resets
to 0x00000000. This holds from release 1.2. In release 1.1 bit 2 reads 0 and
a write to ``STATUS`` is ignored.

``TX_CONTROL.hold`` stops the transmit side at a frame boundary, so that the
FlexE shim's software can move the client to other calendar slots. While the
bit is 1 no frame starts on ``shim_block``. A frame whose start block has been
sent goes on to its terminate block, and every other requested lane carries an
idle block. Frames are still received, checked and stored, and a frame that
meets a full store is dropped and counted in ``DROP_FULL``, as at any other
time. When the bit returns to 0, the oldest stored frame starts next, and
frames leave in the order in which they arrived. The other bits of
``TX_CONTROL`` read 0 and ignore writes. The register resets to 0 with
``CONFIG``, so software that never writes it sees the block of release 1.4.
``TX_CONTROL`` is in release 1.5 and later. In releases 1.1 to 1.4 address
0x003 is not in the map.

The counters are 32 bits wide, count up, wrap at 2^32 and are not cleared by a
read. ``max_length`` applies to frames whose length check is made after the
write has been acknowledged. Values below 64 drop every client frame of 64
bytes or more as oversize.

A word's counters and ``STATUS`` move at these ``clk_core`` edges, counted
from the ``clk_otn`` edge that accepts the word's successor:

=============================================================  ===========
what moves                                                     edge
=============================================================  ===========
``STATUS`` bits 1:0                                            11th, 12th
``ODU_FRAMES``, ``IDLE_FRAMES``, ``CHEC_CORRECTED``,           13th, 14th
``SYNC_LOSS``, ``STATUS.sync_lost``
``STATUS.cmf_upi`` and bit 16                                  16th, 17th
``DROP_RUNT``, ``DROP_OVERSIZE``, ``DROP_THEC``,               17th, 18th
``DROP_UNKNOWN``, ``CMF_FRAMES``
``RX_FRAMES_OK``, ``RX_BYTES_OK``, ``DROP_FCS``,               18th, 19th
``DROP_FULL``
=============================================================  ===========

Where requests meet
-------------------

- A counter read in the cycle that the counter increments returns the value
  before the increment. The next read shows it.
- ``TX_FRAMES`` moves at the second ``clk_core`` edge after the edge that
  launches a frame's terminate block.
- A read with the shim requesting and no frame ready returns idle blocks in
  every requested lane.
- A frame whose end meets a full descriptor store is dropped and counted in
  ``DROP_FULL``, even if a descriptor is freed in the same cycle.
- A write and a read of one register are two accesses of the port, done in the
  order of the handshake. For ``CONFIG`` the read returns the written value.
  After a clearing write, a read of ``STATUS`` shows ``sync_lost`` at 0 unless
  a loss was counted at the edge of the write's ``clk_core`` part or later.
- A write to ``CONFIG`` in the cycle in which a frame's length is checked does
  not apply to that frame.
- ``STATUS.sync_lost`` is set at the edge at which ``SYNC_LOSS`` counts the
  loss. A read whose ``clk_core`` part is performed at that edge returns the
  old value of the bit, as a counter read does, and the next read shows both.
- A loss counted at the edge at which a clearing write's ``clk_core`` part is
  performed wins, and ``sync_lost`` stays set, so no loss is missed. A loss
  counted before that edge is cleared by the write.
- As seen at the ports, a loss counted before the host raises ``reg_req`` for
  a clearing write is cleared, and one counted after ``reg_ack`` rises stays
  set. A loss between the rise of ``reg_req`` and that of ``reg_ack`` may read
  either way.
- ``TX_CONTROL.hold`` takes its new value at the ``clk_core`` edge at which
  the write's ``clk_core`` part is performed, and the encoder reads it in the
  cycle after that edge. Because the encoder registers its output, the first
  ``shim_block`` word that can no longer carry a start block is the one after
  the next edge. A start in that cycle or later is never sent while the bit
  stays 1.
- As seen at the ports, a start block may be sent before the host raises
  ``reg_req`` for a write of 1 to ``hold``, and none is sent in a word that
  appears one ``clk_core`` cycle or more after ``reg_ack`` rises, until a
  write of 0 is performed. Between the rise of ``reg_req`` and that cycle a
  start may or may not be sent. After a write of 0, a start may come in the
  first ``shim_block`` word after the edge of that write's ``clk_core`` part.
- A frame that is being sent when ``hold`` is set is finished, however long
  the request stays low. Its terminate block may be followed by idle blocks in
  the same word.

Resets
------

Each reset acts from the fall of its pin. The registers of its domain take
their reset values at the first rising edge of that clock after the fall, and
``shim_valid`` (for ``rst_core_n``) and ``reg_ack`` (for ``rst_reg_n``) are 0
from the fall itself. The reset ends at the second rising edge after the pin
rises, or at the third when the pin rises close to an edge. Any length of
reset, a pulse shorter than a cycle and one between two edges included, has
the full effect below.

=================  ==============================================================
reset              effect
=================  ==============================================================
``rst_otn_n``      ODU words are discarded from the reset until the input FIFO
                   has been cleared on both sides. The ``clk_core`` side drops
                   the frame in progress (``DROP_ABORT``), returns delineation to
                   HUNT and keeps everything stored, its counters, its
                   configuration, ``STATUS.sync_lost``, ``STATUS.cmf_upi`` and
                   ``STATUS`` bit 16. Words still in the input FIFO when the
                   reset acts may be processed or discarded, and counted in
                   ``ODU_FRAMES`` or not. Frames already
                   stored are sent as usual. This return to HUNT is not
                   counted in ``SYNC_LOSS`` and does not set ``sync_lost``. As
                   at any other time, the bit is set by a loss that
                   ``SYNC_LOSS`` counts and by no other.
``rst_core_n``     Everything on ``clk_core`` returns to its reset state:
                   stored frames are lost, counters, ``CONFIG`` and
                   ``STATUS.sync_lost`` and ``TX_CONTROL.hold`` are cleared to
                   their reset values and
                   delineation restarts in HUNT. While it lasts
                   ``shim_valid`` is 0 and ``shim_request`` is ignored, ODU
                   words are discarded, and ``reg_ack`` does not rise for an
                   access whose ``clk_core`` part had not been done before the
                   reset. The input FIFO is cleared on both sides.
``rst_reg_n``      ``reg_ack`` is 0 while it lasts. An access in progress is
                   abandoned. If its ``clk_core`` part had been done, a write
                   has taken effect, and a clearing write to ``STATUS`` has
                   cleared ``sync_lost``. Nothing else changes.
=================  ==============================================================

The input FIFO is cleared by a four-phase handshake between the two domains,
so that neither side reads or writes until both pointers are zero. Every ODU
word from 24 ``clk_otn`` cycles after the later of ``rst_otn_n`` and
``rst_core_n`` rises at its pin is accepted, and the first access on the
register port may start in the first
``clk_reg`` cycle after ``rst_reg_n`` rises. It is acknowledged once the
``clk_core`` logic is out of reset.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's port
registers, because the neighbours' trees are balanced to the same window. That
window is 270 to 350 ps of insertion delay at the slow corner (SS, 0.63 V,
100 C), with each latency taken midway between its early and late arrival
under the 5% derates. The nominal latency is 310 ps for ``clk_core`` and
``clk_otn``. At the fast corner the same registers sit at 187.6 to 207.7 ps
(``clk_core``) and 190.4 to 195.0 ps (``clk_otn``), and the neighbours' trees
are expected to scale alike. The block's clock offsets are all on macro clock
pins inside it; no port register has one.

The table gives each group's budget, the hold that it needs from outside and
the smallest hold slack of sign-off (run r23, both modes, SS and FF). An
input's minimum delay is how long after the mean clock arrival the neighbour
must hold the previous value at our pin, and the slack is what the block has
on top of it. An output's minimum delay of 0 means that the neighbour may ask
for up to the slack as its own hold time.

===================================  ==========  ==========  ==========  ===========  ==================
group                                clock       max delay   min delay   hold slack   worst at
===================================  ==========  ==========  ==========  ===========  ==================
``odu_data``, ``odu_valid``,         clk_otn     450 ps      40 ps       49.0 ps      func, FF
``odu_frame``
``shim_request``                     clk_core    480 ps      0 ps        8.1 ps       func, FF
``shim_block``, ``shim_valid``       clk_core    400 ps      0 ps        46.2 ps      func, FF
``reg_req``, ``reg_write``,          clk_reg     1,600 ps    0 ps        10.8 ps      func, FF
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``           clk_reg     1,600 ps    0 ps        44.3 ps      func, FF
``scan_in`` (shift)                  per chain   1,600 ps    0 ps        3.8 ps       shift, FF
``scan_out`` (shift)                 per chain   1,600 ps    0 ps        42.4 ps      shift, FF
``scan_en`` (shift)                  all three   1,600 ps    0 ps        46.2 ps      shift, FF
===================================  ==========  ==========  ==========  ===========  ==================

In shift mode every other port takes 1,600 ps and 0 ps of the 4 ns scan cycle,
and the ODU inputs then have 9.0 ps of hold slack at FF. The two smallest
slacks are both port paths: ``scan_in[9]`` into the first flop of chain 9
(clk_reg) and ``shim_request[0]`` into the encoder's ``ev_sent``. They hold
only while the neighbour keeps its minimum delay, so the top level must time
them with its own launch registers.

The 1.25 GHz speed grade (level ``gfe_1g25``, release 1.3) has the same ports,
registers, protocols and resets as release 1.2, with ``clk_core`` at 800 ps
(1,250 MHz) and 20 ps of setup uncertainty. Every budget of the table stays in
picoseconds as it is, so at 800 ps the shim's request input leaves the block
800 - 480 = 320 ps less the uncertainty and its setup, against 409 ps at
888.9 ps. The grade's own hold slacks at the ports are in the integration
notes (1.25 GHz grade); its views are those of ``views/gfe_1g25/``.

A top-level timer reads these holds from the hand-off views. The Liberty
models carry them as hold arcs on each input pin against its clock pin, with
the block's tree inside the arc, and the hand-off constraints carry the
minimum input delays as plain values together with the latency that they
assume.
