r46: first sign-off of the square derivative
============================================

``make signoff_sq_command`` ran ``signoff run signoff/gfe_sq.toml`` on the
final layout of commit 2756b15 in the work tree, eight threads, with nothing
else running but the derivative's own checks (35 min 19 s). The layout had
been judged before routing: no overflow left after global routing and
+33.9 ps of setup behind the tree at the placement estimate.

29 groups passed. Two failed::

    FAIL  faults       6 of 7 items passed, 170 s
            fail eco2_fault_late: no item of bench went from pass to fail
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gfe_sq: run once with --record, and commit it

``record`` fails by design on a level's first run. The fault is the hold
taken through one more flop, so that it acts a cycle late. At the ports the
interface note leaves a start open until a cycle after ``reg_ack`` rises, so
only the encoder's assertion ``hold_starts_nothing`` can see it, and only when
the hold rises in a cycle in which a start is decided. At 800 ps the requests
run of 1.5 met such a cycle. At 888.9 ps its hold writes land elsewhere in the
traffic, and the bench of 1.5 passed with the fault in. The fix is a better
test: the derivative's bench adds a check in which the bench itself sets and
clears the hold many times under back-to-back traffic (run r47). The RTL and
the layout do not change.

Figures (sign-off's extraction, 5% OCV):

=================================  ==========================================
figure                             ``gfe_sq``
=================================  ==========================================
setup, SS, func and shift          +47.1 ps, +615.8 ps
setup, FF, func and shift          +201.1 ps, +749.4 ps
hold, SS, func and shift           +36.7 ps, +23.7 ps
hold, FF, func and shift           +12.2 ps, +9.8 ps
static drop                        VDD 2.03% (register file 2, x 25.2 um,
                                   y 96.6 um), VSS 0.86% (register file 5)
power at the workload, TT          170.4 mW
die, goals                         46,109 um2, 215.62 x 213.84 um
cells                              66,991 (buffers and ties aside)
electrical                         no pin over its slew or capacitance
DRC, LVS, routing                  clean, 0 opens, 0 shorts
coverage                           99.6% lines, 97.3% branches
mutants                            30 of 30, 16 of 20 (the four known
                                   control survivors 91, 93, 100, 103)
throughput                         28.64 bytes a cycle
views                              LEF and four models equal to
                                   ``views/gfe_sq/``
=================================  ==========================================

Sign-off's worst hold at FF of each port group, from ``timing/<mode>/FF/
sta.tsv``:

==================  =========  =========
port group          func       shift
==================  =========  =========
``odu_data``        49.8 ps    9.8 ps (``odu_data[118]``)
``odu_frame``       60.1 ps    20.1 ps
``odu_valid``       64.4 ps    24.4 ps
``scan_in``         -          13.9 ps (``scan_in[5]``)
``scan_en``         -          69.5 ps
``shim_request``    16.3 ps    16.3 ps
``reg_addr``        18.4 ps    18.4 ps
``reg_wdata``       18.4 ps    18.4 ps
``reg_write``       19.2 ps    19.2 ps
``reg_req``         19.6 ps    19.6 ps
outputs             42.2 ps    42.2 ps (``shim_block[24]``)
==================  =========  =========

So every port path holds at least 9.8 ps at FF in both modes, against the
3.8 ps target, with the ECO stage's repair under 10 ps (review row D2).

The project's own checks on the same layout all passed: the clock tree on
sign-off's extraction (every ``clk_core`` sink 203.3 to 344.2 ps at SS, port
registers 318.0 to 323.9 ps, skew 35.5 ps; 23 offsets within 9.6 ps of the
tree), the cell share (hold buffers 2.48%, SLVT 0.41%, all of it spares),
the spares (2.69%, farthest cell 26.3 um, farthest tight cell 11.6 um, all
tied), the floorplan and scan check on the final DEF (1,742 passed), the
scan shift through all ten chains, the reset check, and the view check
(52 figures within 2 ps of the flat netlist, both bad inputs failed).
