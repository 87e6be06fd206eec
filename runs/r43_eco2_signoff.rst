r43: sign-off of release 1.5 (``gfe_1g25_eco2``)
=================================================

The layout is the ECO of run r41 (DEF a5782994) at commit 7871cdd, with the
patched model, bench and cases, the five faults of the hold and the
resynthesis that builds its operators as the grade's synthesis did.

A first whole run at commit ee807c4, before the bench patch and the faults
were in, failed on equivalence alone::

    ERROR equiv        5 of 6 items passed, 782 s
            error registers: 2 of 13666 registers' next states are undecided: u_extract.u_align.count_cmf[1], u_extract.u_align.count_cmf[2]

The two registers sum the client management frames of a word, a popcount.
The plain resynthesis of the patched RTL built that adder otherwise than
the grade's synthesis, whose cells the ECO netlist keeps, and the proof's
budget did not decide the two sums (the command's ``patience`` did not
change that budget). A run of the same synthesis on the grade's RTL gives
the grade's netlist byte for byte, so the difference came from the build of
the operators, not from the text of the extraction. The resynthesis now
builds its operators as the grade's run recorded them (88 of 106 alike),
and ``signoff run --only equiv`` proved all 13,666 registers.

Sign-off
--------

``make signoff_eco2_command SIGNOFF_FLAGS=--record``: SIGNOFF PASS, 31
passed, not applicable antenna, levels and record; about 36 min with CI
running beside it. The figures went into ``runs/signoff.csv``::

    figures: bench_client_bytes_per_cycle=25.83 synth_cells=68408 die_area_um2=46351 core_area_um2=44402 cell_area_um2=11943 wire_length_um=7.3286e+05 power_mw=180.64 period_ns=0.8 setup_slack_ns=0.020348 hold_slack_ns=0.00876 timed_endpoints=72457 exceptions=25 excepted_endpoints=326 max_delays_ns=5.8
    PASS  equiv        6 of 6 items passed, 300 s
    PASS  frozen       11 of 11 items passed, 322 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       5 of 5 items passed, 197 s
    SIGNOFF PASS gfe_1g25_eco2: 31 passed; not applicable: antenna, levels, record

The frozen group kept the ports, pins, pin order, outline, base layers
(every cell, fill included, in its place), the clock tree but for
``spare_69_sdf_0``, and V7, M8, V8 and M9 with 0 changes each. The goals
counted 0 cells added, removed, moved or resized and 47 nets rerouted.

=================================  ===========================  ===========================
figure                             1.4 (r39)                    1.5
=================================  ===========================  ===========================
setup, func, SS                    +18.8 ps                     +20.3 ps, ``shim_request[0]``
                                                                to ``u_encode.offset[0]``
setup, func, TT and FF             +99.6 ps, +139.6 ps          +100.0 ps, +140.0 ps
hold, func, SS and FF              +36.7 ps, +8.8 ps            +36.7 ps, +8.8 ps
hold, shift, SS and FF             +21.8 ps, +8.8 ps            +22.8 ps, +8.8 ps
setup, shift, SS                   +636.2 ps                    +636.2 ps
worst slew, capacitance            -                            203.2 ps of 320, 11.7 fF
                                                                of 23.0
power at the workload (TT)         180.67 mW, leakage 3.10      180.64 mW, leakage 3.10
static drop                        VDD 2.17%, VSS 0.92%         VDD 2.17%, VSS 0.92%
wire length                        731,969 um                   732,860 um
throughput, coverage, mutants      25.83; 99.6/97.3%; 30/30,    the same
                                   16/20
=================================  ===========================  ===========================

Sign-off's worst hold at FF of every input port group (from
``timing/<mode>/FF/sta.tsv``) is that of 1.4 to 0.1 ps: ``odu_data`` 10.2 ps
in shift (``odu_data[242]``), ``scan_in`` 16.9 ps, ``shim_request`` 17.2 ps,
``reg_wdata`` 13.8 ps and ``reg_addr`` 14.2 ps in both modes. Every output
holds at least 43.4 ps (``reg_rdata[15]``).

The cost table against sign-off's extraction
--------------------------------------------

``make eco2_paths`` times the worst setup path through each gate put into
an existing path on sign-off's netlist and SS extraction of the grade (run
r40's layout) and of the ECO, in a session of our own with 5% OCV; it is
not a figure of sign-off itself:

============================  =========  ========  =========  =========  ========
path                          distance   table     1.4        1.5        change
============================  =========  ========  =========  =========  ========
through ``upcoming_valid``    0.0 um     23.6 ps   124.9 ps   104.8 ps   20.1 ps
into ``access_rdata[7]``      7.9 um     34.6 ps   253.4 ps   216.6 ps   36.8 ps
============================  =========  ========  =========  =========  ========

The measured changes lie within 3.5 ps of the table, as on the router's
extraction (run r41).

Own checks
----------

- Clock tree (``make signoff SIGNOFF_STEPS=eco2_clock_tree``, on this run's
  extraction): 0 failures. clk_core at SS: 13,311 flops (one more than 1.4),
  23 macros and 142 clock gates, 228.2 to 342.0 ps, port registers 324.5 to
  334.4 ps, skew 29.1 ps; every offset within 7.0 ps of its listed value.
- Cell share: hold buffers 1.99% (2,850), SLVT 4.76% (3,847 cells).
- Spares, ECO form: the log names 23 spares, and none of the other 2,067 is
  connected. Every logic cell is within 38.6 um of a cluster that is still
  complete, and every tight cell within 112.2 um of one with SLVT gates,
  since cluster 69 beside the encoder is no longer complete (figures, not
  limits, after an ECO).
- Floorplan and scan check, ECO form: 1,469 passed, 0 failed. Without the
  ECO's log the same layout fails with ``chain 6 holds the spare flop
  spare_69_sdf_0`` and ``the spare flop spare_69_sdf_0 takes scan_en``.
- Scan shift of the ECO netlist against the ECO's log: 3,394 shifts, 20,284
  bits checked, 0 wrong.
- Reset check on the patched RTL: 15,953 samples, 0 unknown.
- Views (``make signoff_eco2_views``): 52 figures of the models within 2 ps
  of the flat netlist, both bad inputs failed; the LEF is equal to
  ``views/gfe.lef``, and the models rebuilt equal to ``views/gfe_1g25_eco2``.

Not run here: the release run of all four levels in one clone, and the
sign-off of 1.1, 1.2 and 1.4 with the flow of this commit (their DEFs
rebuilt byte for byte: 85f9bb0d, 08231ca3 and 33a55248).
