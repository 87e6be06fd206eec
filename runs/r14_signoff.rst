r14: make signoff from a fresh clone
====================================

``make signoff`` ran once in a fresh clone of commit fcf43ee, with an empty
``build/`` and the thread count pinned to 8. It synthesized the RTL, ran every
layout stage to the merged GDS, built and checked the hand-off views, ran
``signoff run signoff/gfe.toml`` and then the project's own checks. It took
35 minutes: 3 for synthesis and layout, 3 for the views, 27 for the sign-off
command and 1 for the own checks.

Verdict::

    PASS  layout      gds: wrote build/gfe/6_final.gds with top cell gfe and 128 cells below it
    PASS  views       driven_clock_port: FAIL func ss odu setup: model 340.9 ps, flat 336.3 ps, 4.6 ps optimistic (limit 2.0 ps)
    PASS  command     SIGNOFF PASS gfe: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  clock_tree  clock tree: 0 failures
    PASS  cell_share  cell share: 0 failures
    PASS  scan        scan: 2 s
    PASS  reset       xcheck: 0 s

The views line ends on the second bad input, which failed as it must. Its
log also holds the 52 model and flat figures, all within 2 ps.

Rebuild
-------

The rebuilt layout gives every figure of r11. The synthesized netlist and the
final DEF are byte for byte those of a second rebuild in the work tree, and
every figure that sign-off records came out as in ``runs/signoff.csv``
(``record`` passed 16 of 16). The committed LEF and Liberty views equal the
rebuilt ones (``rebuilt`` passed 5 of 5). Nothing in the flow depended on a
file outside the clone.

=========================  ===========  ===========  ===========  ===========
figure                     r11          r12          r13          r14
=========================  ===========  ===========  ===========  ===========
verdict                    OPEN         PASS         PASS         PASS
setup at SS (func)         48.8 ps      48.8 ps      48.8 ps      48.8 ps
hold, worst (shift, FF)    4.8 ps       4.8 ps       4.8 ps       4.8 ps
hold, func FF              7.4 ps       7.4 ps       7.4 ps       7.4 ps
cell area                  12,394 um2   12,394 um2   12,394 um2   12,394 um2
die                        46,351 um2   46,351 um2   46,351 um2   46,351 um2
VDD drop                   2.48%        2.48%        2.48%        2.48%
power (TT, workload)       170.0 mW     170.0 mW     170.0 mW     170.0 mW
mutants, control           30/30 16/20  30/30 16/20  30/30 16/20  30/30 16/20
hold buffers               7.99%        7.99%        7.99%        7.99%
=========================  ===========  ===========  ===========  ===========

No figure moved. r11 was OPEN only because ``runs/signoff.csv`` did not yet
exist. The outline goal now in the limits (``die_area_um2`` at most 46,400)
passed at 46,351 um2.

Findings
--------

1. **Unread sinks.** The clock-tree check skipped a sink whose arrival it
   could not read. It now fails on such a sink. The bad input
   ``tests/cases/clock_tree_unread_sink.csv`` fails with the sink named
   (``make test_backend_checks``, commit 1b4ab04).
2. **Macro clock pins.** Every macro clock pin is now a sink of the
   insertion, skew and window rules, and the check prints the sinks by kind.
   Before the change the six register files' write clocks (``clk_otn``) were
   missing. In r14 it counted, for ``clk_core``, 13,309 flip-flops, 23 macro
   pins and 142 clock gates, and for ``clk_otn`` 287 flip-flops and 6 macro
   pins. The bad input ``tests/cases/clock_tree_macro_skew.csv`` puts one
   macro pin outside the skew limit and fails.
3. **Sign-off's extraction.** In ``make signoff`` the check reads the netlist
   and the SS and FF parasitics that sign-off extracted, and prints both
   corners. The specification and the interface note now state that the
   window holds at SS. From r14::

       clock     corner flip-flops macros gates   min    max   mean  skew  port min  port max
       clk_core  slow        13309     23   142 206.6  331.7  305.9  40.3     302.2     323.4
       clk_core  fast        13309     23   142 127.2  204.9  186.8  28.0     179.0     199.8
       clk_otn   slow          287      6     0 303.2  328.5  311.2  25.3     303.2     320.7
       clk_otn   fast          287      6     0 179.9  195.3  184.9  15.4     179.9     190.2

   The minimum includes the clock gates, which are held to the 350 ps limit
   but left out of the skew, since each arrives ahead of its own flops.
4. **Mutant 31 of the second draw.** The report's ``sync_arm[15]`` is bit 15
   of the flat 112-bit vector, that is position bit 1 of the join arm for a
   SYNC entry at byte 11 and a first upper-half check at byte 18, not arm 15.
   The chec run made that chain once, with a PLI 3 control frame whose flush
   left the word from byte 29, and bit 1 of 29 is already 0. A directed
   section of the chec case (commit 293f513) now steps from every
   lower-half entry, in SYNC and PRESYNC, to every first upper-half check
   from byte 16 to 27, and leaves each word from byte 31. The mutant fails
   with ``frame 2557 of the list: length 117 sent, 85 expected``, and
   ``signoff run --only mutants --seed 2`` catches 30 of 30, and 18 of 20 in
   control. r14 ran at fcf43ee, before that commit, so its own mutant
   figures are those of the default draw with the older case.
5. **Port hold.** The interface note (Port timing) now gives, for every port
   group, the budget, the minimum input delay that the constraints assume,
   the block's hold slack and where a top-level timer reads it (the hold arcs
   of the Liberty models and the minimum delays of the hand-off constraints).
   The two smallest slacks, 4.8 ps at ``scan_in[0]`` and 7.4 ps at
   ``shim_request[0]``, hold only while the neighbour keeps its minimum delay.

Hand-off views
--------------

The view check first failed on the outputs: the models read 20 to 30 ps
optimistic at SS. The clock-to-output arcs of the models hold nominal
delays, while the setup and hold arcs of the inputs hold the 5% derates. The
small top now applies the block's cell-delay derates to the model, as a top
does to any cell, and every group agrees within 1.6 ps (the worst is 1.54 ps
optimistic, for ``scan_in`` hold in shift mode at FF). The integration notes
say so. A model written with the port drivers kept came out byte for byte
the same as the plain one, so the model writer here does not count a clock
port's driver. The bad input therefore drives the model's clock ports in the
small top instead, and it fails by 4.6 ps.

Not checked
-----------

- The DRC deck ran on 100 of the 496 windows, as in every run.
- The models were compared at the port groups' worst paths only, not bit by
  bit.
- No flat timing of several blocks at a top level was made.
