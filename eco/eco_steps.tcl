# Steps that the ECO stages share.

# START STATE
# Master, place and orientation of every cell but those of the masters given.
proc cell_states {skip} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $skip} {
      dict set states [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $states
}

# A summary of every signal net's wiring.
proc net_wirings {} {
  set wirings {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set wirings [$net getName] [wiring_of $net]
    }
  }
  return $wirings
}

# REGISTERS
# Synthesis keeps a register's name and adds the flop type after a '$'; the database escapes the
# brackets of a bus bit. The registers of the units given are found by their RTL names. The kit's scan
# flops have only QN, so the net on QN is the complement.
proc find_registers {units} {
  set pattern [format {^((%s)\.[^$]+)\$} [join [lmap unit $units {string map {. \\.} $unit}] |]]
  set ::registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> name]} {
      dict set ::registers [string map {\\ {}} $name] $inst
    }
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name in the start database"
  }
  return [dict get $::registers $name]
}

proc complement_of {name} {
  set inst [register $name]
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$inst findITerm Q] ne "NULL" || [$output getNet] eq "NULL"} {
    error "eco: $name does not drive a net from QN alone"
  }
  return [$output getNet]
}

# NEAREST NETS
proc position_of {net} {
  set driver [driver_of $net]
  if {$driver eq "" || [string match *BTerm* $driver]} {
    error "eco: [$net getName] has no driving cell"
  }
  return [center [$driver getInst]]
}

# The net among these whose driver stands nearest a point, with that distance.
proc nearest_net {nets x y} {
  set best ""
  foreach net $nets {
    lassign [position_of $net] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return $best
}

# The core reset leaves its synchronizer inverted (QN of the second stage is the reset itself) and
# spreads through a buffer tree (from buffer_tree). The net of that tree nearest a point that carries the
# reset true, with that distance.
proc nearest_reset {tree x y} {
  set high {}
  dict for {net polarity} $tree {
    if {$polarity} {
      lappend high $net
    }
  }
  return [nearest_net $high $x $y]
}

# A summary of a net's wiring, to tell which nets were routed again.
proc wiring_of {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every net of a buffer and inverter tree from net, with its polarity against it (1 alike, 0 inverted).
proc buffer_tree {net} {
  set nets [list $net 1]
  set tree {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net polarity]
    dict set tree $net $polarity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match INV* $master]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output [expr {[string match INV* $master] ? !$polarity : $polarity}]
      }
    }
  }
  return $tree
}

# The hop of a leaf's chain that a new flop lengthens least: two scan flops of the leaf, the first
# driving the second's SI. Spare flops are on no chain. Returns the added length, both flops and the hop.
proc best_hop {leaf flop} {
  lassign [center $flop] flop_x flop_y
  set scan_masters [dict values $::scan_flop_map]
  set best ""
  foreach iterm [$leaf getITerms] {
    set next_flop [$iterm getInst]
    if {$next_flop eq $flop || [[$next_flop getMaster] getName] ni $scan_masters || [spare_cell $next_flop]} {
      continue
    }
    set hop [[$next_flop findITerm SI] getNet]
    set driver [driver_of $hop]
    if {$driver eq "" || [string match *BTerm* $driver]} {
      continue
    }
    set previous [$driver getInst]
    if {[[$previous getMaster] getName] ni $scan_masters || [[[$previous findITerm CLK] getNet] getName] ne [$leaf getName]} {
      continue
    }
    lassign [center $previous] px py
    lassign [center $next_flop] nx ny
    set added [expr {abs($px - $flop_x) + abs($py - $flop_y) + abs($nx - $flop_x) + abs($ny - $flop_y) - abs($px - $nx) - abs($py - $ny)}]
    if {$best eq "" || $added < [lindex $best 0]} {
      set best [list $added $previous $next_flop $hop]
    }
  }
  if {$best eq ""} {
    error "eco: no hop between two flops of leaf [$leaf getName]"
  }
  return $best
}

