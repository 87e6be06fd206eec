r39: layout 7 of the grade, the second base's release layout
==============================================================

Layout 7 is layout 6 (run r38) with the register files' read clocks aimed
3 ps after their listed offsets (commit 4c6e7ab). ``make g25_gds`` reran the
grade from the offset stage only, since the overlay's offset file is read
by that stage alone. It is the layout of the release candidate, commit
4c6e7ab.

The router's own figures after the ECO stage::

    vt recovery: SLVT cells 11701 before, 3647 after; setup 15.4 ps before, 14.9 ps after
    eco: setup 14.9 ps, hold 8.6 ps, 0 slew violations before
    [INFO RSZ-0032] Inserted 769 hold buffers.
    5_3_eco fast hold: wns 10.70 tns 0.00 ps
    5_3_eco shift_fast hold: wns 10.70 tns 0.00 ps

In 1.3 the stage would have written "nothing to repair" here, with hold at
8.6 ps on the router's extraction. Under the grade's 10 ps floor it repaired
hold to 10 ps, with 769 buffers.

Sign-off
--------

``signoff run signoff/gfe_1g25.toml -j 8 --record`` (``make
signoff_g25_command SIGNOFF_FLAGS=--record``): SIGNOFF PASS, 29 passed, not
applicable frozen, antenna, levels, faults and record; 29 min 3 s, and the
largest process 13.5 GB. The record of every figure was renewed in
``runs/signoff.csv``::

    figures: bench_client_bytes_per_cycle=25.83 synth_cells=69801 die_area_um2=46351 core_area_um2=44402 cell_area_um2=11943 wire_length_um=7.3197e+05 power_mw=180.67 period_ns=0.8 setup_slack_ns=0.018832 hold_slack_ns=0.008758 timed_endpoints=72452 exceptions=25 excepted_endpoints=326 max_delays_ns=5.8
    SIGNOFF PASS gfe_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record

=================================  ===========================  ===========================
figure                             1.3, layout 5 (r35, r36)     1.4, layout 7
=================================  ===========================  ===========================
setup, func, SS                    +18.7 ps                     +18.8 ps, ``shim_request[0]``
                                                                to ``u_encode.offset[0]``
setup, func, TT and FF             +100.4 ps, +140.5 ps         +99.6 ps, +139.6 ps
hold, func, SS and FF              +31.3 ps, +9.3 ps            +36.7 ps, +8.8 ps (a read of
                                                                the frame buffer into the
                                                                skid queue)
hold, shift, SS and FF             +12.1 ps, +1.3 ps            +21.8 ps, +8.8 ps (the same
                                                                path)
setup, shift, SS                   +658.8 ps                    +636.2 ps
power at the workload (TT)         180.04 mW, leakage 3.09      180.67 mW: internal 121.44,
                                                                switching 19.03, leakage
                                                                3.10, macros 135.01, clock
                                                                8.93
static drop                        VDD 2.17%, VSS 1.17%         VDD 2.17% (15.2 mV, input
                                                                register file 2), VSS 0.92%
                                                                (6.47 mV, north edge, x 99.1)
clock skew, port skew, slew        22.4, 7.0, 29.1 ps           29.3, 15.7, 24.4 ps
cell area, placed cells            11,607 um2, 77,567           11,943 um2, 80,812
utilization                        53.3%                        54.1%
wire length                        730,408 um                   731,969 um
router violations, DRC             0, 0                         0, 0
throughput, coverage, mutants      25.83; 99.6/97.3%; 30 of     the same
                                   30, 16 of 20
=================================  ===========================  ===========================

Hold at the ports
-----------------

Sign-off's worst hold at FF of every port group, from the endpoints' worst
paths in its timing tables (``timing/<mode>/FF/sta.tsv``), in ps. A port
path whose endpoint has a worse path from a register is bounded by that
endpoint's slack, and no endpoint is under 8.8 ps.

================  ==============================  ==============================
port group        func, FF                        shift, FF
================  ==============================  ==============================
``odu_data``      50.2 (``odu_data[242]``)        10.2 (``odu_data[242]``)
``odu_valid``     52.3                            12.3
``odu_frame``     58.9                            18.9
``reg_wdata``     13.8 (``reg_wdata[13]``)        13.8
``reg_addr``      14.2 (``reg_addr[2]``)          14.2
``reg_req``       17.3                            17.3
``reg_write``     22.0                            22.0
``shim_request``  17.1 (``shim_request[2]``)      17.1
``scan_in``       -                               16.8 (``scan_in[0]``)
``scan_en``       -                               47.3
``reg_rdata``     43.4                            43.4
``reg_ack``       47.6                            47.6
``shim_block``    45.6                            45.6
``shim_valid``    61.8                            61.8
``scan_out``      -                               61.3
================  ==============================  ==============================

Every port path is at least 10.2 ps at FF in both modes, against 3.8 ps in
1.1; ``scan_in`` is at 16.8 ps (1.3 ps in 1.3).

Own checks
----------

- Clock tree (``make signoff_g25_clock_tree``, on this run's extraction):
  0 failures. clk_core at SS: 13,310 flops, 23 macros and 142 clock gates,
  228.2 to 342.0 ps, port registers 324.3 to 334.0 ps, mean 326.2 ps, skew
  29.4 ps; at FF 140.2 to 213.9 ps. clk_otn at SS: 232.1 to 310.7 ps, port
  registers 305.1 to 310.7 ps, skew 6.0 ps. Every offset within 7.0 ps of its
  listed figure (register file 4's read clock, -27.0 ps for -20).
- Cell share: 80,812 standard cells, 11,943.1 um2; hold buffers 2,850,
  238.2 um2, 1.99% of cell area (bar 4%); SLVT 3,847 cells, 4.76% (bar 35%),
  of which 200 are spares.
- Spares (``make signoff_g25_spares``): 70 clusters, 20 with SLVT gates,
  2,090 cells, 248.44 um2, 2.08%; all 2,090 tied and unloaded; farthest
  logic cell 26.1 um and farthest tight cell 11.4 um; 6 tight cells judged
  by the remapped driver of their net and 4 at their planned place.
- Scan shift (``make signoff_g25_scan``): 13,665 scan flops on 10 chains,
  140 spare flops on no chain, 20,265 bits checked, 0 wrong.
- Four-state reset (``make signoff_g25_reset``): 15,953 samples, 0 unknown.
- Views (``make signoff_g25_views``): 52 figures of the models within 2 ps
  of the flat netlist, both bad inputs failed, and the abstract equal to
  ``views/gfe.lef``; the spare list in ``build/gfe_1g25/handoff/spares.csv``.

The cost of the port hold is the 769 hold buffers of the ECO stage (2,850
in all, 1.99% of cell area, against 1,818 and 1.38% in 1.3) and 22.6 ps of
shift setup. The SLVT share rose from 3.54% to 4.76%: with setup at 15.4 ps on the
router's extraction the Vt recovery stopped at its floor of 14.9 ps with
more cells left in SLVT than in 1.3. Leakage is 3.10 mW against 3.09 mW.
