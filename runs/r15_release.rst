r15 and r16: first release candidate
====================================

Commit 3e50890 was the first candidate for release 1.0, the head of main
after r14, the directed chec case for mutant 31 and the summary lines of
``make signoff``. Two runs were made in a fresh clone of it, with an empty
``build/`` and eight threads. Both passed, but the candidate was then
replaced. Its clock-tree and view checks still ran in the open timer, while
every other step runs in the production tools, so the checks were moved to
the production timer and the release was made again as r17 and r18.

r15: make signoff
-----------------

``make signoff`` took 33 minutes. Every step passed::

    PASS  layout      gds: wrote build/gfe/6_final.gds with top cell gfe and 128 cells below it
    PASS  views       views: 52 figures of the models within 2 ps of the flat netlist, and both bad inputs failed
    PASS  command     SIGNOFF PASS gfe: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  clock_tree  clock tree: 0 failures
    PASS  cell_share  cell share: 0 failures
    PASS  scan        scan: 3392 shifts, 20266 bits checked, 0 wrong
    PASS  reset       xcheck: 15953 samples, 0 unknown, 76 reads acknowledged, 2117 valid lanes

The final DEF is byte for byte that of r14, and every figure of sign-off, of
the clock-tree check and of the cell-share check is as in r14. The longer
chec case did not change the default mutant draw (30 of 30, and 16 of 20 in
control).

r16: the release bars
---------------------

``signoff run signoff/gfe.toml --release`` then ran on the same build and
took 25 minutes::

    PASS  rebuilt      5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS gfe: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stands in ``signoff/pending``, so the release had nothing open.

=========================  ===============  ===============
figure                     r14              r15 and r16
=========================  ===============  ===============
setup at SS (func)         48.8 ps          48.8 ps
hold, worst (shift, FF)    4.8 ps           4.8 ps
die                        46,351 um2       46,351 um2
VDD drop                   2.48%            2.48%
mutants, control           30/30, 16/20     30/30, 16/20
views, worst optimism      1.54 ps          1.54 ps
=========================  ===============  ===============

Not checked
-----------

- The DRC deck ran on 100 of the 496 windows at the release too.
- The SRAM views are typical only, with a 10% derate.
- The models were compared at the port groups' worst paths, not bit by bit,
  and no flat timing of several blocks at a top level was made.
