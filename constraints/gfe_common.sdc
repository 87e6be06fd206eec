source [file join [file dirname [info script]] gfe_period.sdc]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file views are typical only, so their arcs take 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# INPUT FIFO POINTERS
# Each Gray pointer is bounded by the shorter period (clk_core), so that the skew between its bits
# stays under one cycle of either source and the far side never samples two increments at once.
set wr_pointer_sync [get_pins u_input_fifo.u_wr_sync.meta*/D]
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_otn] -to $wr_pointer_sync
set_false_path -hold -from [get_clocks clk_otn] -to $wr_pointer_sync

# Same bound for the read pointer on its way back to clk_otn.
set rd_pointer_sync [get_pins u_input_fifo.u_rd_sync.meta*/D]
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_core] -to $rd_pointer_sync
set_false_path -hold -from [get_clocks clk_core] -to $rd_pointer_sync

# INPUT FIFO CLEARING
# reset_pending and clear_ack are levels held until the far side answers, so only their latency
# matters. One clk_core period keeps the clearing time within the 24 clk_otn cycles of the interface.
set clear_to_core [get_pins {u_input_fifo.u_clear.u_pending_sync.meta*/D u_input_fifo.u_clear.u_ack_sync.meta*/D}]
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_otn] -to $clear_to_core
set_false_path -hold -from [get_clocks clk_otn] -to $clear_to_core

# clear_req is held the same way until clear_ack answers it.
set clear_to_otn [get_pins u_input_fifo.u_clear.u_req_sync.meta*/D]
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_core] -to $clear_to_otn
set_false_path -hold -from [get_clocks clk_core] -to $clear_to_otn

# REGISTER PORT HANDSHAKE
# The four-phase request and acknowledge are levels that wait for each other, so only latency matters
# (LDL and other synchronizers for GALS and MCD, standard 4-phase synchronizer). One clk_core period keeps
# an access near its six clk_reg cycles.
set request_sync [get_pins u_regs.u_core.u_req_sync.meta*/D]
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_reg] -to $request_sync
set_false_path -hold -from [get_clocks clk_reg] -to $request_sync

# The acknowledge takes the same bound on its way back to clk_reg.
set acknowledge_sync [get_pins u_regs.u_ack_sync.meta*/D]
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_core] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk_core] -to $acknowledge_sync

# REGISTER PORT DATA
# Address, write flag and write data are held from the request to the acknowledge. clk_core captures them
# two cycles after the synchronized request at the earliest, so one clk_core period is a safe bound.
set held_request [get_cells {u_regs.access_write* u_regs.access_addr* u_regs.access_wdata*}]
set_max_delay $clk_core_period -ignore_clock_latency -from $held_request -to [get_clocks clk_core]
set_false_path -hold -from $held_request -to [get_clocks clk_core]

# Read data are held from the acknowledge until the request falls, and clk_reg takes them only after the
# acknowledge has passed its synchronizer, at least one clk_reg period later.
set held_read_data [get_cells u_regs.u_core.access_rdata*]
set_max_delay 4000 -ignore_clock_latency -from $held_read_data -to [get_clocks clk_reg]
set_false_path -hold -from $held_read_data -to [get_clocks clk_reg]

# RESETS
# The reset pins are asynchronous and reach only their own synchronizer. Each path is bounded by its
# domain's period, to keep the release within the stated cycles. Where the pin clears the synchronizer's
# flops, a release near an edge is resolved by the second stage, so the bound is not a recovery
# requirement. The zero input delay on the same clock only lets the timer count the pin as constrained,
# and the bound replaces it.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# rst_otn_n, as above, into its clk_otn synchronizer.
set_input_delay -clock clk_otn 0 [get_ports rst_otn_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_otn_n]
set_false_path -hold -from [get_ports rst_otn_n]

# rst_reg_n, as above, into its clk_reg synchronizer.
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# SCAN CHAIN PORTS
# Chains 0 to 7 shift on clk_core, chain 8 on clk_otn and chain 9 on clk_reg, with 1.6 ns of the 4 ns shift
# cycle outside the block in either direction.
source /opt/signoff/sdc.tcl

set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 1600 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 1600 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

set outside [at_mean_arrival clk_otn]
set_input_delay {*}$outside -max 1600 [get_ports {scan_in[8]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max 1600 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[8]}]

set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 1600 [get_ports {scan_in[9]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$outside -max 1600 [get_ports {scan_out[9]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[9]}]
