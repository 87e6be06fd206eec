r35: layout 5 of the 1.25 GHz grade, the release candidate
===========================================================

Layout 5 is layout 4 (run r34) with the register files' read clocks aimed
3 ps before their listed offsets instead of 7 ps after them
(``sink_route_allowance`` in the grade's overlay, commit f91a400). ``make g25_finish
g25_gds`` rebuilt it from the floorplan; the 1.1 and 1.2 DEFs stayed byte for
byte the same (85f9bb0d, 08231ca3). It is the layout of the release
candidate, commit f2e31b5.

The router's own figures after the ECO stage::

    vt recovery: SLVT cells 13297 before, 2747 after; setup 13.0 ps before, 12.7 ps after
    eco: setup 12.7 ps, hold 2.6 ps, 0 slew violations before
    eco: nothing to repair

Sign-off, in part
-----------------

``signoff run signoff/gfe_1g25.toml -j 8 --record --only
slack,clocks,electrical,placement,routing,size,power`` (SIGNOFF PARTIAL, 7
passed; the record of these groups renewed in ``runs/signoff.csv``). The
other groups of this layout were not run here; the release run of make
signoff runs all of them.

=================================  ==========================================
figure                             r35
=================================  ==========================================
setup, func, SS                    +18.7 ps, ``shim_request[2]`` to
                                   ``u_encode.frame_count[1]``
setup, func, TT and FF             +100.4 ps, +140.5 ps
hold, func, SS and FF              +31.3 ps, +9.3 ps (a scan hop in the
                                   descriptor store)
hold, shift, SS and FF             +12.1 ps, +1.3 ps, both ``scan_in[9]``
                                   into ``u_regs.access_wdata[9]``
setup, shift, SS                   +658.8 ps
power at the workload (TT)         180.04 mW: internal 120.91, switching
                                   18.94, leakage 3.09, macros 135.01,
                                   clock 8.42
clock port skew, func, SS          7.0 ps (clk_core), 3.6 ps (clk_otn)
clock skew, clock slew             22.4 ps, 29.1 ps
cell area, placed cells            11,607 um2, 77,567
wire length                        730,408 um
router violations                  0
=================================  ==========================================

The smallest margin is the hold of ``scan_in[9]`` at FF in shift mode,
1.3 ps, a port path with a 0 ps minimum delay; it was 3.8 ps in 1.1 and
6.6 ps in layout 4.

Own checks
----------

- Clock tree (``make signoff_g25_clock_tree``, on this run's extraction):
  0 failures. clk_core at SS: 13,310 flops, 23 macros and 142 clock gates,
  225.0 to 337.1 ps, port registers 320.2 to 332.9 ps, mean 325.9 ps, skew
  22.4 ps; at FF 138.1 to 207.2 ps. clk_otn at SS: 235.5 to 309.3 ps, port
  registers 302.4 to 309.3 ps, skew 6.9 ps. Every offset within 10.6 ps of its
  listed figure (register file 0's read clock, -50.6 ps for -40).
- Cell share: 77,567 standard cells, 11,606.8 um2; hold buffers 1,818,
  160.5 um2, 1.38% (bar 4%); SLVT 2,747 cells, 3.54% (bar 35%).
- Scan shift: 10 chains, 1,664 flops on chains 0 to 6, 1,662 on chain 7, 287
  on chain 8 and 68 on chain 9; 20,265 bits checked, 0 wrong.
- Views: 52 figures within 2 ps of the flat netlist, both bad inputs failed,
  abstract equal to ``views/gfe.lef``; the models are committed in
  ``views/gfe_1g25/``.

Hold by class (``make g25_hold_classes``): failing hold endpoints at FF on the
placement estimate behind the offsets, before repair (worst in brackets, ps),
and the hold buffers after the repair stage and in the final layout:

==================  ============  ============  ===============  ===============
class               func FF < 0   shift FF < 0  buffers, repair  buffers, final
==================  ============  ============  ===============  ===============
buffer macros       24 (-0.1)     24 (-0.1)     205              205
descriptor macro    0             0             7                7
register file in    0             0             5                5
macro reads         0             0             0                0
register to reg.    0             0             84               374
scan hops           21 (-0.1)     21 (-0.1)     144              360
ports               27 (-0.3)     290 (-7.0)    844              867
total                                           1,289 (112.0     1,818 (160.4
                                                um2)             um2)
==================  ============  ============  ===============  ===============

The buffer macros' inputs, which the trial plan feared would lose their hold
window at 800 ps, take 205 buffers (4,032 in 1.0 with no offsets). The ports
take the most, as in 1.1 (922 of 1,607), most of them behind the ODU inputs in
shift mode. The buffers added after the repair stage (529, mostly between
registers and on scan hops) come from the hold repair on global routes,
which keeps 12 ps.

Not run on this layout in the work tree: sign-off's ir, drc, lvs, rebuilt and
function groups (the release run has them), and the four-state reset check,
which reads the RTL alone and passed in run r34.
