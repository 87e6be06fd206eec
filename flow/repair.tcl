source flow/settings.tcl
source flow/backend.tcl
flow_grade repair
open_backend_stage 4_2_offsets 1
estimate_parasitics -placement
report_scenes 4_3_before

# CLOCK TREE KEPT
# Repair may resize or remove buffers that were put in by hand, which would move the offsets and the root
# delay. Every cell of the trees is held as it is.
set tree_cells 0
foreach clock $tree_clocks {
  foreach inst [get_cells -hierarchical * -filter "ref_name=~BUF*"] {
    if {[pin_latency $clock [get_pins -of_objects $inst -filter "direction==output"] slow] ne ""} {
      set_dont_touch $inst
      incr tree_cells
    }
  }
}
puts "repair: $tree_cells tree cells held"

# SLEW AND LOAD
repair_design

# SETUP AT SS
# The margin is what global and detailed routing took from the placed slack on earlier runs.
set setup_margin 15
flow_hook before_setup_repair
repair_timing -setup -setup_margin $setup_margin
flow_hook after_setup_repair

# HOLD AT SS AND FF
# Hold is repaired in both modes at both corners at once. The margin covers the few picoseconds that flat
# timing at the gateway's top reads worse than the block alone.
set hold_margin 8
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_latencies $tree_clocks
report_scenes 4_3_repair
report_design_area

save_stage 4_3_repair
