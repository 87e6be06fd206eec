Run r52: sign-off of release 1.7 with the clock window met
=========================================================

One sign-off of ``gfe_sq`` ran in the work tree with ``--record`` at commit
021da95, on the layout of run r49 with the macro clock pins of run r51 off
their register leaves (DEF 2ede32b3, GDS adf5eaa2) and the views rebuilt
from it. It took 37 minutes at eight threads. Excerpt::

  PASS  equiv        6 of 6 items passed, 326 s
  PASS  lvs          7 of 7 items passed, 481 s
  PASS  electrical   13 of 13 items passed, 1101 s
  PASS  slack        42 of 42 items passed, 1105 s
  PASS  gatesim      24 of 24 items passed, 1448 s
  PASS  drc          3 of 3 items passed, 1754 s
  PASS  ir           2 of 2 items passed, 1823 s
  PASS  mutants      2 of 2 items passed, 1938 s
  PASS  clocks       22 of 22 items passed, 2218 s
  PASS  faults       15 of 15 items passed, 302 s
  figures: bench_client_bytes_per_cycle=28.64 bench_paced_client_bytes_per_cycle=22.27 synth_cells=72975
    die_area_um2=46109 core_area_um2=44272 cell_area_um2=13103 power_mw=171.3 setup_slack_ns=0.013838
    hold_slack_ns=0.009674
  SIGNOFF PASS gfe_sq: 30 passed; not applicable: frozen, antenna, levels, record

=================================  ==========================================
figure (DEF 2ede32b3)              value
=================================  ==========================================
setup at SS                        +13.8 ps (func, ``shim_request[0]`` to
                                   ``u_encode.offset[1]``), +645.8 ps (shift)
hold                               +9.7 ps at FF (shift, ``odu_data[202]``),
                                   +12.2 ps at FF in func
slew                               worst 256.4 ps at SS (limit 320)
static drop                        VDD 2.01% (register file 3), VSS 0.86%
                                   (register file 5)
power at the workload (TT)         171.3 mW
coverage                           99.6% lines, 99.2% branches
mutants                            29 of 30 (survivor 21), 16 of 20 (survivors
                                   91, 93, 98, 101)
faults                             15 of 15
throughput                         22.27 bytes a cycle paced, none lost;
                                   28.64 with ``odu_valid`` always high
=================================  ==========================================

Against run r50 (DEF 2c0ccbc4) setup fell by 0.5 ps and every other figure
is unchanged to the digits shown.

The project's own checks
------------------------

All passed on this layout. The clock trees on the netlist and parasitics that
sign-off extracted (``make signoff_sq_clock_tree``), in ps:

========  ======  ==============  ==============  =====  =====
clock     corner  port registers  every sink      mean   skew
========  ======  ==============  ==============  =====  =====
clk_core  SS      325.7 to 335.6  216.4 to 347.9  327.7  48.1
clk_core  FF      201.1 to 211.1  138.7 to 220.0  202.6  28.2
clk_otn   SS      296.0 to 302.7  246.0 to 303.4  298.9  7.5
clk_otn   FF      180.7 to 188.5  143.4 to 189.5  184.1  8.8
========  ======  ==============  ==============  =====  =====

The latest ``clk_core`` sinks are flops of the write queue's third group
(``u_frame_buffer.g_queue[2]``, behind a clock gate) at 347.5 to 347.9 ps, 18
sinks over 345 ps; the read clocks of register files 0 to 3 arrive at 326.2
to 337.5 ps. The 23 listed offsets are within 9.7 ps of the tree (limit 15).
Cell share: hold buffers 2.08% of cell area (3,237), SLVT 0.37% of cells
(320, all spares). Spares: 2.55%, farthest logic cell 26.4 um from a
complete cluster, farthest tight cell 14.4 um from an SLVT cluster. The
floorplan and scan check passed 1,742 items, the scan shift 3,676 shifts
with 0 wrong bits, and the four-state reset check 15,953 samples with 0
unknown.

Survivors
---------

The control draw has four survivors, as in r50, whose record named three of
them. 98 and 101 sit on the lines of 1.1's survivors 100 and 103 (the FIFO
read enable held high, and a register request accepted while one is in
flight), and their reasons in run r11 still hold. The r11 reason for 91 (the
packed-count test of a type header that ends in the first three bytes of a
word) leaned on frames under PLI 8 being counted as unknown, which 1.7
changed: a CSF frame (PLI 4) whose type header ends on byte 0 or 2 of a word
that holds no other payload reaches it. Run r53 adds such frames to the
types run. Survivor 21 keeps the reason of run r50.
