Dupnitsa-GFE specification
==========================

Dupnitsa-GFE is the GFP-F to FlexE client re-encoder of one 200G client. It
finds the GFP-F frames in the ODUflex payload, checks and stores the Ethernet
frames, and hands them to the FlexE shim as 64b/66b blocks. It is built in
ASAP7 as one flat level, ``gfe``, and closes at 1.125 GHz at SS, 0.63 V,
100 C. What is seen at the ports and registers is in the interface note.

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

=================  =====  =======================================================
signal             width  meaning
=================  =====  =======================================================
``dl_valid``       1      a word
``dl_data``        256    the word as received, payload still scrambled
``dl_payload``     32     byte belongs to the payload area of a frame in SYNC
``dl_start``       32     first payload byte of a frame
``dl_end``         32     last payload byte of a frame
``dl_abort``       1      the frame in progress ends here without its last byte
``dl_state``       2      0 HUNT, 1 PRESYNC, 2 SYNC
``dl_sync_entry``  1      SYNC entered; the descrambler history is cleared
``ev_corrected``   4      core headers corrected in this word
``ev_sync_loss``   1      SYNC to HUNT
``ev_idle``        4      idle frames in this word, in SYNC
=================  =====  =======================================================

Only frames whose core header was accepted in SYNC get payload marks, and the
frame whose header entered SYNC is the first. ``dl_abort`` follows
``fifo_restart`` when a payload area was open. Loss of SYNC never cuts a frame,
because the failing header lies after the end that the previous PLI gave.

Extraction to frame buffer (``gfe_extract``)

=================  =====  =======================================================
signal             width  meaning
=================  =====  =======================================================
``ex_valid``       1      a 32-byte word of the current Ethernet frame
``ex_data``        256    the word, byte 0 of the frame in byte 0 of its first word
``ex_first``       1      the first word of a frame
``ex_hold``        1      the word is partly filled; the next word rewrites it
``ex_end``         1      the frame has ended
``ex_good``        1      with ``ex_end``, the frame passed every check
``ex_length``      14     with ``ex_end`` and ``ex_good``, the frame's length in bytes
``ev_drop``        8      one bit a reason: FCS, runt, oversize, tHEC, unknown,
                          abort, and bit 6 for a client management frame
``cmf_upi``        8      with ``ev_drop[6]``, the frame's UPI
``cfg_max_length`` 14     input from the register file
=================  =====  =======================================================

A frame that is dropped before its first word has no ``ex_first`` and no
``ex_end``. Every frame with ``ex_first`` has exactly one ``ex_end``, in the
cycle of its last word or later, and before the next ``ex_first``. A partly
filled word is written when it has waited three cycles for its next bytes, so
that no byte waits longer than the 16-cycle bound allows, and is written again
when it is complete.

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
