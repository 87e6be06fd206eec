# SPARE CELLS
# Procedures of the spare plan and of both placement stages. Global placement builds the clusters with
# them, and detailed placement checks their reach.
set spare_block [ord::get_db_block]
set spare_core  [$spare_block getCoreArea]
set spare_row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set spare_site_width [[[lindex [$spare_block getRows] 0] getSite] getWidth]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# Cells of one cluster: kind, master and number, LVT mix first. A kind of two drives counts on.
proc spare_cells {fast} {
  set cells {}
  set mixes [list $::spare_mix ""]
  if {$fast} {
    lappend mixes $::spare_fast_mix _slvt
  }
  set seen {}
  foreach {mix suffix} $mixes {
    foreach {kind master count} $mix {
      for {set n 0} {$n < $count} {incr n} {
        set number [expr {[dict exists $seen $kind$suffix] ? [dict get $seen $kind$suffix] : 0}]
        dict set seen $kind$suffix [expr {$number + 1}]
        lappend cells [list $kind$suffix $master $number]
      }
    }
  }
  return $cells
}

proc spare_width {cells} {
  set width 0
  foreach cell $cells {
    incr width [[spare_master [lindex $cell 1]] getWidth]
  }
  return $width
}

# FOOTPRINT
# Every cluster reserves the room of one with SLVT gates, so that any lattice cluster can take them.
set spare_footprint_width [expr {[spare_width [spare_cells 1]] / $spare_cluster_rows + [dbu $spare_tap_allowance]}]
set spare_footprint_height [expr {$spare_cluster_rows * $spare_row_height}]

proc spare_box {x y} {
  set half_width [expr {$::spare_footprint_width / 2}]
  set half_height [expr {$::spare_footprint_height / 2}]
  return [list [expr {$x - $half_width}] [expr {$y - $half_height}] [expr {$x + $half_width}] [expr {$y + $half_height}]]
}

