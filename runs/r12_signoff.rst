r12: full sign-off with the record of figures
=============================================

``signoff run signoff/gfe.toml --record`` ran at commit d31025d, on the same
layout as r11 (RTL e53a761, grid of 45c045f), with the pending list empty. It
took 24 minutes on eight cores.

Verdict::

    SIGNOFF PASS gfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check read the same figures as r11, the chec run included, since its
last sections did not move a mutant or a slack. The run wrote
``runs/signoff.csv``, which is committed as it came out::

    setup_slack_ns   0.04879    u_encode.frame_read[1] to u_encode.shim_block[251], func, SS
    hold_slack_ns    0.004775   scan_in[0] to u_delineate.g_exit[11].sync_state[1], shift, FF
    power_mw         169.988    workload run, func, TT
    synth_cells      68065      buffers and ties aside
    cell_area_um2    12393.7
    core_area_um2    44401.7
    wire_length_um   739485

Other lines of the report::

    drop/VDD         2.4783 % (at most 3), 17.3 mV at u_input_fifo.g_bank[2].u_regfile.u_macro
    drop/VSS         0.966 % (at most 3), 6.76 mV at u_input_fifo.g_bank[1].u_regfile.u_macro
    hold/func/FF     0.007377 ns, shim_request[0] to u_encode.frame_count[0]
    mutants all      100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
    mutants control  80 % (at least 70), 16 of 20 caught
    coverage         99.594 % of lines, 97.283 % of branches

What the run leaves out is as in r11: a DRC sample of 100 of 496 windows,
391 compare points of the RTL check on random cycles, equivalence with
``scan_en`` at 0, structural crossings, typical-only macro timing, and four
control mutants that survive for the reasons given in r11.

The smallest margin is hold in shift mode at FF (4.8 ps, a scan input into
delineation), then hold in func at FF (7.4 ps, ``shim_request`` into the
encoder). Both come from the router's hold repair with a 12 ps margin on the
global routes; no ECO was needed.
