# CLOCK TREE
set tree_clocks            {clk_core clk_otn}
set nominal_latency        310.0  ;# ps at the slow corner, mean of the sinks without an offset
set clock_layers           M5-M7
set sink_driver            BUFx12_ASAP7_75t_L  ;# at the tap, for the long wire to the sink
set sink_driver_offset     0.0    ;# um from the tap toward the sink for that buffer
set sink_buffer            BUFx4_ASAP7_75t_L   ;# padding at the sink
set sink_reach             200.0  ;# um from a tree driver to a sink placed by hand
set sink_repeater_distance 70.0   ;# um between repeaters on the way to a far sink
set sink_tolerance         6.0    ;# ps either side of its target
set sink_tries             12
set sink_route_allowance   {}     ;# pattern, then ps, for sinks that routing moves otherwise than the clock's
set root_delay_buffer      BUFx12_ASAP7_75t_L
set root_delay_spacing     0.0    ;# um between root delay buffers along the south edge, westward; 0 stacks them at the pin
# Drive strengths that trim a sink's path, fastest last: the buffer at the sink and the one at the tap
# each take the one that brings the sink nearest its target.
set sink_trim_cells        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# ECO
set eco_hold_margin        5      ;# ps that hold repair on the routed design aims for
set eco_hold_floor         0      ;# ps under which routed hold starts that repair
set eco_slew_margin        0      ;# percent of each slew limit that repair on the routed design keeps in hand

# CORNERS AND MODES
# Both modes are loaded at both corners, so that repair sees the shift paths and the fast corner at once.
# The func scenes take the corner names, and shift gets its own two.
set mode_constraints       {func constraints/gfe_func.sdc shift constraints/gfe_shift.sdc}
set benign_warnings        {STA-1556 STA-3373}

# SHARED STEPS

proc read_modes {} {
  set first 1
  foreach {mode sdc} $::mode_constraints {
    tee -variable sdc_log [list read_sdc -mode $mode $sdc]
    foreach line [split $sdc_log \n] {
      if {![regexp {Warning|\[WARNING} $line]} {
        continue
      }
      if {[regexp {STA-[0-9]+} $line code] && $code in $::benign_warnings} {
        continue
      }
      error "constraints: $line"
    }
    if {!$first} {
      define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
      define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
    }
    set first 0
  }
  set_mode func
}

# Opens a saved stage at both corners and in both modes. Behind the tree the constraints are read with
# the tree built, so that port delays count from the registers' mean clock arrival.
proc open_backend_stage {name {tree_built 0}} {
  set_thread_count $::env(THREADS)
  define_corners slow fast
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $::build/$name.odb
  set ::clock_tree_built $tree_built
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  read_modes
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::clock_layers
}

# Latency of a clock's rising edge at a pin, midway between early and late as sign-off takes it.
proc pin_latency {clock pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Every rising-edge sink of a clock with its latency. Clock gates are left out, macros are counted.
proc sink_latencies {clock scene} {
  set found {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set latency [pin_latency $clock $pin $scene]
    if {$latency ne ""} {
      dict set found [get_full_name $pin] $latency
    }
  }
  return $found
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc report_latencies {clocks} {
  foreach clock $clocks {
    foreach scene {slow fast} {
      set values [dict values [sink_latencies $clock $scene]]
      if {[llength $values] == 0} {
        puts "latency $clock $scene: no sinks"
        continue
      }
      set values [lsort -real $values]
      puts [format "latency %s %s: sinks %d min %.1f mean %.1f max %.1f ps" \
        $clock $scene [llength $values] [lindex $values 0] [mean $values] [lindex $values end]]
    }
  }
}

# Worst slack and TNS of every scene, into the log and a summary report.
proc report_scenes {stage} {
  set summary $::reports/${stage}_summary.rpt
  set out [open $summary w]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach side {max min} {
      set slack [expr {[sta::worst_slack_scene [sta::find_scene $scene] $side] * 1e12}]
      set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side] * 1e12}]
      set line [format "%s %s %s: wns %.2f tns %.2f ps" $stage $scene [expr {$side eq "max" ? "setup" : "hold"}] $slack $tns]
      puts $line
      puts $out $line
    }
  }
  close $out
  report_checks -path_delay max -group_path_count 20 > $::reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 > $::reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_electrical.rpt
}

proc clock_of {pin} {
  foreach clock $::tree_clocks {
    if {[pin_latency $clock $pin slow] ne ""} {
      return $clock
    }
  }
  error "clock tree: [get_full_name $pin] is on neither tree"
}

# TREE WALKS

proc tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]}]
}