# Macros with their halos, blockages and the clusters placed so far.
proc spare_obstacles {} {
  set boxes {}
  set halo [dbu $::macro_halo]
  foreach inst [$::spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$::spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_free {x y} {
  lassign [spare_box $x $y] x0 y0 x1 y1
  set core $::spare_core
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach box $::spare_obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# The nearest free place within spare_shift_limit, along the axes first, else none.
proc spare_site {x y} {
  set step [dbu 0.5]
  set limit [dbu $::spare_shift_limit]
  for {set distance 0} {$distance <= $limit} {incr distance $step} {
    foreach {dx dy} [list $distance 0 -$distance 0 0 $distance 0 -$distance \
        $distance $distance -$distance $distance $distance -$distance -$distance -$distance] {
      if {[spare_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
        return [list [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  return ""
}

proc add_cluster {x y fast origin} {
  set id [llength $::spare_clusters]
  lappend ::spare_clusters [dict create id $id x $x y $y fast $fast origin $origin]
  lappend ::spare_obstacles [spare_box $x $y]
  return $id
}

# CLUSTERS
# A cluster fills spare_cluster_rows rows centred on its place, widest cells first, each into the row with
# the least in it, stepping over the taps. Every input is tied to the cluster's tie cells.
proc past_fixed {row_y x width} {
  set moved 1
  while {$moved} {
    set moved 0
    if {![dict exists $::fixed_cells $row_y]} {
      break
    }
    foreach span [dict get $::fixed_cells $row_y] {
      lassign $span x0 x1
      if {$x < $x1 && $x0 < $x + $width} {
        set x [expr {[$::spare_core xMin] + int(ceil(double($x1 - [$::spare_core xMin]) / $::spare_site_width)) * $::spare_site_width}]
        set moved 1
      }
    }
  }
  return $x
}

proc build_spares {} {
  global spare_block spare_core spare_row_height spare_site_width spare_cluster_rows spare_clusters
  global spare_ties spare_tie_high scan_flop_map fixed_cells
  set row_orient {}
  foreach row [$spare_block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  }
  set fixed_cells {}
  foreach inst [$spare_block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set spare_area 0.0
  set spare_count 0
  foreach cluster $spare_clusters {
    set id [dict get $cluster id]
    lassign [spare_box [dict get $cluster x] [dict get $cluster y]] x0 y0
    set first_row [expr {[$spare_core yMin] + int(round(double($y0 - [$spare_core yMin]) / $spare_row_height)) * $spare_row_height}]
    set start [expr {[$spare_core xMin] + int(round(double($x0 - [$spare_core xMin]) / $spare_site_width)) * $spare_site_width}]
    set fill {}
    for {set row 0} {$row < $spare_cluster_rows} {incr row} {
      lappend fill $start
    }
    set cells [lsort -decreasing -command {apply {{a b} {
      expr {[[spare_master [lindex $a 1]] getWidth] - [[spare_master [lindex $b 1]] getWidth]}
    }}} [spare_cells [dict get $cluster fast]]]
    foreach {tie pin} {tiehi H tielo L} {
      lappend cells [list $tie [dict get $spare_ties $tie] 0]
    }
    set members {}
    foreach cell $cells {
      lassign $cell kind master_name n
      set master [spare_master $master_name]
      set row [lsearch -exact $fill [tcl::mathfunc::min {*}$fill]]
      set row_y [expr {$first_row + $row * $spare_row_height}]
      set x [past_fixed $row_y [lindex $fill $row] [$master getWidth]]
      set inst [odb::dbInst_create $spare_block $master $::spare_prefix${id}_${kind}_$n]
      $inst setOrient [dict get $row_orient $row_y]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      dict lappend fixed_cells $row_y [list $x [expr {$x + [$master getWidth]}]]
      lset fill $row [expr {$x + [$master getWidth]}]
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr spare_count
      lappend members $kind $inst
    }
    set nets {}
    foreach {tie pin} {tiehi H tielo L} {
      set net [odb::dbNet_create $spare_block $::spare_prefix${id}_$tie]
      [[$spare_block findInst $::spare_prefix${id}_${tie}_0] findITerm $pin] connect $net
      dict set nets $tie $net
    }
    foreach {kind inst} $members {
      if {$kind in {tiehi tielo}} {
        continue
      }
      regsub {_slvt$} $kind {} base
      set tie [expr {$base in $spare_tie_high ? "tiehi" : "tielo"}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $nets $tie]
        }
      }
      # The tree builder stops at a flop held as it is, so the flops are left out of later stages by name.
      if {[[$inst getMaster] getName] ni [dict values $scan_flop_map]} {
        $inst setDoNotTouch 1
      }
    }
    foreach net [dict values $nets] {
      $net setDoNotTouch 1
    }
    puts [format "spares: cluster %d at (%.1f, %.1f), %s%s" $id [um [dict get $cluster x]] [um [dict get $cluster y]] \
      [dict get $cluster origin] [expr {[dict get $cluster fast] ? ", with SLVT gates" : ""}]]
  }
  global_connect
  puts [format "spares: %d clusters, %d with SLVT gates, %d cells, %.1f um2" [llength $spare_clusters] \
    [llength [lsearch -all -exact [lmap cluster $spare_clusters {dict get $cluster fast}] 1]] $spare_count $spare_area]
}

# The plan holds one line a cluster: its number, its place in um and 1 where it has SLVT gates.
proc write_spare_plan {path} {
  set plan [open $path w]
  puts $plan "cluster,x_um,y_um,slvt,origin"
  foreach cluster $::spare_clusters {
    puts $plan [format "%d,%.3f,%.3f,%d,%s" [dict get $cluster id] [um [dict get $cluster x]] \
      [um [dict get $cluster y]] [dict get $cluster fast] [dict get $cluster origin]]
  }
  close $plan
}

# REACH
# Centre of each cell to the centre of its nearest cluster, and of each tight cell to the nearest cluster
# with SLVT gates, on the legal placement.
proc nearest {x y places} {
  set best ""
  foreach {px py} $places {
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc check_spare_reach {tight_path} {
  set boxes {}
  set fast {}
  foreach inst [$::spare_block getInsts] {
    set suffix [string range [$inst getName] [string length $::spare_prefix] end]
    if {![spare_cell $inst] || ![regexp {^([0-9]+)_([a-z0-9]+)(_slvt)?_[0-9]+$} $suffix -> id kind slvt]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $boxes $id]} {
      lassign [dict get $boxes $id] x0 y0 x1 y1
      dict set boxes $id [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $id [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$slvt ne ""} {
      dict set fast $id 1
    }
  }
  set places {}
  set fast_places {}
  dict for {id box} $boxes {
    lassign $box x0 y0 x1 y1
    lappend places [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    if {[dict exists $fast $id]} {
      lappend fast_places [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    }
  }
  set farthest 0
  set farthest_cell ""
  foreach inst [$::spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [spare_cell $inst]} {
      continue
    }
    set distance [nearest {*}[centre $inst] $places]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_cell [$inst getName]
    }
  }
  set tight [open $tight_path]
  gets $tight header
  set tight_farthest 0
  set tight_farthest_cell ""
  while {[gets $tight line] >= 0} {
    set name [lindex [split $line ,] 0]
    set inst [$::spare_block findInst $name]
    if {$inst eq "NULL"} {
      error "spares: tight cell $name is gone"
    }
    set distance [nearest {*}[centre $inst] $fast_places]
    if {$distance > $tight_farthest} {
      set tight_farthest $distance
      set tight_farthest_cell $name
    }
  }
  close $tight
  puts [format "spares: farthest cell %.1f um from a cluster (%s), limit %.0f" [um $farthest] $farthest_cell \
    $::spare_reach_limit]
  puts [format "spares: farthest tight cell %.1f um from a cluster with SLVT gates (%s), limit %.0f" \
    [um $tight_farthest] $tight_farthest_cell $::spare_tight_limit]
  if {[um $farthest] > $::spare_reach_limit || [um $tight_farthest] > $::spare_tight_limit} {
    error "spares: a cell is farther from its cluster than the limit"
  }
}
