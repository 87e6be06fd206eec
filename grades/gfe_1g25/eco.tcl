# VT RECOVERY
# Once the routed design meets setup, the ECO stage first gives SLVT cells with slack back to LVT, whose
# cells have the same footprint and pins, so no wire changes. Cells go back in bands of falling slack
# at their outputs; after each band the cells of that band on every path under the floor are made SLVT
# again, until no path is; where none of the band stands on or beside such a path, the whole band goes
# back and recovery ends. The floor is 15 ps of setup on the router's extraction, or 0.5 ps under the
# slack at the start where that is less.
set vt_recovery_floor 15.0
set vt_recovery_rounding 0.5  ;# ps that a full update of the timer may read below an incremental one
set vt_recovery_bands {120 90 70 55 45 38 32 27}

# Spare cells are never swapped: their SLVT gates are held for a later fix.
proc fast_vt_logic {} {
  return [lmap inst [get_cells -quiet -filter "ref_name=~*_ASAP7_75t_SL"] {
    if {[string match ${::spare_prefix}* [get_full_name $inst]]} continue
    set inst
  }]
}

proc fast_vt_cells {} {
  return [llength [fast_vt_logic]]
}

proc setup_wns {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
}

proc output_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap_flavour {insts from to} {
  foreach inst $insts {
    set master [regsub "_ASAP7_75t_$from\$" [get_property $inst ref_name] "_ASAP7_75t_$to"]
    replace_cell $inst [get_lib_cells */$master]
  }
}

# The cells given back on a path under the floor: the recovered cells on it, or where there are none,
# those that load its nets (an LVT input can load a net differently).
proc recovered_on {end recovered} {
  set found {}
  set pins [[$end path] pins]
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $recovered $name]} {
      dict set found $name [dict get $recovered $name]
    }
  }
  if {[dict size $found] == 0} {
    foreach pin $pins {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==input"] {
        set name [get_full_name [$load instance]]
        if {[dict exists $recovered $name]} {
          dict set found $name [dict get $recovered $name]
        }
      }
    }
  }
  return $found
}

proc grade_eco_start {} {
  set before [fast_vt_cells]
  set start [setup_wns]
  set floor [expr {min($::vt_recovery_floor, $start - $::vt_recovery_rounding)}]
  set recovered {}
  set stop 0
  grade_before_setup_repair
  foreach band $::vt_recovery_bands {
    if {$stop} {
      break
    }
    set batch {}
    foreach inst [fast_vt_logic] {
      if {[output_slack $inst] > $band} {
        dict set batch [get_full_name $inst] $inst
      }
    }
    swap_flavour [dict values $batch] SL L
    set recovered [dict merge $recovered $batch]
    set taken_back 0
    while {[setup_wns] < $floor} {
      set back {}
      foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
          -slack_max $floor -scenes slow] {
        set back [dict merge $back [recovered_on $end $recovered]]
      }
      if {[dict size $back] == 0} {
        # Nothing of the band stands on or beside the paths: the whole band goes back, which restores
        # the timing before it, and recovery ends there.
        swap_flavour [dict values $batch] L SL
        foreach name [dict keys $batch] {
          dict unset recovered $name
        }
        puts [format "vt recovery: band %s ps taken back whole, %d cells" $band [dict size $batch]]
        set batch {}
        set stop 1
        break
      }
      swap_flavour [dict values $back] L SL
      foreach name [dict keys $back] {
        dict unset recovered $name
      }
      incr taken_back [dict size $back]
    }
    puts [format "vt recovery: band %s ps, %d cells to LVT, %d taken back, setup %.1f ps" \
      $band [dict size $batch] $taken_back [setup_wns]]
  }
  grade_after_setup_repair
  if {[setup_wns] < $floor} {
    error [format "vt recovery: setup %.1f ps, under the floor of %.1f ps" [setup_wns] $floor]
  }
  puts [format "vt recovery: SLVT cells %d before, %d after; setup %.1f ps before, %.1f ps after" \
    $before [fast_vt_cells] $start [setup_wns]]
}

# HOLD ON THE ROUTED DESIGN
# The route stage repairs hold to 12 ps on global routes, and detailed routing takes about 10 ps of it,
# which left 1.3 ps at sign-off on scan_in[9] in shift at FF (run r36). Hold is repaired here whenever
# it is under 10 ps on the router's extraction, which reads up to 4.4 ps better than sign-off's at FF.
set eco_hold_margin 10
set eco_hold_floor  $eco_hold_margin
