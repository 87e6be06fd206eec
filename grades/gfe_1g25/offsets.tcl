# CLOCK OFFSETS
# In the grade's tree the register files' read clocks arrive later after routing and extraction than at
# the placement estimate (by 5.6 ps on register file 3, which ended 15.8 ps from its listed -20 ps with
# the allowance of 1.1), where the buffer macros arrive earlier. They are aimed 3 ps before their listed
# offset instead of 7 ps after it.
set sink_route_allowance {u_input_fifo.g_bank*.u_regfile.u_macro/rclk -3.0}