# Every net of a clock's tree with its kind: leaf (reaches a register), trunk (drives only tree cells)
# or gated (reaches only clock gates and other sinks).
proc tree_nets {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set kind trunk
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        set kind leaf
      } elseif {$kind eq "trunk"} {
        set kind gated
      }
    }
    dict set found $net $kind
  }
  return $found
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Every tree driver ahead of any clock gate is a tap, except the buffers of sinks placed by hand, so
# that each of those keeps its own path.
proc tree_drivers {clock} {
  set drivers {}
  dict for {net kind} [tree_nets $clock] {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *BTerm* $driver] || [string match sink_buffer* [[$driver getInst] getName]]} {
      continue
    }
    set output [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend drivers [list $output [pin_latency $clock $output slow] {*}[pin_location $output]]
  }
  return $drivers
}

# SINKS PLACED BY HAND
# A sink is brought to a target latency by hand, because the tree builder ignores latencies set on pins.
# It hangs on a tap of the tree that arrives before the target, with buffers at its pin for the rest.
# The first try within the tolerance stays, else the closest one is made again.

# A spot for a sink's buffer: the point itself, or where it lies over a macro or its keep-out, the
# nearest point of the core beside it. Buffers put over a macro were moved tens of microns by
# legalization, which made their sinks 10 to 12 ps late after the offset stage had placed them.
proc free_spot {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  set margin [expr {$::macro_halo + 1.0}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[um [$box xMin]] - $margin}]
    set y0 [expr {[um [$box yMin]] - $margin}]
    set x1 [expr {[um [$box xMax]] + $margin}]
    set y1 [expr {[um [$box yMax]] + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set best ""
    foreach spot [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
      lassign $spot sx sy
      lassign $core_box cx0 cy0 cx1 cy1
      if {$sx < $cx0 || $sx > $cx1 || $sy < $cy0 || $sy > $cy1} {
        continue
      }
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $sx $sy]
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  return [list $x $y]
}

# The sink's own buffer stands next to the tap, so that the wire to the sink does not load the trunk
# and slow the sinks around it, or sink_driver_offset along the way, so that the buffers of the sinks on
# one tap do not stand on one stretch of rail. A long way gets repeaters, since the macros' clock pins take 25 fF at
# the end of it.
proc hang {sink output pad_count} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $sink]
  $iterm disconnect
  $iterm connect [[$block findITerm [get_full_name $output]] getNet]
  set pin [get_pins $sink]
  lassign [pin_location $output] tap_x tap_y
  lassign [pin_location $pin] x y
  set driver_spot [list $tap_x $tap_y]
  set length [expr {hypot($x - $tap_x, $y - $tap_y)}]
  if {$::sink_driver_offset > 0 && $length > 0} {
    set share [expr {min($::sink_driver_offset, $length / 2) / $length}]
    set driver_spot [free_spot [expr {$tap_x + $share * ($x - $tap_x)}] [expr {$tap_y + $share * ($y - $tap_y)}]]
  }
  set buffers [list [insert_buffer -load_pins [list $pin] -buffer_cell $::sink_driver \
    -location $driver_spot -buffer_name sink_buffer -net_name sink_clock]]
  set repeaters [expr {int((abs($x - $tap_x) + abs($y - $tap_y)) / $::sink_repeater_distance)}]
  for {set i 1} {$i <= $repeaters} {incr i} {
    set share [expr {double($i) / ($repeaters + 1)}]
    lappend buffers [insert_buffer -load_pins [list $pin] -buffer_cell $::sink_driver \
      -location [free_spot [expr {$tap_x + $share * ($x - $tap_x)}] [expr {$tap_y + $share * ($y - $tap_y)}]] \
      -buffer_name sink_buffer -net_name sink_clock]
  }
  for {set i 0} {$i < $pad_count} {incr i} {
    lappend buffers [insert_buffer -load_pins [list $pin] -buffer_cell $::sink_buffer \
      -location [free_spot $x $y] -buffer_name sink_buffer -net_name sink_clock]
  }
  estimate_parasitics -placement
  return [lmap buffer $buffers {get_full_name $buffer}]
}

