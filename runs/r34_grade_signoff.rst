r34: sign-off of the 1.25 GHz grade, layout 4
=============================================

Run r34 is ``signoff run signoff/gfe_1g25.toml -j 8 --record`` on layout 4 of
run r33 (work tree at commit 3ac3e19, with its views in
``views/gfe_1g25/``), followed by the project's own checks of the grade. It
wrote the grade's rows of ``runs/signoff.csv``.

Sign-off
--------

::

    SIGNOFF PASS gfe_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record

``frozen``, ``faults`` and ``levels`` have nothing to judge in this
configuration, the kit has no antenna rules, and ``record`` had no row
before this run.

=================================  ==========================================
figure                             r34
=================================  ==========================================
setup, func, SS                    +18.4 ps, ``shim_request[0]`` to
                                   ``u_encode.head[1]``
setup, func, TT and FF             +99.0 ps, +141.5 ps
hold, func, SS and FF              +29.8 ps, +9.1 ps (a scan hop in the
                                   descriptor store)
hold, shift, SS and FF             +25.2 ps (``scan_in[9]``), +6.6 ps
                                   (``odu_data[253]``)
setup, shift, SS                   +660.3 ps
power at the workload (TT)         179.82 mW: internal 120.78, switching
                                   18.85, leakage 3.09, macros 135.01,
                                   clock 8.31
static drop                        VDD 2.17% (15.2 mV at input register
                                   file 2), VSS 1.22% (8.55 mV beside the
                                   ``clk_core`` root buffers, x 98.9 um,
                                   y 3.2 um)
clock port skew, func, SS          7.9 ps (clk_core), 3.7 ps (clk_otn)
clock slew, TT                     29.1 ps
slew and capacitance               0 pins over
cell area, placed cells            11,566 um2, 77,382
die                                46,351 um2 (302.238 x 153.36 um)
wire length                        728,623 um
throughput                         25.83 bytes a cycle
coverage                           99.6% lines, 97.3% branches
mutants                            30 of 30; 16 of 20 in control (survivors
                                   91, 93, 100, 103, as in 1.1)
DRC, LVS, router violations        none
=================================  ==========================================

Own checks
----------

- Cell share (``make signoff_g25_cell_share``): 77,382 standard cells,
  11,565.7 um2; hold buffers 1,743, 154.6 um2, 1.34% of cell area (bar 4%);
  SLVT 2,822 cells, 3.65% (bar 35%).
- Scan shift (``make signoff_g25_scan``): 13,665 scan flops on 10 chains
  (1,664 on chains 0 to 6, 1,662 on chain 7, 287 on chain 8, 68 on chain 9),
  20,265 bits checked, 0 wrong.
- Four-state reset (``make signoff_g25_reset``, on the 1.2 RTL): 15,953
  samples, 0 unknown.
- Views (``make signoff_g25_views``): 52 figures of the models within 2 ps of
  the flat netlist, both bad inputs failed, and the abstract equal to
  ``views/gfe.lef``.
- Clock tree (``make signoff_g25_clock_tree``, on sign-off's extraction):
  every sink at most 340.6 ps at SS, port registers 316.0 to 328.2 ps, skew
  29.6 ps (clk_core) and 6.9 ps (clk_otn); **failed** on one offset:

      FAIL slow: u_input_fifo.g_bank[3].u_regfile.u_macro/rclk: offset -4.2 ps is 15.8 ps from its listed -20.0

  The register files' read clocks of banks 1 to 5 all ended 4 to 16 ps later
  than listed (-25.4 ps for -40, and -4.2 to -12.9 ps for -20). The offset
  stage aims every ``clk_core`` sink 7 ps after its listed offset, because
  on the 1.1 tree the buffer macros read later at the placement estimate than
  after extraction. In the grade's tree the read clocks move the other way:
  the stage placed register file 3's at -9.8 ps for an aim of -13.0, and
  extraction moved it 5.6 ps later. Layout 5 (run r35) gives the read clocks
  an allowance of their own.

Static drop against the grade's bar
-----------------------------------

VDD meets the grade's 2.47% after the register files' own grid; VSS misses
its 1.11% at 1.22%. The worst VSS node moved, with each lever, from the top
edge (layout 1) to the logic east of the register files (layout 3) and now to
the ``clk_core`` root delay buffers beside the south clock pin, whose current
scales with the clock. A third lever, a second M5 pair over x 75 to 113 um as
well, was built once (scratch folder): its offset stage stopped, because the
new straps moved the tree and buffer macro 3.2 ended more than 8 ps from its
listed -60 ps. It was not pursued further in this session, so the VSS miss
stands open.
