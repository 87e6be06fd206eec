r28: sign-off of the ECO level, recorded
========================================

``signoff run signoff/gfe_eco1.toml --record`` in the work tree at commit
85623be, on the ECO layout of run r27 with the model, bench and case patches
in place. It took 27 minutes. Verdict::

    PASS  frozen       7 of 7 items passed, 380 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 592 s
    PASS  rtl          7 of 7 items passed, 776 s
    PASS  gatesim      24 of 24 items passed, 1030 s
    PASS  mutants      2 of 2 items passed, 1618 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gfe_eco1: 30 passed; not applicable: antenna, levels, faults, record

The goals read ``cells_moved`` 0, ``cells_removed`` 0, ``cells_added`` 13
and ``nets_rerouted`` 38, and the frozen check kept ports, pins, pin order,
outline, placement and the clock tree but for the one new sink. The committed
LEF equals the one rebuilt from the ECO database, and the 1.2 models equal
theirs. The patched bench passed on the RTL, on the resynthesized netlist and
on the final netlist from three random starts and from all ones. The RTL
check proved 13,287 of 13,665 registers' next states, and 378 of 43,169
compare points rest on random cycles, as in 1.1.

Against release 1.1
-------------------

==============================  ==================  ==================
figure                          1.1 (r23)           1.2 (r28)
==============================  ==================  ==================
setup, func, SS                 38.7 ps             38.1 ps
hold, func, FF                  8.1 ps              8.1 ps
hold, shift, FF                 3.8 ps              3.8 ps
power at the workload           169.12 mW           169.12 mW
standard-cell area              11,538.9 um2        11,540.4 um2
wire length                     719,958 um          720,201 um
VDD / VSS drop                  2.47% / 1.11%       2.47% / 1.11%
synthesized cells               68,065              68,265
coverage, lines / branches      99.6% / 97.3%       99.6% / 97.3%
mutants, all / control          30 of 30, 16 of 20  30 of 30, 16 of 20
==============================  ==================  ==================

The worst setup path is the same ``shim_request[0]`` input into
``u_encode.frame_count[0]``, and it lost 0.6 ps because its input delay, which
counts from the mean clock arrival that the constraints compute, ends 0.6 ps
later (0.8221 against 0.8215 ns). The cell delays on the path are unchanged.
We did not trace which sinks moved that mean. The resynthesized netlist has
200 more cells than the 1.1 one, which the layout does not carry, since the
ECO adds only thirteen. The four control mutants that survive are those of
1.1 (91, 93, 100, 103), and none lies in the new logic.

Own checks
----------

The clock-tree check on this run's extraction (``make
signoff_eco1_clock_tree``) passed: clk_core 13,310 flops at SS from 221.9 to
334.2 ps (mean 317.4, skew 30.0), port registers 312.3 to 333.4 ps, and every
offset within 10 ps of its listed figure, as in 1.1. The scan shift, cell
share, reset and view checks are those of run r27, on the same layout.