# Every chain walked back from its scan output, its length logged as the stitch logs it, with the
# inversion from input to output, which one more flop flips.
proc log_chains {} {
  set block [ord::get_db_block]
  set scan_masters [dict values $::scan_flop_map]
  set chain_count 0
  while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
    incr chain_count
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops 0
    set inversions 0
    while {1} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        error "eco: chain $chain is broken at [$net getName]"
      }
      if {[string match *BTerm* $driver]} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {$master in $scan_masters} {
        incr flops
        incr inversions
        set net [[$inst findITerm SI] getNet]
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        if {[string match INV* $master]} {
          incr inversions
        }
        set net [[$inst findITerm A] getNet]
      } else {
        error "eco: chain $chain passes through [$inst getName] ($master)"
      }
      if {$net eq "NULL"} {
        error "eco: chain $chain has an open scan input at [$inst getName]"
      }
    }
    if {[$driver getName] ne "scan_in\[$chain\]"} {
      error "eco: chain $chain starts at [$driver getName]"
    }
    puts "scan: chain $chain has $flops flops, [expr {$inversions % 2 ? {inverted} : {not inverted}}] end to end"
  }
}

# The edited nets are routed after an incremental global route was started. Nets that lost a pin lose
# their wires, which still end on that pin; the others keep theirs and the router joins the new pins to
# them. A router violation or a wiring fault stops the stage before anything is written; the kit has
# no antenna rules, as the finish stage checks, so no antenna check runs.
proc route_edits {stripped_nets} {
  foreach net $stripped_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set report $::reports/7_eco_drc.rpt
  detailed_route -output_drc $report -bottom_routing_layer $::min_signal_layer \
    -top_routing_layer $::max_signal_layer -verbose 1
  set violations 0
  if {[file exists $report]} {
    set drc [open $report]
    set violations [regexp -all -line {^violation type} [read $drc]]
    close $drc
  }
  puts "eco: $violations router violations"
  set opens [check_wiring]
  puts "eco: $opens wiring faults"
  if {$violations != 0 || $opens != 0} {
    error "eco: $violations router violations and $opens wiring faults"
  }
}

# COUNTS
# Cells added, removed, moved and resized against the start states, leaving out the masters given.
proc cell_changes {start skip} {
  set added 0
  set moved 0
  set resized 0
  set now [cell_states $skip]
  dict for {name state} $now {
    if {![dict exists $start $name]} {
      incr added
      continue
    }
    set start_state [dict get $start $name]
    if {[lindex $state 0] ne [lindex $start_state 0]} {
      incr resized
    }
    if {[lrange $state 1 end] ne [lrange $start_state 1 end]} {
      incr moved
    }
  }
  set removed [llength [lmap name [dict keys $start] {expr {[dict exists $now $name] ? [continue] : $name}}]]
  return [list $added $removed $moved $resized]
}

# The signal nets whose wiring differs from the start summaries, new nets included, in a report.
proc rerouted_nets {start} {
  set names {}
  dict for {name wiring} [net_wirings] {
    if {![dict exists $start $name] || [dict get $start $name] ne $wiring} {
      lappend names $name
    }
  }
  set out [open $::reports/7_eco_rerouted.txt w]
  puts $out [join [lsort $names] \n]
  close $out
  return $names
}

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the router's patches. The timing
# netlist leaves out the cells that have no Liberty view. The extraction is read back for the reports.
proc write_eco_views {fill_cells} {
  write_def $::eco_out/7_eco.def
  write_db $::eco_out/7_eco.odb
  write_verilog -remove_cells [list {*}$fill_cells $::tap_cell] $::eco_out/7_eco.v
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::eco_out/7_eco.spef
  read_spef $::eco_out/7_eco.spef
  report_latencies $::tree_clocks
  report_scenes 7_eco
}
