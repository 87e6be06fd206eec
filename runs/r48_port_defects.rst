Run r48: port defects of 1.1 to 1.6, and their tests
====================================================

Simulation at the ports of release 1.6 showed seven defects, each of which
lies in the 1.1 sources and so in every released level (1.0 to 1.6). We
mended them in the delivered level's RTL patch (``derivatives/gfe_sq/rtl.patch``,
commit c04fdea) and added a port test for each to its bench patch (commit
0cc2340). This record gives the causes, the tests, and the bench of 1.7 run
on the 1.6 sources and on the 1.7 sources.

Causes and mends
----------------

=====  ===========================================  =============================================
item   cause                                        mend
=====  ===========================================  =============================================
1      the open frame's word counts were 10 bits,   11-bit counts, so a drop gives every word
       so a frame that took all 1,024 words         back
       wrapped to 0 and its drop gave nothing back
2      partial-word holds kept the output queue's   holds go only into the head; five entries;
       back entry loaded in ``odu_valid`` gaps,     a squeezed frame's FCS is checked over its
       and the next pair of pushes dropped a        pushed words, so a bad one counts in
       frame as full, before its FCS was known      ``DROP_FCS``
3      the reset synchronizers sampled the pin;     flops cleared from the pin and released
       ``reg_ack`` of an abandoned access could     through both stages; ``reg_ack`` gated by
       answer the next request                      the reset; the FIFO write enable and the
                                                    port's accept take no reset term
4      ``word_tail_open`` (no reset) opened a       qualified by ``word_valid`` in both uses;
       frame without its word's valid after a       no other such register was found in the
       one-cycle internal reset                     units (read through, not proved)
5      PLI 4 to 7 counted as unknown by length      classified by the type header; only PLI 1
                                                    to 3 by length
6      drop reasons reached the counters one a      counts of up to seven a cycle; the two
       cycle from a pending count                   assertions state what is true
7      a frame cut with its header in bytes 28 to   delineation flags it, and alignment counts
       31 of the last word processed was counted    every abort
       nowhere
=====  ===========================================  =============================================

The model and case generator classify PLI 4 to 7 frames by their type header
(``model.patch``, ``cases.patch``). Only the expected counters of chec, types
and scrambler change (chec ``DROP_THEC`` 1,181 to 2,401 and ``DROP_UNKNOWN``
1,634 to 414; types and scrambler by 4 to 8 frames). 112 control frames of
chec are sent as zeros on the line, so that no case depends on whether
control payload enters the descrambler history.

Bench of 1.7 on the 1.6 sources
-------------------------------

The 1.7 bench with the 1.6 RTL in its place (a copy of the 1.7 sources with
``rtl/`` of 1.6, ``tests/run_bench.sh``), both simulators (``summary.txt``
of the run, first failure of each run)::

  verilator  +test=store       FAIL  BENCH FAIL oversize: RX_FRAMES_OK read 0 (0x00000000), expected 3
  verilator  +test=scrambler   FAIL  BENCH FAIL register 0x016 is 0 (0x00000000), expected 4
  verilator  +test=types       FAIL  BENCH FAIL register 0x016 is 5 (0x00000005), expected 12
  verilator  +test=workload    FAIL  BENCH FAIL paced: 308 of 762 frames lost, paced_client_bytes_per_cycle 15.52
  verilator  +test=full        FAIL  BENCH FAIL queue: DROP_FCS read 29 (0x0000001d), expected 100
  verilator  +test=reset_otn   FAIL  BENCH FAIL otn_pulse: DROP_ABORT read 0 (0x00000000), expected 1
  verilator  +test=reset_core  FAIL  BENCH FAIL core_pulse: TX_CONTROL read 128 (0x00000080), expected 0
  verilator  +test=reset_reg   FAIL  BENCH FAIL reg_pulse: read of CONFIG gave 0x47464531, expected 0x00001111
  verilator  +test=chec        FAIL  BENCH FAIL register 0x016 is 1181 (0x0000049d), expected 2401
  6 passed, 18 failed

