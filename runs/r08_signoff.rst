r08: first full sign-off run
============================

``signoff run signoff/gfe.toml`` ran in both modes at every corner on the
routed layout of r07 (RTL b05702f), with the bench's workload run only, since
the other eleven were not yet listed in design.json. It took about an hour on
six cores and peaked near 36 GB.

Verdict: ``SIGNOFF FAIL gfe (not signed off): 24 passed; failed: mutants,
structure, ir, slack, record``.

Passed: lock, size, design, bench, coverage, crossings (11 items), equiv,
rtl, gatesim, corners, parasitics, electrical, placement, grid, macros,
routing, lvs, drc, power, clocks, sdc, constrained, exceptions, goals.

Failures and what followed::

    fail hold/func/FF: -0.000792 ns, u_frame_buffer.g_queue[2].data[190]$_DFF_P_/QN to
         u_frame_buffer.g_group[2].g_macro[1].u_sram.u_macro/wd_in[62]; 1 of 28773 endpoints
    fail drop/VDD: 6.2393 % (at most 3), 43.7 mV at u_input_fifo.g_bank[4].u_regfile.u_macro
    fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent)
    fail unread_input: 18 unread inputs not listed: reg_wdata[14] ...

- Hold at FF: sign-off's extraction read the buffer macro's data pin 4.4 ps
  worse than the router's. The hold margin on the global routes went from 8
  to 12 ps.
- IR: the floorplan estimate read 2.26%, with the stated macro powers (37 mW)
  and 83 mW of cells. Sign-off's workload gave 132 mW, 90 mW of it in the
  macros, because it adds the stated power to each macro's Liberty power (the
  six FIFO macros take 5.9 mW each). The drop sits in the west strip, up to
  50 um from the nearest VDD bump column; VSS, whose bumps lie half a pitch
  west, read 2.77%. The M8 and M9 mesh pitch was halved.
- Mutants: only the workload run was listed. All twelve runs are listed now.
- Structure: CONFIG holds 14 bits and the register map ignores the other
  write data bits; they are listed under [[allow]] with that reason.

Not re-run: the layout with the two fixes above went into the flow at the
end of the session, and no second full sign-off was made.
