# SPARE PLAN
# Sourced by the global placement stage after the first placement, with flow/spares.tcl. The lattice does
# not depend on it; the tight classes and their clusters do. netlist_cells holds the cells from before it.

# LATTICE
# Rows at spare_rows, spare_columns pitches across the core between the margins, odd rows offset by half a
# pitch. A cluster on a macro or its halo moves to the nearest free place, or is dropped.
set spare_obstacles [spare_obstacles]
set spare_clusters {}
set spare_margin_dbu [dbu $spare_margin]
set spare_pitch [expr {double([$spare_core dx] - 2 * $spare_margin_dbu) / $spare_columns}]
set dropped 0
set row_index 0
set left [expr {[$spare_core xMin] + $spare_margin_dbu}]
set right [expr {[$spare_core xMax] - $spare_margin_dbu}]
foreach row_y $spare_rows {
  set places {}
  for {set x [expr {$left + ($row_index % 2) * $spare_pitch / 2}]} {$x <= $right + 1} {set x [expr {$x + $spare_pitch}]} {
    lappend places [expr {round($x)}]
  }
  # An offset row also ends at both margins.
  if {[lindex $places 0] - $left > $spare_pitch / 4} {
    set places [linsert $places 0 $left]
  }
  if {$right - [lindex $places end] > $spare_pitch / 4} {
    lappend places $right
  }
  foreach x $places {
    set site [spare_site $x [dbu $row_y]]
    if {$site eq ""} {
      incr dropped
    } else {
      add_cluster {*}$site 0 lattice
    }
  }
  incr row_index
}
puts [format "spares: %d lattice clusters at a pitch of %.2f um, %d on macros dropped" \
  [llength $spare_clusters] [um $spare_pitch] $dropped]


# TIGHT CLASSES
# The cells on every path of these classes with less setup than spare_tight_slack here, at SS with LVT
# cells and ideal clocks, as in the trial of the grade. Buffers and inverters are left out, since repair
# may remove them.
estimate_parasitics -placement
set tight_cells {}
foreach end [find_timing_paths -path_delay max -slack_max $spare_tight_slack -group_path_count 1000000 -endpoint_path_count 1] {
  set class [path_class [$end pin] [$end startpoint]]
  if {$class ni $spare_tight_classes} {
    continue
  }
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master] || ![dict exists $netlist_cells [$inst getName]]
        || [dict exists $tight_cells [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [[$iterm getNet] getName]
      }
    }
    dict set tight_cells [$inst getName] [list $class [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $output]
  }
}
if {[dict size $tight_cells] == 0 && [llength $spare_tight_classes] > 0} {
  error "spares: no cell of the classes $spare_tight_classes has less than $spare_tight_slack ps of setup, so the fast clusters have no place"
}
foreach class $spare_tight_classes {
  puts "spares: [llength [lsearch -all -index 0 [dict values $tight_cells] $class]] cells in class $class"
}


# FAST CLUSTERS
# Every tight cell gets a cluster with SLVT gates within spare_tight_reach. Starting from the first cell
# not yet served, the cluster goes to the place near it that serves the most such cells: an existing
# lattice cluster, else a free place on a 1.5 um grid.
proc within {x0 y0 x1 y1 reach} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1) <= $reach}]
}

set reach [dbu $spare_tight_reach]
set waiting [lsort -integer -index 1 [lsort -integer -index 2 [lmap {name data} $tight_cells {
  list $name [lindex $data 1] [lindex $data 2]
}]]]
while {[llength $waiting] > 0} {
  lassign [lindex $waiting 0] seed seed_x seed_y
  set candidates {}
  foreach cluster $spare_clusters {
    if {![dict get $cluster fast] && [within [dict get $cluster x] [dict get $cluster y] $seed_x $seed_y $reach]} {
      lappend candidates [list [dict get $cluster x] [dict get $cluster y] [dict get $cluster id]]
    }
  }
  set step [dbu 1.5]
  for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
    for {set dy -$reach} {$dy <= $reach} {incr dy $step} {
      if {abs($dx) + abs($dy) <= $reach && [spare_free [expr {$seed_x + $dx}] [expr {$seed_y + $dy}]]} {
        lappend candidates [list [expr {$seed_x + $dx}] [expr {$seed_y + $dy}] ""]
      }
    }
  }
  set best ""
  set best_count 0
  foreach candidate $candidates {
    lassign $candidate x y id
    set count 0
    foreach cell $waiting {
      incr count [within $x $y [lindex $cell 1] [lindex $cell 2] $reach]
    }
    if {$count > $best_count || ($count == $best_count && $id ne "" && [lindex $best 2] eq "")} {
      set best $candidate
      set best_count $count
    }
  }
  if {$best eq ""} {
    error "spares: no free place within [um $reach] um of $seed"
  }
  lassign $best x y id
  if {$id eq ""} {
    add_cluster $x $y 1 tight
  } else {
    lset spare_clusters $id [dict replace [lindex $spare_clusters $id] fast 1]
  }
  set waiting [lmap cell $waiting {
    if {[within $x $y [lindex $cell 1] [lindex $cell 2] $reach]} continue
    set cell
  }]
}


# PLAN
write_spare_plan $build/3_1_spare_plan.csv
# With each cell its output net, by which the spare check finds the cell that drives it where repair
# replaces the cell, and its place on the global placement.
set out [open $build/3_1_tight_cells.csv w]
puts $out "cell,class,net,x_um,y_um"
dict for {name data} $tight_cells {
  lassign $data class x y net
  puts $out [format "%s,%s,%s,%.3f,%.3f" $name $class $net [um $x] [um $y]]
}
close $out
puts "spare plan: [llength $spare_clusters] clusters"
