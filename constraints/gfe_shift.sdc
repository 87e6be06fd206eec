# CLOCKS
# Every domain shifts at 250 MHz on its own clock pin.
create_clock -name clk_core -period 4000 [get_ports clk_core]
set_clock_uncertainty -setup 100 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

create_clock -name clk_otn -period 4000 [get_ports clk_otn]
set_clock_uncertainty -setup 100 [get_clocks clk_otn]
set_clock_uncertainty -hold 10 [get_clocks clk_otn]

create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_clock_uncertainty -setup 100 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks clk_reg]

source [file join [file dirname [info script]] gfe_common.sdc]

# ODU INPUT
set outside [at_mean_arrival clk_otn]
set_input_delay {*}$outside -max 1600 [get_ports {odu_data* odu_valid odu_frame}]
set_input_delay {*}$outside -min 0 [get_ports {odu_data* odu_valid odu_frame}]

# SHIM
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 1600 [get_ports shim_request*]
set_input_delay {*}$outside -min 0 [get_ports shim_request*]
set_output_delay {*}$outside -max 1600 [get_ports {shim_block* shim_valid*}]
set_output_delay {*}$outside -min 0 [get_ports {shim_block* shim_valid*}]

# REGISTER PORT
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 1600 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max 1600 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]

# SCAN ENABLE
# scan_en is timed as a port here, not held, so that both shift and capture paths are checked. It reaches
# all three domains and their clock gates, so it takes a delay against each clock.
foreach clock {clk_core clk_otn clk_reg} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 1600 -add_delay [get_ports scan_en]
  set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
}
