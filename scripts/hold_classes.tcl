# Hold repair by path class: the failing hold endpoints of a stage before repair, and the hold buffers of
# a stage after it, each sorted into the classes of the clock offset plan (the specification, section
# "Clock trees"):
#   buffer macro, descriptor macro, register-file write side, register-file read side (macro inputs),
#   macro read (paths that start at a macro output), register to register, scan hop (scan inputs of the
#   flip-flops) and port (paths that start or end at a port).
# HOLD_ENDPOINTS_STAGE names a stage before hold repair, or HOLD_BUFFERS_STAGE a stage with the buffers and
# HOLD_SPEF the parasitics of the latter (else the placement estimate). HOLD_EARLIER names the netlist of
# an earlier stage, whose buffers are counted apart as "earlier". Results go to HOLD_OUT.
source flow/settings.tcl
source flow/backend.tcl

set out_file $::env(HOLD_OUT)
set classes {buffer_macro descriptor_macro regfile_write regfile_read macro_read reg_to_reg scan_hop port}
set macro_masters {fakeram_256x64 fakeregfile_32x46 fakeram7_64x28}
set regfile_write_pins {waddr_in wdata_in wmask_in wen_in}
set regfile_read_pins {raddr_in ren_in}

proc master_of {pin} {
  return [get_property [$pin instance] ref_name]
}

proc pin_port {pin} {
  return [$pin is_top_level_port]
}

# The class of a path by its endpoint pin and its startpoint pin.
proc path_class {end start} {
  if {[pin_port $end] || [pin_port $start]} {
    return port
  }
  set master [master_of $end]
  set name [get_property $end lib_pin_name]
  regsub {\[[0-9]+\]$} $name {} name
  switch -- $master {
    fakeram_256x64 { return buffer_macro }
    fakeram7_64x28 { return descriptor_macro }
    fakeregfile_32x46 {
      if {$name in $::regfile_write_pins} {
        return regfile_write
      }
      if {$name in $::regfile_read_pins} {
        return regfile_read
      }
      error "hold classes: unknown register-file pin [get_full_name $end]"
    }
  }
  if {[master_of $start] in $::macro_masters} {
    return macro_read
  }
  if {$name eq "SI"} {
    return scan_hop
  }
  return reg_to_reg
}

set out [open $out_file w]
puts $out "kind,scene,class,count,value"

# FAILING ENDPOINTS BEFORE REPAIR
# Every endpoint with negative hold slack at FF in each mode, with the worst path to it.
if {[info exists ::env(HOLD_ENDPOINTS_STAGE)] && $::env(HOLD_ENDPOINTS_STAGE) ne ""} {
  open_backend_stage $::env(HOLD_ENDPOINTS_STAGE) 1
  estimate_parasitics -placement
  # Below zero, and below the margin that hold repair keeps.
  foreach {kind margin} {failing 0 within_margin 8} {
  foreach scene {fast shift_fast slow shift_slow} {
    foreach class $classes {
      set count($class) 0
      set tns($class) 0.0
    }
    set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin -scenes $scene]
    foreach end $ends {
      set class [path_class [$end pin] [$end startpoint]]
      incr count($class)
      set tns($class) [expr {$tns($class) + [$end slack] * 1e12}]
    }
    set total 0
    foreach class $classes {
      puts $out [format "%s,%s,%s,%d,%.1f" $kind $scene $class $count($class) $tns($class)]
      incr total $count($class)
    }
    puts [format "hold classes: %s has %d endpoints under %s ps" $scene $total $margin]
    if {[llength $ends] != $total} {
      error "hold classes: $scene endpoints [llength $ends] were not all classed"
    }
  }
  }

# HOLD BUFFERS
# A buffer is classed by the endpoints behind it, through any logic, and by the driver ahead of it,
# through buffers only. A buffer whose endpoints fall in several classes takes the first in the list.
} elseif {[info exists ::env(HOLD_BUFFERS_STAGE)] && $::env(HOLD_BUFFERS_STAGE) ne ""} {
  open_backend_stage $::env(HOLD_BUFFERS_STAGE) 1
  if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
  } else {
    estimate_parasitics -placement
  }
  set earlier {}
  if {[info exists ::env(HOLD_EARLIER)] && $::env(HOLD_EARLIER) ne ""} {
    set netlist [open $::env(HOLD_EARLIER)]
    foreach name [regexp -all -inline {\mhold[0-9]+\M} [read $netlist]] {
      dict set earlier $name 1
    }
    close $netlist
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach class $classes {
    foreach stage {earlier later} {
      set buffers($class,$stage) 0
      set area($class,$stage) 0.0
    }
  }
  set shared 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} {
      continue
    }
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell [get_cells $name]
    set input [get_pins -of_objects $cell -filter "direction==input"]
    set output [get_pins -of_objects $cell -filter "direction==output"]
    # The driver ahead, through buffers
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"] 0]
    set driver_port [expr {$driver eq ""}]
    while {!$driver_port && [string match BUF* [master_of $driver]]} {
      set ahead [get_pins -of_objects [$driver instance] -filter "direction==input"]
      set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $ahead] -filter "direction==output"] 0]
      set driver_port [expr {$driver eq ""}]
    }
    # A buffer behind an input port serves a port path. Those of scan_en reach no endpoint in the
    # default mode, where the enable is held.
    set found {}
    if {$driver_port} {
      lappend found port
    } else {
      foreach end [get_fanout -from $output -endpoints_only -flat] {
        lappend found [path_class $end $driver]
      }
    }
    if {[llength $found] == 0} {
      error "hold classes: $name reaches no endpoint"
    }
    set class ""
    foreach candidate $classes {
      if {$candidate in $found} {
        set class $candidate
        break
      }
    }
    if {[llength [lsort -unique $found]] > 1} {
      incr shared
    }
    set stage [expr {[dict exists $earlier $name] ? "earlier" : "later"}]
    incr buffers($class,$stage)
    set area($class,$stage) [expr {$area($class,$stage) + $size}]
  }
  set total 0
  foreach class $classes {
    foreach stage {earlier later} {
      puts $out [format "buffers_%s,-,%s,%d,%.2f" $stage $class $buffers($class,$stage) $area($class,$stage)]
      incr total $buffers($class,$stage)
    }
  }
  puts $out [format "buffers_shared,-,-,%d,0" $shared]
  puts "hold classes: $total hold buffers, $shared reach endpoints of more than one class"
} else {
  error "hold classes: neither HOLD_ENDPOINTS_STAGE nor HOLD_BUFFERS_STAGE is set"
}
close $out
puts "hold classes: wrote $out_file"
