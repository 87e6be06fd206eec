source flow/settings.tcl
open_stage 2_floorplan

# CONSTRAINT CHECKS
check_constraints

# GLOBAL PLACEMENT
# The scan enable stays one flat net here, and the stitch stage builds its tree by location.
set_dont_touch [get_nets scan_en]
flow_hook global_place
global_placement -timing_driven -density $place_density -random_seed $place_seed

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
