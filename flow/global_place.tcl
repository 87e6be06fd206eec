source flow/settings.tcl
flow_grade global_place
open_stage 2_floorplan

# CONSTRAINT CHECKS
check_constraints

# GLOBAL PLACEMENT
# The scan enable stays one flat net here, and the stitch stage builds its tree by location.
set_dont_touch [get_nets scan_en]
flow_hook global_place
if {[llength $spare_rows] > 0} {
  set netlist_cells [dict create {*}[concat {*}[lmap inst [[ord::get_db_block] getInsts] {list [$inst getName] 1}]]]
}
global_placement -timing_driven -density $place_density -random_seed $place_seed

# SPARE CELLS
# The clusters are planned on this placement and built on legal sites, fixed, before legalization. Only
# the cells under them move, by a few sites, so the cells that they serve stay close. A second placement
# moved the cells of the tight classes by up to 26 um.
if {[llength $spare_rows] > 0} {
  source flow/spares.tcl
  source flow/path_class.tcl
  source flow/spare_plan.tcl
  build_spares
}

# CHECKS
check_macros
check_supplies -floorplanning
report_design_area
puts [format "utilization %.3f" [utilization]]

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $reports/3_1_global_paths.rpt

save_stage 3_1_global
