# CLOCK OFFSETS
# With the clock root spread over several straps, the register files' read clocks arrive 1 to 10 ps
# earlier after routing and extraction than at the placement estimate (register file 0 by 9.7 ps, which
# ended 14.9 ps from its listed -40 ps when aimed 3 ps before it, run r38). They are aimed 3 ps after
# their listed offset. The buffer macros keep the 7 ps of 1.1.
set sink_route_allowance {u_input_fifo.g_bank*.u_regfile.u_macro/rclk 3.0}
