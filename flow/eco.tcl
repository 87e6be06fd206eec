source flow/settings.tcl
source flow/backend.tcl
flow_grade repair eco
open_backend_stage 5_2_route 1

# PARASITICS
# Sign-off's own extraction is used where a run has left one (ECO_PARASITICS names its folder), else
# the router's from the route stage.
if {[info exists env(ECO_PARASITICS)] && $env(ECO_PARASITICS) ne ""} {
  read_spef -corner slow $env(ECO_PARASITICS)/SS.spef
  read_spef -corner fast $env(ECO_PARASITICS)/FF.spef
} else {
  read_spef $build/5_2_route.spef
}
flow_hook eco_start
report_scenes 5_3_before

# REPAIR ON THE ROUTED DESIGN
# Only the cells that repair adds or resizes move. The rest is locked around legalization and placed
# again after, and the incremental route rewires only the nets that were touched.
proc worst {scene side} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}]
}
set setup_worst [worst slow max]
set hold_worst [tcl::mathfunc::min [worst slow min] [worst fast min] [worst shift_slow min] [worst shift_fast min]]
set electrical [sta::max_slew_violation_count]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew violations before" $setup_worst $hold_worst $electrical]
if {$setup_worst >= 0 && $hold_worst >= $eco_hold_floor && $electrical == 0} {
  puts "eco: nothing to repair"
  save_stage 5_3_eco
  exit
}

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
flow_hook before_setup_repair
repair_timing -setup -setup_margin 5
flow_hook after_setup_repair
repair_timing -hold -hold_margin $eco_hold_margin
set locked {}
dict for {name master} $masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental
detailed_route -output_drc $reports/5_3_eco_drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer -verbose 1
save_stage 5_3_eco

# PARASITICS AFTER
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
read_spef $build/5_3_eco.spef
report_scenes 5_3_eco
