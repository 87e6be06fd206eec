Run r56: sign-off of release 1.8
================================

One ``make signoff SIGNOFF_FLAGS=--record`` ran in the work tree at commit
58ea3e5, on the layout of run r55 (DEF 0866212a) with the views rebuilt from
it, at eight threads, in about 40 minutes. Excerpt of the sign-off command::

  PASS  bench        17 of 17 items passed, 109 s
  PASS  equiv        6 of 6 items passed, 189 s
  PASS  lvs          7 of 7 items passed, 356 s
  PASS  slack        42 of 42 items passed, 784 s
  PASS  gatesim      24 of 24 items passed, 1067 s
  PASS  ir           2 of 2 items passed, 1298 s
  PASS  drc          3 of 3 items passed, 1438 s
  PASS  mutants      2 of 2 items passed, 1569 s
  PASS  faults       16 of 16 items passed, 288 s
  figures: bench_client_bytes_per_cycle=28.64 bench_paced_client_bytes_per_cycle=22.27 synth_cells=72852
    die_area_um2=46109 core_area_um2=44272 cell_area_um2=12919 wire_length_um=9.1538e+05 power_mw=172.6
    period_ns=0.8889 setup_slack_ns=0.024112 hold_slack_ns=0.010587
  SIGNOFF PASS gfe_sq: 30 passed; not applicable: frozen, antenna, levels, record

and of the steps::

  PASS  sq_command  SIGNOFF PASS gfe_sq: 30 passed; not applicable: frozen, antenna, levels, record
  PASS  sq_clock_tree  clock tree: 0 failures
  PASS  sq_cell_share  cell share: 0 failures
  PASS  sq_spares  spares: reach of sdf 26.9 um, from logic cell clk_otn_root_delay6446 to spare_0_sdf_0 (204 of 204 unused)
  PASS  sq_check  floorplan and scan checks: 1742 passed, 0 failed
  PASS  sq_scan  scan: 3440 shifts, 20562 bits checked, 0 wrong
  PASS  sq_reset  xcheck: 15953 samples, 0 unknown, 76 reads acknowledged, 2117 valid lanes

==========================  ============================  ============================
figure                      1.7 (r52, DEF 2ede32b3)       1.8 (r56, DEF 0866212a)
==========================  ============================  ============================
setup at SS, func           +13.8 ps                      +24.1 ps (delineation loop,
                                                          ``successor_4[271]`` to
                                                          ``g_exit[0]``)
setup at SS, shift          +645.8 ps                     +692.3 ps
hold at FF, shift           +9.7 ps (``odu_data[202]``)   +10.6 ps (``odu_data[159]``)
hold at FF, func            +12.2 ps                      +12.1 ps
slew                        256.4 ps                      247.4 ps (limit 320)
static drop                 VDD 2.01%, VSS 0.86%          VDD 1.99% (register file 2),
                                                          VSS 0.86% (register file 5)
power at the workload (TT)  171.3 mW                      172.6 mW
coverage                    99.6% lines, 99.2% branches   99.6% lines, 99.0% branches
mutants                     29 of 30, 17 of 20            29 of 30, 16 of 20
faults                      15 of 15                      16 of 16
throughput                  22.27 paced, 28.64            22.27 paced, 28.64
==========================  ============================  ============================

The project's own checks
------------------------

The clock trees on the netlist and parasitics that sign-off extracted, in ps:

========  ======  ==============  ==============  =====  =====
clock     corner  port registers  every sink      mean   skew
========  ======  ==============  ==============  =====  =====
clk_core  SS      317.6 to 323.2  200.4 to 329.5  317.0  24.2
clk_core  FF      193.9 to 198.9  127.8 to 208.2  195.8  21.2
clk_otn   SS      313.0 to 317.0  264.4 to 317.0  315.1  4.0
clk_otn   FF      190.6 to 195.0  151.6 to 195.0  193.0  4.4
========  ======  ==============  ==============  =====  =====

The latest ``clk_core`` sinks are the output registers of extraction
(``u_extract.u_output.ex_data``) at 329.5 ps, 20.5 ps inside the 350 ps
limit, against 347.9 ps for the write queue's third group in 1.7. The tree
has 13,499 flops against 14,447, and the mean fell from 327.7 to 317.0 ps.
The 23 listed offsets are within 11.7 ps of the tree (limit 15), the widest
being register file 5's read clock (listed -25 ps, -13.3 ps measured).

Cell share: hold buffers 1.97% of cell area (3,081), SLVT 0.48% of cells
(420, all spares). Spares: 102 clusters, 42 with SLVT gates, 3,174 cells,
378.7 um2 and 2.93% of the standard-cell area (bounds 1% to 3%); the farthest
logic cell is 26.8 um from a complete cluster and the farthest tight cell
11.8 um from an SLVT cluster. The new FCS tree added extraction cells to the
tight classes (extraction 336 of 1,225), so the plan took ten more clusters.

Survivors
---------

Survivor 21 of the all draw and control survivors 93, 99 and 102 are those of
run r53 under new numbers (1.7's 98 and 101 are 99 and 102). Control survivor
109 is new: it holds the aligner's hold flag at 1 outside reset and abort, so
no hold is pushed. A hold only writes early what the complete word writes
again, so nothing changes at the ports, and the mutant runs leave assertions
out. Planted by hand, it fails every bench run on ``read_to_write_bounded`` at
cycle 17 (run r55). The control draw's bar is 70%.

Not checked here: the release bars, which a release run in a fresh clone
judges.
