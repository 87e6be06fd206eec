r27: ECO 1, the latched loss of SYNC on the 1.1 database
========================================================

Run r27 is the first build of the ECO stage (``make eco1 eco1_gds`` at commit
3d13619) on the 1.1 final database of run r26, which is byte for byte that of
release 1.1 (final DEF md5 85f9bb0d), followed by sign-off's layout groups of
``gfe_eco1`` with ``--only`` and the project's own layout checks. The
testbench patch was not in place yet, so the function groups were not run
here.

The edit
--------

The stage added thirteen cells in ``u_regs.u_core`` and took them from the
fill. From its log::

    eco: u_regs.u_core.sync_lost SDFHx1_ASAP7_75t_L at (96.444, 43.200)
    eco: reset taken from net3772
    eco: clock from leaf clknet_leaf_262_clk_core, driver 1.9 um away
    eco: scan from u_regs.u_core.u_idle_frames.count\[22\]$_DFF_P_ through the new flop to u_regs.u_core.u_chec_corrected.count\[28\]$_DFF_P_, 0.5 um longer
    scan: chain 3 has 1665 flops, inverted end to end
    eco: 0 router violations
    eco: 0 wiring faults
    eco: 0 antenna violations
    eco: cells added 13, removed 0, moved 0, resized 0 (fill apart)
    eco: fill removed 53, added 5
    eco: nets rerouted 38, of which 13 new and 24 touched by the edit

The antenna line counts nothing: no layer of the kit has an antenna rule, so
the check had nothing to judge (run r32), and the stage no longer runs it.

The gates sit within 30 um of the registers that they join: the address
decode and the clear beside the captured address (x 96 to 99 um, y 7 to
44 um), the step test beside the loss counter's step flops (107.4, 59.4), and
the flop, its next-state gates and the read term beside ``access_rdata[2]``'s
inputs (96 to 99, 34 to 44). Detailed routing took 1.7 s. The one rerouted
net that the edit did not touch is a neighbour that the router moved to make
way. The first build failed in sign-off's netlist reader because each gate
had the name of the net that it drives. The gates now carry ``_gate`` after
it.

Timing
------

On the router's extraction, before and after the edit:

==================================  ==========  ==========
figure                              before      after
==================================  ==========  ==========
setup, func, SS                     31.37 ps    31.36 ps
hold, func, FF                      9.62 ps     9.62 ps
hold, shift, SS                     16.02 ps    16.03 ps
hold, shift, FF                     4.08 ps     4.08 ps
setup through the new cells, SS     -           214.56 ps
hold through the new cells          -           17.63 ps
==================================  ==========  ==========

The worst new setup path runs from ``addr[0]`` through the decode and the read
term into ``access_rdata[2]``, and the worst new hold path is the scan hop
from the new flop into ``u_chec_corrected.count[28]``. No repair was needed,
so no cell but the thirteen was added or resized.

Checks on the ECO layout
------------------------

``signoff run signoff/gfe_eco1.toml --only frozen,goals,equiv,structure,rtl``::

    PASS  structure    7 of 7 items passed, 46 s
    FAIL  frozen       6 of 7 items passed, 219 s
            fail listed: 1 frozen.except names that match no change: FILLER_*
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 293 s
    PASS  rtl          7 of 7 items passed, 586 s

The frozen table had listed the fill under ``except``. Sign-off counts no fill
cell in placement or in its figures (``cells_added`` 13, ``cells_removed`` 0,
with 53 fill cells removed and 5 added), and fails an ``except`` name that
matches no change, so the fill entry was taken out. The fill counts stand in
the stage's log. The goals read ``cells_moved`` 0, ``cells_removed`` 0,
``cells_added`` 13 of at most 60 and ``nets_rerouted`` 38 of at most 300.

The project's own checks on the ECO layout:

- Scan shift (``make signoff_eco1_scan``), reading the ECO's chain log::

      3  clk_core    1665  yes      \u_regs.u_core.addr[10]$_DFF_P_ .. \u_frame_buffer.g_queue[0].data[192]$_DFF_P_
      scan: 3394 shifts, 20285 bits checked, 0 wrong
      scan: PASS

  The same netlist against the 1.1 stitch log fails as it should::

      scan: chain 3 has 1665 flops, the stitching log says 1664

- Four-state reset check on the patched RTL: 15,953 samples, 0 unknown, PASS.
- Cell share: 1,607 hold buffers, 141.6 um2, 1.23% of 11,540.4 um2; no SLVT.
- Hand-off views from the ECO database: the LEF is byte for byte that of 1.1;
  the four models differ from 1.1's only in the last digit of some figures
  (318.391 against 318.392 ps). The view check gave 52 figures within 2 ps and
  both bad inputs failed.

Not run here: the function groups (bench, coverage, mutants, gatesim), power
and IR, DRC, the timing groups and the clock-tree check on sign-off's
extraction. They are in the full sign-off of ``gfe_eco1``.
