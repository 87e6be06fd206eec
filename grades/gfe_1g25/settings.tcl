# LAYOUT SETTINGS OF THE 1.25 GHZ GRADE
# flow/settings.tcl sources this file when FLOW_GRADE names it. What it does not set is that of 1.1.

# OUTLINE
# The core of 1.1 (5,517 sites by 69 rows of 2.16 um), so that the pins, the macros, the power grid and
# the abstract are those of views/gfe.lef.
set core_size [list [expr {5517 * $site_width}] [expr {69 * $core_margin}]]

# PINS
# Each signal pin stands where the abstract of 1.1 has it (layer and shape), placed again after the
# stock pin placement, which follows the netlist.
set pin_abstract views/gfe.lef

proc grade_pins {} {
  set lef [open $::pin_abstract]
  set pin ""
  set signal 0
  set layer ""
  set placed 0
  foreach line [split [read $lef] \n] {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
        set signal 0
        set layer ""
      }
      USE {
        set signal [expr {[lindex $words 1] eq "SIGNAL"}]
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        if {$pin ne "" && $signal && $layer ne ""} {
          lassign [lrange $words 1 4] x0 y0 x1 y1
          place_pin -pin_name $pin -layer $layer \
            -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
          incr placed
          set pin ""
        }
      }
    }
  }
  close $lef
  set signals 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  if {$placed != $signals} {
    error "pins: $placed of $signals signal pins placed from $::pin_abstract"
  }
  puts "pins: $placed signal pins placed as in $::pin_abstract"
}

# POWER GRID
# The worst static drop lies on the input register files in the west column (2.59% on VDD with the grid
# of 1.1 at 800 ps), which draw the most current of any macro. Their M5 and M6 straps are twice as dense
# as the other macros', for twice the vias down to their M4 stripes; the M7 to M9 straps, which are the
# abstract's pin shapes, stay as they are.
set macro_grid_groups [list fifo_macros [list $fifo_master] \
  {width 0.216 spacing 0.072 pitch 1.35 offset 0.6} \
  {width 0.416 spacing 0.096 pitch 1.35 offset 0.3}]

# With that, the worst VSS node is in the logic just east of the register files (x 20 to 40 um, 1.17%
# on VSS). The core's M5 straps there get a second pair midway between the first, over the first eight
# pitches of the core.
set west_strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 3.0 count 8}

proc grade_pdn {} {
  set strap $::west_strap_m5
  add_pdn_stripe -grid core -layer M5 -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -number_of_straps [dict get $strap count]
}

# CLOCK OFFSETS
# In the grade's tree the register files' read clocks arrive later after routing and extraction than at
# the placement estimate (by 5.6 ps on register file 3, which ended 15.8 ps from its listed -20 ps with
# the allowance of 1.1), where the buffer macros arrive earlier. They are aimed 3 ps before their listed
# offset instead of 7 ps after it.
set sink_route_allowance {u_input_fifo.g_bank*.u_regfile.u_macro/rclk -3.0}

# FASTER FLAVOUR
# The grade's dont-use list bars SLVT. Setup repair alone may swap SLVT logic cells in; flops, latches and
# clock gates stay LVT, the tree's buffers are held by the stages, and hold repair pads with LVT.
set fast_vt_barred {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

proc grade_before_setup_repair {} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *_ASAP7_75t_SL]
  set_dont_use $::fast_vt_barred
}

proc grade_after_setup_repair {} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# FILL
# A gap beside an SLVT cell takes SLVT fill.
proc grade_fill {} {
  lappend ::fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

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

proc fast_vt_cells {} {
  return [llength [get_cells -quiet -filter "ref_name=~*_ASAP7_75t_SL"]]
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
    foreach inst [get_cells -quiet -filter "ref_name=~*_ASAP7_75t_SL"] {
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
