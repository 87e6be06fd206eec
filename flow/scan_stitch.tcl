source flow/settings.tcl
open_stage 3_1_global
set block [ord::get_db_block]

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
  }
  return [$iterm getNet]
}

# DOMAINS
set scan_masters [dict values $scan_flop_map]
set domains {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {[spare_cell $inst]} {
    incr spare_flops
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_domains $port]} {
    error "scan: [$inst getName] is clocked from '$port', which has no chain"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {$spare_flops > 0} {
  puts "scan: $spare_flops spare flops left out of the chains"
}

# ORDER
# A domain's flops are cut into one slice per chain by x. Each chain climbs the west half of its
# slice and comes back down the east half in serpentine bands, so both ends lie near the south
# edge where the scan pins are.
set band [dbu $scan_band]
set chains {}
dict for {port count} $scan_domains {
  if {![dict exists $domains $port]} {
    error "scan: no scan flops on $port"
  }
  set flops [lsort -integer -index 1 [dict get $domains $port]]
  set size [expr {int(ceil(double([llength $flops]) / $count))}]
  for {set k 0} {$k < $count} {incr k} {
    set slice [lsort -integer -index 1 [lrange $flops [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]]
    set half [expr {[llength $slice] / 2}]
    set climb {}
    foreach flop [lrange $slice 0 [expr {$half - 1}]] {
      set row [expr {[lindex $flop 2] / $band}]
      set key [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
      lappend climb [list [lindex $flop 0] $row $key]
    }
    set descend {}
    foreach flop [lrange $slice $half end] {
      set row [expr {[lindex $flop 2] / $band}]
      set key [expr {$row % 2 ? [lindex $flop 1] : -[lindex $flop 1]}]
      lappend descend [list [lindex $flop 0] $row $key]
    }
    set order {}
    foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $climb]] {
      lappend order [lindex $flop 0]
    }
    foreach flop [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $descend]] {
      lappend order [lindex $flop 0]
    }

    lappend chains [end_chain_off_sync $order "$k on $port"]
  }
}

# STITCH
set index 0
foreach order $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $flop]
  }

  # The scan output is driven through a buffer, replacing the tie that synthesis left there.
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [driver_of $port_net]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set buffer_input $iterm
      }
    }
    $buffer_input disconnect
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$index"]
    [$buffer findITerm Y] connect $port_net
    set buffer_input [$buffer findITerm A]
  }
  $buffer_input connect $previous
  set box [[lindex $order end] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "scan: chain $index has [llength $order] flops"
  incr index
}

# Ties left with no load go.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
global_connect

# SCAN ENABLE TREE
# The enable reaches every scan flop and clock gate through buffers clustered by place, at most
# scan_enable_fanout loads each, level by level up to the port.
proc clusters {loads} {
  if {[llength $loads] <= $::scan_enable_fanout} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]]] [clusters [lrange $sorted $half end]]]
}

unset_dont_touch [get_nets scan_en]
set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
  set box [[$iterm getInst] getBBox]
  lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
set level 0
while {[llength $loads] > $scan_enable_fanout} {
  set inputs {}
  set index 0
  foreach cluster [clusters $loads] {
    set name "scan_enable_${level}_$index"
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
    set x 0
    set y 0
    foreach load $cluster {
      lassign $load iterm load_x load_y
      $iterm disconnect
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan: scan_en level $level has $index buffers"
  set loads $inputs
  incr level
}
foreach load $loads {
  set iterm [lindex $load 0]
  if {[$iterm getNet] ne $enable_net} {
    $iterm disconnect
    $iterm connect $enable_net
  }
}
global_connect

save_stage 3_2_stitched
