# CLOCKS
source [file join [file dirname [info script]] gfe_period.sdc]

create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
set_clock_uncertainty -setup $clk_core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

create_clock -name clk_otn -period 1000 [get_ports clk_otn]
set_clock_uncertainty -setup 25 [get_clocks clk_otn]
set_clock_uncertainty -hold 10 [get_clocks clk_otn]

create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_clock_uncertainty -setup 100 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks clk_reg]

# SCAN INPUTS
# Functional operation needs scan_en low, so capture paths alone are timed here and shift paths in gfe_shift.sdc.
set_case_analysis 0 [get_ports scan_en]

# With scan_en low the scan inputs of the flops are not selected, so scan_in is held as well. A false path
# would leave the first flop of each chain as an unconstrained endpoint.
set_case_analysis 0 [get_ports scan_in*]

source [file join [file dirname [info script]] gfe_common.sdc]

# ODU INPUT
set outside [at_mean_arrival clk_otn]
set_input_delay {*}$outside -max 450 [get_ports {odu_data* odu_valid odu_frame}]
set_input_delay {*}$outside -min 40 [get_ports {odu_data* odu_valid odu_frame}]

# SHIM
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 480 [get_ports shim_request*]
set_input_delay {*}$outside -min 0 [get_ports shim_request*]
set_output_delay {*}$outside -max 400 [get_ports {shim_block* shim_valid*}]
set_output_delay {*}$outside -min 0 [get_ports {shim_block* shim_valid*}]

# REGISTER PORT
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 1600 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 1600 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]

# SCAN OUTPUTS
# scan_out carries no meaning in functional operation, and its 1.6 ns budget is met in shift mode.
set_false_path -to [get_ports scan_out*]
