source flow/settings.tcl
flow_grade floorplan
set_thread_count $::env(THREADS)
read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_constraints

# CORE SIZE
# The core takes the synthesized cells with their scan flops, and the macros, at the target utilization.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_flop_map [$master getName]]} {
    set scan_master [[ord::get_db] findMaster [dict get $scan_flop_map [$master getName]]]
    set cell_area [expr {$cell_area + [um [$scan_master getWidth]] * [um [$scan_master getHeight]] - $area}]
    incr flops
  }
}
set core_area [expr {($cell_area * $placement_growth + $macro_area) / $target_utilization}]

# The height is rounded to 2.16 um so the north macro row also sits on the M4 tracks. The width then
# takes up the rounding, so the area stays on target and the outline stays within a few percent of 2:1.
# A speed grade that keeps another grade's outline gives it in core_size.
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $core_margin) * $core_margin}]
  set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
}
puts [format "core: cells %.1f um2 with %d scan flops, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $flops $macro_area $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

source flow/macros.tcl
source flow/pins.tcl

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo \
  -row_min_width $row_min_width

source flow/pdn.tcl
source flow/scan_swap.tcl

# CHECKS
check_macros
check_supplies -floorplanning
report_design_area

save_stage 2_floorplan
