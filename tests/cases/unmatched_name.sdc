source constraints/gfe_func.sdc
set_input_delay 100 -clock clk_core [get_ports shim_requests]
