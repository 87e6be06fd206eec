Run r50: first sign-offs of release 1.7
=======================================

Three sign-offs of ``gfe_sq`` ran in the work tree with ``--record``, one
after another, on the layouts of run r49 and its two ECO settings.

==========  ==========  ==============================================  ============================
commit      DEF         verdict                                         cause
==========  ==========  ==============================================  ============================
dbf7753     052de12e    FAIL, 28 passed (electrical, rebuilt)           two slews at 322.1 and
                                                                        320.5 ps; views not built
a141ca4     5c668dc9    stopped by hand once electrical had failed      ``_078941_/Y`` at 322.1 ps
a4e0119     2c0ccbc4    SIGNOFF PASS, 30 passed                         -
==========  ==========  ==============================================  ============================

The pin left over by the 5% slew margin is an INVx1 into a register file's
data pin (``_019717_``, 23.7 fF, 18.7 fF of it wire through the west strip),
which the router's extraction read at 301.9 ps; at 10% the ECO stage made it
an INVx2 (156.1 ps). Excerpt of the passing run::

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  faults       15 of 15 items passed
  figures: bench_client_bytes_per_cycle=28.64 bench_paced_client_bytes_per_cycle=22.27
    synth_cells=72975 die_area_um2=46109 power_mw=171.25 setup_slack_ns=0.014312
    hold_slack_ns=0.009689
  SIGNOFF PASS gfe_sq: 30 passed; not applicable: frozen, antenna, levels, record

=================================  ==========================================
figure (DEF 2c0ccbc4)              value
=================================  ==========================================
setup at SS                        +14.3 ps (func), +645.8 ps (shift)
hold                               +9.7 ps at FF (shift, ``odu_data[202]``),
                                   +12.2 ps at FF in func
static drop                        VDD 2.01%, VSS 0.86%
power at the workload (TT)         171.25 mW
coverage                           99.6% lines, 99.2% branches
mutants                            29 of 30, 16 of 20 (survivors 21, 91, 93,
                                   98)
faults                             15 of 15
=================================  ==========================================

The project's own checks on that layout: cell share (hold buffers 2.08%,
SLVT 0.37%), spares (2.55%, farthest cell 26.4 um, farthest tight cell 14.4
um), scan shift (3,676 shifts, 0 wrong bits) and the reset check passed.
Two failed:

- The clock tree on sign-off's extraction: seven ``clk_core`` sinks of the
  west strip at 350.3 to 353.5 ps, over the 350 ps limit (``hunt_node_4[15]``,
  ``successor_4[153]`` and ``[154]``, ``successor_5[154]``, and the read
  clocks of register files 0 to 2). The flip-flop mean was 327.7 ps, 17.7 ps
  later than the 310 ps that the root chain aims for on the placement
  estimate; port registers 325.7 to 335.6 ps, skew 53.7 ps.
- The floorplan check of the final layout: utilization 0.561 against 0.54
  plus or minus 0.02 (the tree and repair buffers add 1.3 points to
  global placement's 0.548). The derivative's target is now 0.55, which
  holds both; with it the layout rebuilt to the same DEF 2c0ccbc4 and GDS
  4936df7a, and the check passed (1,742 items).

Survivor 21 is new in 1.7: ``reg_req`` stuck at 1 in the term that sets
``port_ack``. The host holds ``reg_req`` from the request to the
acknowledge, and a reset that abandons an access clears ``port_ack`` and
holds the next accept back for seven cycles, so we found no legal input that
reaches it; this is a reason, not a proof.

The clock window
----------------

One stage fewer in the ``clk_core`` root chain would pull the tree about
25 ps earlier. With ``nominal_latency`` at 300 ps the chain kept its two
stages (the placement estimate read 314.7 ps, and the stamps of the
following stages did not change, so nothing else moved); at 290 ps it took
one stage (289.0 ps) and ``clk_otn`` six (282.3 ps). Setup on the global
routes then read -37.8 ps, on the delineation loop
(``successor_4[120]`` to ``g_exit[1].u_presync_position.low[2]``), and the
route stage stopped. The setting was taken back, and the layout rebuilt from
the tree to DEF 2c0ccbc4, so the clock-tree miss above stands as open.
