r17 and r18: release 1.0
========================

Release 1.0 is commit bde323c. It differs from the first candidate (r15 and
r16) only in the timer of the clock-tree and view checks, which is now the
production one. Two runs were made in a fresh clone of it, with an empty
``build/`` and eight threads.

r17: make signoff
-----------------

``make signoff`` took 30 minutes. Every step passed::

    PASS  layout      gds: wrote build/gfe/6_final.gds with top cell gfe and 128 cells below it
    PASS  views       views: 52 figures of the models within 2 ps of the flat netlist, and both bad inputs failed
    PASS  command     SIGNOFF PASS gfe: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  clock_tree  clock tree: 0 failures
    PASS  cell_share  cell share: 0 failures
    PASS  scan        scan: 3392 shifts, 20266 bits checked, 0 wrong
    PASS  reset       xcheck: 15953 samples, 0 unknown, 76 reads acknowledged, 2117 valid lanes

The final DEF is byte for byte that of r14 and r15, and every figure that
sign-off records is unchanged. The clock-tree check now reads, on sign-off's
extraction::

    clock     corner flip-flops macros gates   min    max   mean  skew  port min  port max
    clk_core  slow        13309     23   142 206.6  331.6  305.9  40.3     302.1     323.3
    clk_core  fast        13309     23   142 127.3  204.9  186.8  28.1     179.0     199.8
    clk_otn   slow          287      6     0 303.2  328.4  311.1  25.3     303.2     320.6
    clk_otn   fast          287      6     0 179.9  195.4  185.0  15.4     179.9     190.2

Against the open timer of r14 no latency moved by more than 0.1 ps. The view
check's worst figure is 1.56 ps optimistic (r14: 1.54 ps), at the shift
mode's ``scan_in`` hold at FF.

r18: the release bars
---------------------

``signoff run signoff/gfe.toml --release`` then ran on the same build and
took 24 minutes::

    PASS  rebuilt      5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS gfe: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing stands in ``signoff/pending``, so the release had nothing open. The
figures are those of r14: setup 48.8 ps at SS, hold 4.8 ps at FF, a die of
46,351 um2, 2.48% drop on VDD, and 30 of 30 mutants with 16 of 20 in control.

Not checked
-----------

- The DRC deck ran on 100 of the 496 windows at the release too.
- The SRAM views are typical only, with a 10% derate.
- The models were compared at the port groups' worst paths, not bit by bit,
  and no flat timing of several blocks at a top level was made.
