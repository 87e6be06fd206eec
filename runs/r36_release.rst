r36: release runs of 1.3 from a fresh clone of f2e31b5
======================================================

Release 1.3 is commit f2e31b5. Its release runs were made in fresh clones of
that commit, each with ``build/`` linked to an empty folder, with
``SIGNOFF_FLAGS=--release`` so that every sign-off run of ``make signoff``
took the release bars. To fit the session, the run was split by
``SIGNOFF_STEPS`` into two clones run side by side: clone A ran the steps of
1.1 and 1.2, clone B the steps of the 1.25 GHz grade. Clone A was stopped when
it reached the grade's first step, which clone B had already run.

Running two sign-off commands at once took the machine's memory: the kernel
killed the sign-off command of ``gfe_eco1`` in clone A (its log ends in
``Killed`` after the lock and antenna lines), so that step failed and was run
again on its own in clone A after clone B's sign-off had ended
(``make signoff_eco1_command SIGNOFF_FLAGS=--release``). Nothing else of
either clone was run again.

Steps
-----

Clone A (1.1 and 1.2)::

    PASS  layout  gds: wrote build/gfe/6_final.gds with top cell gfe and 128 cells below it
    PASS  views  views: 52 figures of the models within 2 ps of the flat netlist, and both bad inputs failed
    PASS  command  SIGNOFF PASS gfe: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  clock_tree  clock tree: 0 failures
    PASS  cell_share  cell share: 0 failures
    PASS  scan  scan: 3392 shifts, 20266 bits checked, 0 wrong
    PASS  reset  xcheck: 15953 samples, 0 unknown, 76 reads acknowledged, 2117 valid lanes
    PASS  eco1_layout  gds: wrote build/gfe_eco1/7_eco.gds with top cell gfe and 128 cells below it
    PASS  eco1_views  views: 52 figures of the models within 2 ps of the flat netlist, and both bad inputs failed
    FAIL  eco1_command  make[1]: *** [eco/eco1.mk:97: signoff_eco1_command] Error 1
    PASS  eco1_clock_tree  clock tree: 0 failures
    PASS  eco1_cell_share  cell share: 0 failures
    PASS  eco1_scan  scan: 3394 shifts, 20285 bits checked, 0 wrong
    PASS  eco1_reset  xcheck: 15953 samples, 0 unknown, 76 reads acknowledged, 2117 valid lanes

The ECO's sign-off, run again alone in clone A (1,813 s)::

    SIGNOFF PASS gfe_eco1: 31 passed; not applicable: lock, antenna, levels

Its faults group now runs (the two faults of the 1.2 function, both caught),
so it counts 31 groups where release 1.2 counted 30; its figures are those of
run r28 (setup +38.1 ps, hold +3.8 ps, 169.12 mW, 28.64 bytes a cycle).

Clone B (the grade, 2,707 s)::

    PASS  g25_layout  gds: wrote build/gfe_1g25/6_final.gds with top cell gfe and 202 cells below it
    PASS  g25_views  views: 52 figures of the models within 2 ps of the flat netlist, and both bad inputs failed
    PASS  g25_command  SIGNOFF PASS gfe_1g25: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  g25_clock_tree  clock tree: 0 failures
    PASS  g25_cell_share  cell share: 0 failures
    PASS  g25_scan  scan: 3392 shifts, 20265 bits checked, 0 wrong
    PASS  g25_reset  xcheck: 15953 samples, 0 unknown, 76 reads acknowledged, 2117 valid lanes

The clones rebuilt every layout byte for byte: the 1.1 final DEF 85f9bb0d and
the ECO DEF 08231ca3 as released, and the grade's final DEF 1ba8b5ce as in the
work tree (run r35). ``lock`` is not applicable in a clone, which has no
locked files beside it; in the work tree ``signoff lock`` passes.

The grade's figures
-------------------

From clone B's ``signoff run signoff/gfe_1g25.toml --release`` (its record
check passed 16 of 16 against the rows of runs r34 and r35) and its own checks:

=================================  ==========================================
figure                             r36
=================================  ==========================================
setup, func, SS                    +18.7 ps, ``shim_request[2]`` to
                                   ``u_encode.frame_count[1]``
hold, func, FF                     +9.3 ps
hold, shift, SS and FF             +12.1 ps, +1.3 ps (``scan_in[9]``)
setup, shift, SS                   +658.8 ps
power at the workload (TT)         180.04 mW, leakage 3.09 mW
static drop                        VDD 2.17% (15.2 mV at input register
                                   file 2), VSS 1.17% (8.21 mV beside the
                                   ``clk_core`` root buffers)
clocks at SS                       clk_core 225.0 to 337.1 ps, port
                                   registers 320.2 to 332.9 ps, skew
                                   22.4 ps; clk_otn 235.5 to 309.3 ps, skew
                                   6.9 ps; offsets within 10.6 ps
SLVT share, hold buffers           3.54%, 1.38%
coverage, mutants                  99.6% and 97.3%; 30 of 30, 16 of 20
DRC, LVS, router violations        none
=================================  ==========================================

The VSS drop of layout 5, 1.17%, is over the grade's 1.11%; it was 1.22% on
layout 4 (run r34).
