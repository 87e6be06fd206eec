r13: full sign-off at the final commit, and two probes
======================================================

``signoff run signoff/gfe.toml --record`` ran again at commit 2c550eb, after
the chec and full runs of the bench had grown (header pairs in one word, a
short hop onto a lost header, exact fills on three-word frames). The layout
is that of r11 and r12 (RTL e53a761, grid of 45c045f). It took 26 minutes on
eight cores.

Verdict::

    SIGNOFF PASS gfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure in ``runs/signoff.csv`` came out as in r12, so the file did not
change. The lines that the new bench could move read::

    bench            17 of 17 items passed (the twelve runs and their clocks and resets)
    gatesim          24 of 24 items passed
    coverage         99.594 % of lines, 97.283 % of branches
    mutants all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    mutants control  80 % (at least 70), 16 of 20 caught

Probes
------

Two checks were also run with another draw (``--seed 2``) on the same
layout, to see what the default draw does not:

- drc on 100 other windows of the 496: passed.
- mutants: with the bench before 2c550eb the second draw caught 28 of 30 and
  18 of 20. The new chec and full sections caught one more, so the second
  draw now catches 29 of 30 and 18 of 20. Three survivors remain, and we
  found no legal input that reaches them. These are reasons, not proofs:

  - 31 of that draw, the join of the lower and upper tables for a word
    entered in SYNC at byte 11 with the next header at byte 31, bit 1 of the
    upper result stuck at 0. The chec run does make that chain (one word),
    and the mutant still passed, so we have not found what masks it.
  - 94, the align stage's ``held`` flag never set: the partly filled word is
    then written again in every cycle of an input gap, at the same address
    and with the same bytes, which changes no stored frame.
  - 99, the buffer's full test without ``ex_valid``: a good frame always ends
    with a word, so the term only differs for a frame that is dropped anyway.

The default draw's four control survivors (91, 93, 100 and 103) and their
reasons are in ``runs/r11_signoff.rst``.
