# SCAN CHAINS BY CLOCK LEAF
# Sourced by the tree stage once the tree is built. A shift hop between two flops on one leaf of the tree
# shares the whole clock path up to that leaf, so it meets hold without buffers, while a hop between two
# leaves carries their skew. The chains are stitched again in an order that keeps consecutive flops on
# one leaf: each domain's leaves are taken west to east by their centre and cut into the same chain
# lengths as the first stitch (so a leaf is split only where one chain ends). Each chain climbs the west
# half of its leaves and comes back down the east half, and runs through each leaf from the flop nearest
# to where it came in. Each scan input gets a buffer at its pin.

# Nearest-neighbour walk through a list of flops from a point; returns the flops in order.
proc walk_leaf {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      lassign [center $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    lassign [center $flop] x y
  }
  return $order
}

set restitch_block [ord::get_db_block]
set scan_masters [dict values $scan_flop_map]

# Leaves of each domain, with their flops
set leaf_flops {}
set spare_flops 0
foreach inst [$restitch_block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {[spare_cell $inst]} {
    incr spare_flops
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set port [clock_port $clock_iterm]
  if {![dict exists $scan_domains $port]} {
    error "scan restitch: [$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend leaf_flops $port [[$clock_iterm getNet] getName] $inst
}
if {$spare_flops > 0} {
  puts "scan restitch: $spare_flops spare flops left out of the chains"
}

set chain_index 0
set leaf_hops 0
set hops 0
dict for {port count} $scan_domains {
  # Leaves west to east by centre, then the flops of each leaf in a row
  set restitch_leaves {}
  set members [dict create]
  foreach {net inst} [dict get $leaf_flops $port] {
    dict lappend members $net $inst
  }
  dict for {net flops} $members {
    set sx 0
    set sy 0
    foreach flop $flops {
      lassign [center $flop] x y
      incr sx $x
      incr sy $y
    }
    lappend restitch_leaves [list $net [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}] $flops]
  }
  set restitch_leaves [lsort -integer -index 1 $restitch_leaves]
  set total [tcl::mathop::+ {*}[lmap leaf $restitch_leaves {llength [lindex $leaf 3]}]]
  set size [expr {int(ceil(double($total) / $count))}]

  # Cut into chains of the first stitch's lengths. A leaf is cut where a chain ends; each piece keeps
  # the centre of its leaf.
  set pieces {}
  set chain {}
  set room $size
  foreach leaf $restitch_leaves {
    lassign $leaf net x y flops
    set flops [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[center $flop]}]]
    while {[llength $flops] > 0} {
      set take [expr {min($room, [llength $flops])}]
      lappend chain [list $net $x $y [lmap flop [lrange $flops 0 [expr {$take - 1}]] {lindex $flop 0}]]
      set flops [lrange $flops $take end]
      incr room -$take
      if {$room == 0} {
        lappend pieces $chain
        set chain {}
        set room $size
      }
    }
  }
  if {[llength $chain] > 0} {
    lappend pieces $chain
  }
  if {[llength $pieces] != $count} {
    error "scan restitch: $port gives [llength $pieces] chains, expected $count"
  }

  foreach chain $pieces {
    # West half up, east half down, by the centres of the leaves
    set xs [lsort -integer [lmap piece $chain {lindex $piece 1}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach piece $chain {
      if {[lindex $piece 1] < $middle} {
        lappend west $piece
      } else {
        lappend east $piece
      }
    }
    set path [concat [lsort -integer -index 2 $west] [lsort -integer -decreasing -index 2 $east]]

    # The scan input is driven through a buffer at its pin, as the scan output is, so that the wire to
    # the chain's first flop is the block's own and not the neighbour's. Its first flop moved with this
    # stitch, and the wire left to the port made the timing model 2.9 ps optimistic in hold.
    set in_port [$restitch_block findBTerm "scan_in\[$chain_index\]"]
    set in_pin [lindex [$in_port getBPins] 0]
    set box [$in_pin getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set in_buffer [odb::dbInst_create $restitch_block [[ord::get_db] findMaster $scan_in_buffer] "scan_in_buffer_$chain_index"]
    set in_net [odb::dbNet_create $restitch_block "scan_in_buffered_$chain_index"]
    [$in_buffer findITerm A] connect [$in_port getNet]
    [$in_buffer findITerm Y] connect $in_net
    $in_buffer setLocation $x $y
    $in_buffer setPlacementStatus PLACED
    set order {}
    foreach piece $path {
      set flops [walk_leaf [lindex $piece 3] $x $y]
      lappend order {*}$flops
      lassign [center [lindex $flops end]] x y
    }

    set order [end_chain_off_sync $order $chain_index]

    # Stitch
    set previous $in_net
    set previous_leaf ""
    foreach flop $order {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$previous_leaf ne ""} {
        incr hops
        if {$leaf ne $previous_leaf} {
          incr leaf_hops
        }
      }
      set previous_leaf $leaf
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $restitch_block "[$flop getName]_scan"]
      }
      set previous [$output getNet]
    }
    set port_net [[$restitch_block findBTerm "scan_out\[$chain_index\]"] getNet]
    set buffer [[driver_of $port_net] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $previous
      }
    }
    puts "scan restitch: chain $chain_index has [llength $order] flops on [llength $path] leaves"
    incr chain_index
  }
}

puts "scan restitch: $hops hops, $leaf_hops between two leaves"
