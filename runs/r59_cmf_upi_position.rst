Run r59: a bench phase for the UPI of the last client management frame in a word
=================================================================================

The fault
---------

``STATUS`` bits 15:8 hold the UPI of the last client management frame. The
aligner (``gfe_extract_align.sv``, function ``highest_set``) finds the
highest start among the client management frames that start and end in one
packed word and takes the byte after it. The one-line fault::

  old: position[4] = bits[31:16] != 16'd0;
  new: position[4] = bits[31:17] != 16'd0;

differs only where the highest such start is on byte 16 of the packed word
(the word's payload bytes counted from 0, core headers left out). It then
takes the byte after the highest start below byte 16, which is that frame's
UPI, or byte 1 of the word when there is none. On the sources of commit
db2dc74 (the RTL of release 1.8) with the fault planted in a scratch copy,
all 24 runs of the delivered level's bench passed in both simulators: no
run put a client management frame that starts and ends in a word on byte
16 as the last to start there.

The phase
---------

The cmf phase of the types run (``derivatives/gfe_sq/bench.patch``) now
continues after its two CSF frames. For each byte p from 4 to 20 it sends,
from byte 0 of an ODU word, a client management frame of UPI 0x40 + p with
p - 4 payload bytes and straight after it one of UPI 0x80 + p whose type
header is on payload byte p of the word, with up to three payload bytes
that end it within the word and put the next core header on a multiple of
four; then idle frames. It expects ``CMF_FRAMES`` to have counted both,
``DROP_UNKNOWN`` at 0 and the later frame's UPI in ``STATUS``. Byte 20 is
the last at which both frames start and end in one word; a frame alone in
a word behind another frame's tail can start up to byte 24, which the phase
does not place.

Results, at commit 94b4c4b, 888.9 ps:

- The 24 runs of the delivered level's bench pass in both simulators
  (``tests/run_bench.sh`` on ``build/gfe_sq/design.json``), with the
  throughput figures as before (28.64, paced 22.27).
- With the fault planted in a scratch copy, the types run fails in both
  simulators at the read for byte 16: ``BENCH FAIL cmf: STATUS read 86018
  (0x00015002), expected 102402 (0x00019002)``, the earlier frame's UPI
  0x50 against 0x90. The same copy with the bench of commit db2dc74 passes
  all 24 runs in both simulators.
- The fault is now a sign-off fault of the delivered level
  (``tests/cases/sq_fault_cmf_upi_half.patch``). Sign-off's function groups
  on the work tree (``signoff run signoff/gfe_sq.toml --only
  bench,coverage,mutants,faults``, eight threads)::

    PASS  bench        17 of 17 items passed, 36 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  mutants      2 of 2 items passed, 265 s
    PASS  faults       17 of 17 items passed, 184 s
      sq_fault_cmf_upi_half: caught by bench:run/test=types: BENCH FAIL cmf:
      STATUS read 86018 (0x00015002), expected 102402 (0x00019002)

  Coverage is unchanged (99.6% lines, 99.0% branches), and so are the
  mutant scores (29 of 30, 16 of 20) and survivors (21; 93, 99, 102, 109).

Whole sign-off
--------------

One ``make signoff`` (without ``--record``, so that sign-off's ``record``
group compares the figures with ``runs/signoff.csv``) ran in the work tree
at commit 94b4c4b, eight threads, in 51 minutes. The layout rebuilt from
the committed files to DEF 0866212a, that of release 1.8. Excerpt of the
sign-off command::

  PASS  bench        17 of 17 items passed, 100 s
  PASS  gatesim      24 of 24 items passed, 1349 s
  PASS  mutants      2 of 2 items passed, 1755 s
  PASS  faults       17 of 17 items passed, 330 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_client_bytes_per_cycle=28.64 bench_paced_client_bytes_per_cycle=22.27 synth_cells=72852
    die_area_um2=46109 core_area_um2=44272 cell_area_um2=12919 wire_length_um=9.1538e+05 power_mw=172.6
    period_ns=0.8889 setup_slack_ns=0.024112 hold_slack_ns=0.010587
  SIGNOFF PASS gfe_sq: 31 passed; not applicable: frozen, antenna, levels

and of the steps::

  PASS  sq_layout  gds: wrote build/gfe_sq/6_final.gds with top cell gfe and 137 cells below it
  PASS  sq_views  views: 52 figures of the models within 2 ps of the flat netlist, and both bad inputs failed
  PASS  sq_command  SIGNOFF PASS gfe_sq: 31 passed; not applicable: frozen, antenna, levels
  PASS  sq_clock_tree  clock tree: 0 failures
  PASS  sq_cell_share  cell share: 0 failures
  PASS  sq_spares  spares: reach of sdf 26.9 um, from logic cell clk_otn_root_delay6446 to spare_0_sdf_0 (204 of 204 unused)
  PASS  sq_check  floorplan and scan checks: 1742 passed, 0 failed
  PASS  sq_scan  scan: 3440 shifts, 20562 bits checked, 0 wrong
  PASS  sq_reset  xcheck: 15953 samples, 0 unknown, 76 reads acknowledged, 2117 valid lanes

The gate simulation runs every bench run, the new phase with it, on the
synthesized and the final netlists. Every figure equals run r56.

Not run: the other one-line faults of ``highest_set`` (its lines for
bits 15:8, 7:4, 3:2 and bit 0) were not planted; the sweep places the later
frame on bytes 4 to 20 only, so a fault that acts only for a start on bytes
0 to 3 or 21 to 31 would not be seen by it.