# The delay from a tap to the sink is taken as a fixed part and a part that grows with the distance. Each
# try is legalized before it is measured. The growth is learnt from each try, and the next tap is the one
# whose forecast comes closest to the target from below, so that a far sink climbs the tree in a few tries. Taps named in preferred (driver pins on
# the clock path of the registers that launch into the sink) go first: the clock path that the sink
# shares with them is credited back in hold, and a tap off their branch would lose that credit.
proc place_sink {sink target {preferred {}}} {
  set pin [get_pins $sink]
  set clock [clock_of $pin]
  lassign [pin_location $pin] x y
  set candidates {}
  foreach driver [tree_drivers $clock] {
    lassign $driver output latency driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$latency < $target && $distance <= $::sink_reach} {
      lappend candidates [list $output $latency $distance [expr {[get_full_name $output] in $preferred}]]
    }
  }
  if {[llength $candidates] == 0} {
    error "clock tree: no tree net within $::sink_reach um of $sink arrives before [format %.1f $target] ps"
  }
  set fixed 20.0
  set slope 0.8
  set best ""
  for {set tries 0} {$tries < $::sink_tries && [llength $candidates] > 0} {incr tries} {
    set ranked [lsort -integer -decreasing -index 4 [lsort -real -decreasing -index 3 [lmap candidate $candidates {
      lassign $candidate output tap distance own
      set forecast [expr {$tap + $fixed + $slope * $distance}]
      if {$forecast > $target + $::sink_tolerance} continue
      list $output $tap $distance $forecast $own
    }]]]
    if {[llength $ranked] == 0} {
      set ranked [lsort -real -increasing -index 3 [lmap candidate $candidates {
        lassign $candidate output tap distance own
        list $output $tap $distance [expr {$tap + $fixed + $slope * $distance}] $own
      }]]
    }
    lassign [lindex $ranked 0] output tap distance
    set candidates [lsearch -all -inline -not -index 0 $candidates $output]
    set buffers [hang $sink $output 0]
    set hung [llength $buffers]
    detailed_placement
    estimate_parasitics -placement
    set latency [pin_latency $clock $pin slow]
    set slope [expr {max(0.05, ($latency - $tap - $fixed) / max($distance, 1.0))}]
    # Each pad is a step of 30 to 40 ps, so the try is judged with every pad count on the way, and the
    # best of them is kept.
    set error [expr {abs($latency - $target)}]
    set pads 0
    while {$latency < $target - $::sink_tolerance && [llength $buffers] < 12} {
      lappend buffers [get_full_name [insert_buffer -load_pins [list $pin] -buffer_cell $::sink_buffer \
        -location [free_spot $x $y] -buffer_name sink_buffer -net_name sink_clock]]
      detailed_placement
      estimate_parasitics -placement
      set latency [pin_latency $clock $pin slow]
      if {abs($latency - $target) < $error} {
        set error [expr {abs($latency - $target)}]
        set pads [expr {[llength $buffers] - $hung}]
      }
    }
    puts [format "clock tree: %s tried on %s (%.1f ps, %.0f um%s), %.1f ps with %d buffers" \
      $sink [get_full_name $output] $tap $distance [expr {[get_full_name $output] in $preferred ? ", launch branch" : ""}] \
      $latency [llength $buffers]]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $output $pads]
    }
    if {$error <= $::sink_tolerance} {
      if {$pads == [llength $buffers] - $hung} {
        return [trim_sink $sink $target $buffers]
      }
      remove_buffers $buffers
      estimate_parasitics -placement
      return [trim_sink $sink $target [hang $sink $output $pads]]
    }
    remove_buffers $buffers
    estimate_parasitics -placement
  }
  return [trim_sink $sink $target [hang $sink [lindex $best 1] [lindex $best 2]]]
}

# Driver pins on the clock path of the registers that launch into a sink's data pins, each kept when it
# clocks at least half of those registers.
proc launch_branch {data_pins} {
  set block [ord::get_db_block]
  set counts {}
  set launchers 0
  foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
    if {[$start is_top_level_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [$start instance]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm CLK]] eq "NULL"} {
      continue
    }
    incr launchers
    set seen {}
    while {[set net [$iterm getNet]] ne "NULL" && [set driver [driver_of $net]] ne "" && ![string match *BTerm* $driver]} {
      set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      if {[dict exists $seen $name]} {
        break
      }
      dict set seen $name 1
      dict incr counts $name
      set iterm ""
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set iterm $input
        }
      }
      if {$iterm eq ""} {
        break
      }
    }
  }
  set branch {}
  dict for {name count} $counts {
    if {2 * $count >= $launchers} {
      lappend branch $name
    }
  }
  return $branch
}

# A tap and a count of pads reach a target in steps of 30 to 40 ps. The sink's buffers are legalized
# first, since legalization alone moved a far sink by 12 ps, and the buffer that drives the sink and the
# one at the tap are then sized, one after the other, to the drive strength that brings the sink nearest
# its target.
proc trim_sink {sink target buffers} {
  set pin [get_pins $sink]
  set clock [clock_of $pin]
  detailed_placement
  estimate_parasitics -placement
  foreach name [lsort -unique [list [lindex $buffers end] [lindex $buffers 0]]] {
    set inst [[ord::get_db_block] findInst $name]
    set best_master [[$inst getMaster] getName]
    set best_error [expr {abs([pin_latency $clock $pin slow] - $target)}]
    foreach master $::sink_trim_cells {
      if {$master eq [[$inst getMaster] getName]} {
        continue
      }
      replace_cell $name $master
      estimate_parasitics -placement
      set error [expr {abs([pin_latency $clock $pin slow] - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best_master $master
      }
    }
    if {[[$inst getMaster] getName] ne $best_master} {
      replace_cell $name $best_master
      detailed_placement
      estimate_parasitics -placement
    }
  }
  puts [format "clock tree: %s trimmed to %.1f ps for a target of %.1f" $sink [pin_latency $clock $pin slow] $target]
  return $buffers
}
