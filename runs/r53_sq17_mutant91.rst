Run r53: a case for the control mutant 91, and the fault patches
================================================================

Mutant 91
---------

Sign-off's control draw inverts bit 0 of a constant in the decode stage's
type-header test ``j < 32'(pack_count)`` (``gfe_extract_decode.sv``, line
217), which looks for a type header that ends on byte 0, 1 or 2 of a packed
word and belongs to a frame that started in the word before. The mutant
differs where the packed word holds exactly one payload byte (a header ending
on byte 0) or three (a header ending on byte 2). Its reason from run r11
rested on frames under PLI 8 being counted as unknown whatever their type
header, which release 1.7 changed: a CSF frame (PLI 4) is its type header
alone, and with seven idle frames after it the word that holds the header's
tail holds no other payload.

The types run's case now sends two such frames after its client management
frames (``derivatives/gfe_sq/model.patch``, cases in
``derivatives/gfe_sq/cases.patch``): the first with its core header at byte
25 of a word, so that its type header ends on byte 0 of the next, and the
second at byte 27, ending on byte 2, each followed by seven idle frames. The
model counts both in ``CMF_FRAMES`` (8 in the run, 6 before).

Before the case went in, the two forms of the mutant were planted by hand in
scratch copies (the test read ``(j == 0 ? 1 : j)`` or ``(j == 2 ? 3 : j)``):
with the new case the types run failed in both simulators on each, at the
first read of ``DROP_THEC`` after the frames (13 against 12), and the
unchanged design passed. The form with ``j`` 1 needs a header that ends on
byte 1 with one payload byte in the word, whose frame then ends within its
header, which the test excludes in both forms.

Sign-off's bench, coverage and mutant groups on the new case (``signoff run
signoff/gfe_sq.toml --only bench,mutants,coverage``, work tree, DEF
2ede32b3)::

  PASS  bench        17 of 17 items passed, 81 s
  PASS  coverage     3 of 3 items passed, 105 s
  PASS  mutants      2 of 2 items passed, 349 s
    mutants all 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
    mutants control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    91,control,caught,test=types

Coverage is unchanged (99.6% lines, 99.2% branches). The survivors are 21 of
the all draw (reason in run r50) and 93, 98 and 101 of the control draw (the
lines of 1.1's 93, 100 and 103, reasons in run r11). The 24 runs of ``make
sq_bench`` pass in both simulators, and the generator's check of the
committed cases passes.

The sign-off faults
-------------------

Five of the older fault patches (``sq_fault_clear_wins``,
``core_reset_kept``, ``early_set``, ``hold_ignored`` and ``read_bit``)
applied to the 1.7 sources with line offsets. They were written again from
the 1.7 sources with the same changed lines and now apply without offsets.
``signoff run signoff/gfe_sq.toml --only faults`` caught all 15 with them
(343 s), before the case above went in.
