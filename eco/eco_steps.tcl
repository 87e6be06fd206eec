# Steps that the ECO stages share.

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
