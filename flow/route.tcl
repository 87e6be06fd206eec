source flow/settings.tcl
source flow/backend.tcl
flow_grade repair
open_backend_stage 4_3_repair 1

# GLOBAL ROUTE
# A route with overflow stops the stage here, since global_route is not allowed congestion.
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Real routes move hold by some picoseconds against the placement estimate, mostly where clock wires
# leave the M5 estimate. Repair runs on the global routes, and the touched nets are routed again.
estimate_parasitics -global_routing
report_scenes 5_1_before
global_route -start_incremental
flow_hook before_setup_repair
repair_timing -setup -setup_margin 10
flow_hook after_setup_repair

# Sign-off's extraction read FF hold 4.4 ps worse than the router's on r07 (a buffer macro's data pin),
# so hold keeps 12 ps here.
repair_timing -hold -hold_margin 12
detailed_placement
global_route -end_incremental
check_placement

# SETUP GUARD
# Detailed routing takes the better part of the run, so it starts only with setup close to met.
estimate_parasitics -global_routing
report_scenes 5_1_grt
set setup_worst [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
save_stage 5_1_grt
if {$setup_worst < $route_setup_floor} {
  error [format "route: setup misses by %.1f ps on global routes, more than %.0f ps" $setup_worst [expr {-$route_setup_floor}]]
}

# DETAILED ROUTE
# M8 and M9 carry only the supply mesh.
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer -verbose 1
set violations 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set drc [open $reports/5_2_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $drc]]
  close $drc
}
puts "route: $violations router violations"
# The kit has no antenna rules: the finish stage says so and stops if one appears.

# The database is written before extraction, which drops the router's patches.
save_stage 5_2_route

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
read_spef $build/5_2_route.spef
report_latencies $tree_clocks
report_scenes 5_2_route
