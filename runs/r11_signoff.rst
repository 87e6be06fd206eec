r11: full sign-off on the frozen RTL
====================================

``signoff run signoff/gfe.toml`` ran in both modes at every corner on the
layout built from RTL e53a761 with the grid of 45c045f. It took 25 minutes on
eight cores. The bench files changed twice while it ran (57c92ad to
9a5e1e2, new sections of the chec run only): the bench group read the first
version and the mutant group the last. Run r12 repeats the whole sign-off at
one commit.

Verdict::

    SIGNOFF OPEN gfe (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

The only open item was the record of figures, which needs a run with
``--record`` (r12).

Excerpts
--------

::

    setup/func/SS      0.04879 ns, u_encode.frame_read[1]$_DFF_P_/QN to u_encode.shim_block[251]$_DFF_P_/D
    hold/func/SS       0.025503 ns, u_extract.u_align.assembly[254]$_DFFE_PP_/QN to u_extract.u_output.back_data[42]$_DFF_P_/SI
    hold/func/FF       0.007377 ns, shim_request[0] to u_encode.frame_count[0]$_DFF_P_/D
    setup/shift/SS     0.71359 ns, u_regs.access_addr[7]$_DFF_P_/QN to u_regs.u_core.addr[7]$_DFF_P_/D
    hold/shift/FF      0.004775 ns, scan_in[0] to u_delineate.g_exit[11].sync_state[1]$_DFF_P_/SI
    port_skew/func/SS/clk_core  0.017503 ns (at most 0.044445); 0 of 301 port registers over
    port_skew/func/SS/clk_otn   0.0095022 ns (at most 0.05); 0 of 258 port registers over
    slew/func/TT       54.81 ps (at most 60)
    drop/VDD           2.4783 % (at most 3), 17.3 mV at u_input_fifo.g_bank[2].u_regfile.u_macro
    drop/VSS           0.966 % (at most 3), 6.76 mV at u_input_fifo.g_bank[1].u_regfile.u_macro
    mutants all        100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    mutants control    80 % (at least 70), 16 of 20 caught
    coverage lines     99.594 % (at least 90), 1226 of 1231
    coverage branches  97.283 % (at least 90), 358 of 368
    figures: bench_client_bytes_per_cycle=28.64 synth_cells=68065 core_area_um2=44402
             cell_area_um2=12394 power_mw=169.99 setup_slack_ns=0.04879 hold_slack_ns=0.004775

Against r08
-----------

=====================  ==========================  ===================
figure                 r08                         r11
=====================  ==========================  ===================
verdict                FAIL, 24 passed             OPEN, 28 passed
setup, SS              met                         +48.8 ps
hold, FF               -0.8 ps (buffer macro pin)  +4.8 ps (shift)
static drop, VDD       6.24%                       2.48%
mutants                70%, one bench run          100%, twelve runs
power, workload        132 mW                      170 mW
=====================  ==========================  ===================

Power rose with the extraction fix and the hold buffers, and most of it is
in the macros (127 mW), whose Liberty power sign-off adds to the stated
figures.

What the run left out
---------------------

- drc ran the deck on 100 of the die's 496 windows, and does not judge the
  166,312 markers in the 15 rules that stock blocks break too.
- The rtl check is not a full proof: 391 of 43,166 compare points rest on
  20,000 random cycles. Equivalence compares only with ``scan_en`` at 0.
- The crossings check is structural. Gray coding and the stability of the
  qualified buses are left to the bench and the RTL assertions.
- The SRAM and register-file timing views are typical only, so paths that
  touch a macro are estimates.
- Four control mutants survive, and we found no legal input that reaches
  any of them. These are reasons, not proofs:

  - 93, ``read_open`` without the acknowledge term: reads then open while
    the write side still holds its pointer at zero, so nothing is read early.
  - 100, the FIFO read enable held high: the extra reads return words that
    no output uses, since data is taken only in the cycle after a pop.
  - 103, a register request accepted while one is in flight: it reloads the
    address and data that the host must hold until ``reg_ack``.
  - 91, the packed-count test on a type header that starts in the last three
    bytes of a word: it differs only when the next word holds one or three
    payload bytes, which a frame with a type header (PLI 8 or more) cannot
    leave. A trial chec run with PLI 4 frames whose type header crossed a
    word boundary, followed only by idles (one and three payload bytes in
    the next word), left it alive, since frames under PLI 8 are counted as
    unknown whatever their type header holds. That trial was not kept.
