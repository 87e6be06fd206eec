source flow/settings.tcl
flow_grade global_place
open_stage 3_2_stitched

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# LEGALIZATION
detailed_placement
set improve_options {}
if {$improve_rows ne ""} {
  set improve_options [list -max_displacement $improve_rows]
}
improve_placement {*}$improve_options
optimize_mirroring
check_placement -verbose

# CHECKS
check_macros
check_supplies
report_design_area
puts [format "utilization %.3f" [utilization]]
if {[llength $spare_rows] > 0} {
  source flow/spares.tcl
  check_spare_reach $build/3_1_tight_cells.csv
}

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 1 -format end > $reports/3_3_placed_summary.rpt
report_checks -path_delay min -group_path_count 1 -format end >> $reports/3_3_placed_summary.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/3_3_placed_worst.rpt
report_checks -path_delay max -group_path_count 20 > $reports/3_3_placed_setup.rpt
report_checks -path_delay min -group_path_count 20 > $reports/3_3_placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_placed_electrical.rpt

save_stage 3_3_placed
