source flow/settings.tcl
source flow/backend.tcl
flow_grade cts
open_backend_stage 3_3_placed
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The SRAM clock pins come off their nets before the tree is built, because the builder gives macros a
# tree of their own that arrives long before the registers. They go back on register leaves below.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set port [clock_port $iterm]
    if {$port eq ""} {
      continue
    }
    lappend macro_pins [list [$inst getName] [[$iterm getMTerm] getName] $port]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins held off the tree"

# TREE
set tree_skew          30
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none -max_skew $tree_skew
report_cts -out_file $reports/4_1_cts_tree.rpt
estimate_parasitics -placement
source flow/scan_restitch.tcl

# MACROS ON REGISTER LEAVES
# Each macro goes on the leaf whose driver is nearest. Leaves behind a clock gate are not used.
foreach entry $macro_pins {
  set port [lindex $entry 2]
  if {[info exists leaves($port)]} {
    continue
  }
  set leaves($port) {}
  dict for {net kind} [tree_nets $port] {
    if {$kind eq "leaf"} {
      lappend leaves($port) [list $net {*}[center [[driver_of $net] getInst]]]
    }
  }
}
foreach entry $macro_pins {
  lassign $entry inst_name pin_name port
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [center $iterm] pin_x pin_y
  set best ""
  foreach leaf $leaves($port) {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$best getName] [um $best_distance]]
}
estimate_parasitics -placement

# ROOT DELAY
# Each clock is brought up to the nominal insertion delay by a chain of buffers at its pin. clk_otn has
# few sinks near its pin, so its own tree is far shorter than the window its port registers must meet.
# The chain is the earliest part of the tree, where the offset stage hangs macros that must arrive
# early. Its stages are BUFx12, so that such loads slow the clock's other sinks little: with BUFx4
# stages a dozen macros on them moved the mean by 25 ps. With root_delay_spacing each stage stands that
# far west of the one after it, so that their current is spread over as many straps.
set core [$block getCoreArea]
foreach port $tree_clocks {
  set latencies [sink_latencies $port slow]
  set shortfall [expr {$nominal_latency - [mean [dict values $latencies]]}]
  set probe [lindex [dict keys $latencies] 0]
  set before [dict get $latencies $probe]
  lassign [center [lindex [[$block findBTerm $port] getBPins] 0]] pin_x pin_y
  set step 10.0
  set count 0
  while {$shortfall > $step / 2 && $count < 40} {
    set location [list [expr {max([um $pin_x] - $count * $root_delay_spacing, [um [$core xMin]] + 1.0)}] \
      [expr {[um [$core yMin]] + 1.0}]]
    set net [[$block findBTerm $port] getNet]
    insert_buffer -net [$net getName] -buffer_cell $root_delay_buffer -location $location \
      -buffer_name ${port}_root_delay -net_name ${port}_root
    estimate_parasitics -placement
    set now [pin_latency $port [get_pins $probe] slow]
    set step [expr {$now - $before}]
    set shortfall [expr {$shortfall - $step}]
    set before $now
    incr count
  }
  puts [format "cts: %s has %d root delay buffers, %.1f ps short of nominal" $port $count $shortfall]
}

# FAR MACROS
# A macro far from every register leaf hangs on a long wire and arrives late. Such a macro is placed by
# hand at the mean of its clock, like a sink with an offset of zero.
set macro_spread 25.0
foreach entry $macro_pins {
  lassign $entry inst_name pin_name port
  if {$port ni $tree_clocks} {
    continue
  }
  set sink "$inst_name/$pin_name"
  set mean [mean [dict values [sink_latencies $port slow]]]
  set latency [pin_latency $port [get_pins $sink] slow]
  if {abs($latency - $mean) > $macro_spread} {
    place_sink $sink $mean
    puts [format "cts: %s placed by hand, %.1f ps before and %.1f after, for a mean of %.1f" \
      $sink $latency [pin_latency $port [get_pins $sink] slow] $mean]
  }
}
detailed_placement
check_placement

# TRUNK RULE
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk 0
foreach port $tree_clocks {
  dict for {net kind} [tree_nets $port] {
    if {$kind eq "trunk"} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunk
    }
  }
}
puts "cts: $trunk trunk nets on the double rule"

# REPORTS
# The constraints were read before the tree, so slack here means little. It is reported after offsets.
estimate_parasitics -placement
report_latencies $tree_clocks
report_clock_skew > $reports/4_1_cts_skew.rpt

save_stage 4_1_cts
