set expected {check_setup found gaps}
read_constraints
unset_output_delay -clock clk_reg [get_ports reg_ack]
check_constraints
