source flow/settings.tcl
source flow/backend.tcl
flow_grade finish
open_backend_stage 5_3_eco 1

# FILL
# Plain fillers only: decaps placed after routing can break spacing to the wires on M1. The taps stay
# where the floorplan put them, since filling only closes the gaps between placed cells.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
flow_hook fill
filler_placement $fill_cells
global_connect
check_placement
check_supplies

# ROUTING CHECKS
# An open or a broken wire stops the stage.
set opens [check_wiring]
puts "finish: $opens wiring faults"
if {$opens != 0} {
  error "finish: $opens wiring faults"
}

# ANTENNAS
# No LEF of the kit gives a layer an antenna ratio or a pin an antenna area, so an antenna check has
# nothing to judge here, and sign-off reports its antenna group as not applicable. The stage stops if a
# rule ever appears, so that the check is brought back.
set antenna_layers 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
    incr antenna_layers
  }
}
if {$antenna_layers != 0} {
  error "finish: $antenna_layers layers have antenna rules, and no antenna check runs"
}
puts "finish: antenna check not applicable, no layer of the kit has an antenna rule"

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
save_stage 6_final
# The timing netlist leaves out the cells that have no Liberty view.
write_verilog -remove_cells [list {*}$fill_cells $tap_cell] $build/6_final.v

# PARASITICS AND REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_latencies $tree_clocks
report_clock_skew > $reports/6_final_skew.rpt
report_scenes 6_final
report_design_area