The simulator gave the same lines. idle_gap, gaps and requests pass. A run
stops at its first failure, so the second phases of types, reset_core and
reset_otn were run in copies of the bench without the first phase: on the
1.6 sources the counts phase fails with ``few_frames_inside`` firing and
``DROP_UNKNOWN`` 466 of 1,200, the core storm with ``open_frame_fills_word``
firing (and, with assertions off, a 162-byte frame at the shim that the input
after the pulse does not hold), and the abort phase with ``DROP_ABORT`` 0 of
1. On the 1.7 sources all 24 runs pass (``make sq_bench``), with the paced
figure at 22.27 bytes a cycle.

Faults
------

Each of nine one-line faults planted one defect again in the 1.7 sources, and
the 1.7 bench ran on each in Verilator:

========================  ======================================  ===========================
fault                     planted                                 runs that failed
========================  ======================================  ===========================
``buffer_wrap``           10-bit ``frame_words``                  store
``queue_shallow``         a queue of two words                    workload, full
``full_before_fcs``       a squeezed frame counted as full        full
``reset_sampled``         the synchronizer samples its pin        reset_otn, reset_core,
                                                                  reset_reg
``ack_ungated``           ``reg_ack`` not gated by the reset      reset_reg
``short_unknown``         PLI 4 to 7 as unknown by length         chec, types, scrambler
``one_event``             one tHEC event a cycle                  chec, types, reset_core
``cut_uncounted``         aborts counted only for opened frames   reset_otn
``tail_open``             ``word_tail_open`` without its valid    none
========================  ======================================  ===========================

``ack_ungated`` first survived, because the reg_pulse phase let a request
find ``reg_ack`` high after a pulse that held no rising edge. Since
``reg_ack`` now falls with the pin, the phase checks every pulse strictly,
and the fault is caught. The first eight are sign-off faults of the level
(``signoff/gfe_sq.toml``). ``tail_open`` is not: with the synchronizer mend
the internal reset spans at least two edges, and the storm phase did not
reach the unqualified flag in that case, so the qualification of item 4 is
guarded at the ports only together with the sampled synchronizer.

Not covered
-----------

- A 200GE stream with ``odu_valid`` high in a random 80% of cycles was run
  only in scratch benches outside the project (no loss in 9 of 10 seeds, one
  frame of 2,000 lost in one, where a long run of valid words brought short
  frames at the full ODU rate). The bench's paced phase uses the regular
  pattern.
- Two symptoms of the register-port report (an acknowledge with no request,
  and ``reg_rdata`` changing while ``reg_ack`` is high) were not reproduced on
  the 1.6 sources by the scratch host, so their absence in 1.7 rests on the
  bench's checks of both, which pass.
- The bench's runner reads BENCH lines only, and the simulator goes on after
  an assertion fails, so a run there with a failed assertion and passing
  checks would read as a pass. Sign-off's bench group fails on it.

Bounds for the interface note
-----------------------------

The bounds that the interface note gives for the 1.7 sources (access time,
``TX_FRAMES``, counter and ``STATUS`` edges, start latency, blocks ahead of
the port, descriptors under hold, and the runs that lose frames at the full
ODU rate) were derived from the RTL, stage by stage, and then confirmed in a
scratch bench of its own outside the project, with femtosecond clocks and
probes, in about 3,000 Verilator runs and the other simulator for each item:

==========================  ======================  ==================================
bound                       figure                  simulation
==========================  ======================  ==================================
access, out of reset        3 ``clk_reg`` edges     3,000 accesses, ``clk_reg`` at
                                                    4.00037 ns so every phase occurs
access after ``rst_reg_n``  12 edges                3,500 pulses of 0.05 to 14 ns
``TX_FRAMES``               2nd edge after the      322 frames, 37,000 reads
                            terminate block
start latency               23 to 27 edges          2,260 frames (23: 221, 24: 816,
                                                    25: 871, 26: 332, 27: 20); 30 in
                                                    4 of 672 runs behind dropped frames
blocks ahead of the port    30                      reached with the shim idle and with
                                                    ``hold`` at 1
shortest losing run         65 and 66 bytes: 7,     32 start offsets by 8 or 16 clock
                            97: 10, 200: 1,673      phases for each length
==========================  ======================  ==================================

Metastability is not modelled, so the note allows one more cycle where a
synchronizer resolves late; only nominal periods were run, and the
buffer-limited losses of some lengths (218, 219, 275, 276, 332, 333, 389
bytes) are extrapolated from the buffer's growth rather than seen. The
scratch bench is not kept in the project.
