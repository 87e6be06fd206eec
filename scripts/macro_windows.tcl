# The timing around each macro clock pin, for sizing its clock offset: the pin's latency at SS and FF,
# and the worst setup slack at SS and hold slack at FF (both modes) of the paths into the pins that it
# clocks and of the paths out of them, with the launching register's clock arrival on the worst path.
# WINDOW_STAGE names the stage and WINDOW_SPEF its parasitics (else the placement estimate). One line per
# macro clock pin goes to WINDOW_OUT.
source flow/settings.tcl
source flow/backend.tcl
open_backend_stage $::env(WINDOW_STAGE) 1
if {[info exists ::env(WINDOW_SPEF)] && $::env(WINDOW_SPEF) ne ""} {
  read_spef $::env(WINDOW_SPEF)
} else {
  estimate_parasitics -placement
}

# Clock pin, clock, the data inputs it clocks and the outputs it launches, for each macro master.
set groups {
  fakeram_256x64    {{clk clk_core {addr_in ce_in we_in wd_in} {rd_out}}}
  fakeram7_64x28    {{clk clk_core {addr_in ce_in we_in wd_in} {rd_out}}}
  fakeregfile_32x46 {{wclk clk_otn {waddr_in wdata_in wmask_in wen_in} {}}
                     {rclk clk_core {raddr_in ren_in} {rdata_out}}}
}

# Worst slack of a side among the paths to or through some pins, in ps, with the clock latency of the
# launching register at the corner of the scene. Empty when no path is timed.
proc worst {side scenes direction pins corner} {
  set best ""
  foreach scene $scenes {
    set ends [find_timing_paths -path_delay $side -$direction $pins -group_path_count 1 \
      -endpoint_path_count 1 -scenes $scene]
    foreach end $ends {
      set slack [expr {[$end slack] * 1e12}]
      if {$best eq "" || $slack < [lindex $best 0]} {
        set start [$end startpoint]
        set launch ""
        if {![$start is_top_level_port]} {
          set clock_pin [get_pins -quiet -of_objects [$start instance] -filter "is_clock==1"]
          set clock [get_property [$end source_clk] name]
          if {[llength $clock_pin] > 0} {
            set launch [pin_latency $clock [lindex $clock_pin 0] $corner]
          }
        }
        set best [list $slack $launch [get_full_name $start] [get_full_name [$end pin]]]
      }
    }
  }
  return $best
}

proc field {values index {format %.1f}} {
  set value [lindex $values $index]
  return [expr {$value eq "" ? "" : [format $format $value]}]
}

set out [open $::env(WINDOW_OUT) w]
puts $out "sink,clock,latency_ss,latency_ff,setup_in_ss,launch_in_ss,hold_in_ff,launch_in_ff,hold_in_from,hold_in_to,setup_out_ss,hold_out_ff,hold_out_to"
foreach {master entries} $groups {
  foreach cell [get_cells -filter "ref_name == $master"] {
    set name [get_full_name $cell]
    foreach entry $entries {
      lassign $entry clock_pin clock inputs outputs
      set sink $name/$clock_pin
      set in_pins [get_pins [lmap pin $inputs {string cat $name/ $pin *}]]
      set setup_in [worst max slow to $in_pins slow]
      set hold_in [worst min {fast shift_fast} to $in_pins fast]
      set setup_out {}
      set hold_out {}
      if {[llength $outputs] > 0} {
        set out_pins [get_pins [lmap pin $outputs {string cat $name/ $pin *}]]
        set setup_out [worst max slow through $out_pins slow]
        set hold_out [worst min {fast shift_fast} through $out_pins fast]
      }
      puts $out [join [list $sink $clock \
        [format %.1f [pin_latency $clock [get_pins $sink] slow]] [format %.1f [pin_latency $clock [get_pins $sink] fast]] \
        [field $setup_in 0] [field $setup_in 1] [field $hold_in 0] [field $hold_in 1] \
        [lindex $hold_in 2] [lindex $hold_in 3] \
        [field $setup_out 0] [field $hold_out 0] [lindex $hold_out 3]] ,]
    }
  }
}
close $out
puts "macro windows: wrote $::env(WINDOW_OUT)"
