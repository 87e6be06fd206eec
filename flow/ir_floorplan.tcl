source flow/settings.tcl
flow_grade floorplan
set_thread_count $::env(THREADS)

# TYPICAL CORNER
# Sign-off judges static IR at the typical corner, so the cells' power comes from the TT views.
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_db $build/2_floorplan.odb
read_constraints

# The platform leaves M8 and M9 without resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# TRIAL PLACEMENT
# Cells are spread and legalized only to load the rails; nothing of this session is saved.
global_placement -density $place_density -random_seed $place_seed
detailed_placement

# A trial tree spreads each clock gate's load over its buffers, where the gate alone would draw the switching
# power of every register behind it from one spot of the rails.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none
detailed_placement

# POWER
# Cells take Liberty's power with every net toggling in a fifth of the clock cycles, which is more than
# the datapath's average. Macros take the planned figures in place of their views.
set_power_activity -global -activity $cell_activity -duty 0.5
tee -variable power_log {report_power}
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_log -> total_power
regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_log -> view_macro_power
set cell_power [expr {$total_power - $view_macro_power}]
set macro_power 0.0
foreach {master milliwatts} $macro_power_mw {
  foreach inst [macros_of $master] {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
    set macro_power [expr {$macro_power + $milliwatts * 1e-3}]
  }
}

# BUMPS
# Each rail has a bump every bump_pitch in both directions, VSS offset by half a pitch in x. A bump
# feeds its grid where the rail's M9 straps cross its M8 straps under the pad.
proc strap_centers {net layer vertical} {
  set centers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$vertical} {
        lappend centers [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      } else {
        lappend centers [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $centers]
}

set block [ord::get_db_block]
set die_width [um [[$block getDieArea] xMax]]
set die_height [um [[$block getDieArea] yMax]]
set report [open $reports/ir_floorplan.rpt w]
puts $report [format "cells %.2f mW (Liberty TT, activity %.2f), macros %.2f mW" [expr {$cell_power * 1e3}] $cell_activity [expr {$macro_power * 1e3}]]
foreach net_name {VDD VSS} offset [list [expr {$bump_pitch / 2}] 0.0] {
  set net [$block findNet $net_name]
  set columns [strap_centers $net M9 1]
  set rows [strap_centers $net M8 0]
  set sources $build/ir_sources_$net_name.csv
  set file [open $sources w]
  set points 0
  set bumps 0
  for {set bump_x [expr {$offset + $bump_pitch / 2}]} {$bump_x < $die_width} {set bump_x [expr {$bump_x + $bump_pitch}]} {
    for {set bump_y [expr {$bump_pitch / 2}]} {$bump_y < $die_height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      set under 0
      foreach x $columns {
        if {abs($x - $bump_x) > $bump_pad / 2} {
          continue
        }
        foreach y $rows {
          if {abs($y - $bump_y) <= $bump_pad / 2} {
            puts $file "$x, $y, [dict get $strap_m9 width], $supply_typical"
            incr under
          }
        }
      }
      incr points $under
      incr bumps [expr {$under > 0}]
    }
  }
  close $file

  tee -variable ir_log [list analyze_power_grid -net $net_name -vsrc $sources -voltage_file $reports/ir_$net_name.csv]
  regexp {Worstcase IR drop:\s*(\S+)} $ir_log -> drop
  set percent [expr {100.0 * $drop / $supply_typical}]
  set limit [dict get $ir_limit_pct $net_name]
  if {$percent > $limit} {
    lappend over [format "%s %.2f%% is over its %.2f%% limit" $net_name $percent $limit]
  }
  puts $report [format "%s: %d bumps, %d source points, worst drop %.1f mV, %.2f%% of %.2f V (limit %.2f%%)" \
    $net_name $bumps $points [expr {$drop * 1e3}] $percent $supply_typical $limit]
}
close $report
puts [read [open $reports/ir_floorplan.rpt]]

if {[info exists over]} {
  error "IR drop: [join $over {, }]"
}
