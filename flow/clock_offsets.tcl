source flow/settings.tcl
source flow/backend.tcl
flow_grade cts offsets
open_backend_stage 4_1_cts 1
estimate_parasitics -placement

# OFFSET LIST
set offsets {}
set list_file [open $::env(CLOCK_OFFSETS)]
gets $list_file header
while {[gets $list_file line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] sink offset
  if {[llength [get_pins -quiet $sink]] != 1} {
    error "offsets: $sink is not a pin of the design"
  }
  dict set offsets $sink $offset
}
close $list_file
puts "offsets: [dict size $offsets] sinks listed"

# NOMINAL ARRIVAL
# Offsets count from the mean latency of the clock's sinks that have none.
proc nominal_mean {clock} {
  set values {}
  dict for {sink latency} [sink_latencies $clock slow] {
    if {![dict exists $::offsets $sink]} {
      lappend values $latency
    }
  }
  return [mean $values]
}

foreach clock $tree_clocks {
  set nominal($clock) [nominal_mean $clock]
  puts [format "offsets: %s sinks without an offset arrive at %.1f ps on average" $clock $nominal($clock)]
}

# DATA PINS
# The pins that each macro clock pin clocks in. Their launching registers' clock path gives the taps
# that a sink prefers; any other sink takes all its inputs but the clock.
set data_pins_of {
  fakeram_256x64/clk     {addr_in* ce_in we_in wd_in*}
  fakeram7_64x28/clk     {addr_in* ce_in we_in wd_in*}
  fakeregfile_32x46/wclk {waddr_in* wdata_in* wmask_in* wen_in}
  fakeregfile_32x46/rclk {raddr_in* ren_in}
}
proc data_pins {sink} {
  set pin [get_pins $sink]
  set cell [$pin instance]
  set key "[get_property $cell ref_name]/[get_property $pin lib_pin_name]"
  set name [get_full_name $cell]
  if {[dict exists $::data_pins_of $key]} {
    return [get_pins [lmap pattern [dict get $::data_pins_of $key] {string cat $name / $pattern}]]
  }
  return [get_pins -of_objects $cell -filter "direction==input && is_clock==0"]
}
set branches {}
dict for {sink offset} $offsets {
  dict set branches $sink [launch_branch [data_pins $sink]]
  puts "offsets: $sink has [llength [dict get $branches $sink]] taps on its launch branch"
}

# ROUTING ALLOWANCE
# The listed offsets are those of the extracted tree. At the placement estimate the hand-placed sinks of
# clk_core read later against the other sinks than after routing and extraction: by 7.7 ps on the
# sixteen buffer macros and 5.0 ps on the whole list in run r21, whose clk_otn sinks moved by +1.5 ps.
# Each target at this stage is therefore the listed offset plus the clock's allowance.
set route_allowance {clk_core 7.0 clk_otn 0.0}
# Sinks that match a pattern of sink_route_allowance take its allowance instead.
proc allowance_of {sink clock} {
  foreach {pattern value} $::sink_route_allowance {
    if {[string match $pattern $sink]} {
      return $value
    }
  }
  return [dict get $::route_allowance $clock]
}

# SINKS BY HAND
# Hanging sinks on the tree moves the mean a little, so the targets are set again after each pass and
# the sinks that drifted out of the tolerance are placed once more. Legalization then moves the sinks'
# buffers, which were put at the taps and the sinks without regard to the rows, so the last passes come
# after it and are legalized again.
set placed_buffers {}
proc place_pass {pass} {
  foreach clock $::tree_clocks {
    set ::nominal($clock) [nominal_mean $clock]
  }
  set placed 0
  dict for {sink offset} $::offsets {
    set pin [get_pins $sink]
    set clock [clock_of $pin]
    set target [expr {$::nominal($clock) + $offset + [allowance_of $sink $clock]}]
    if {[dict exists $::placed_buffers $sink]} {
      if {abs([pin_latency $clock $pin slow] - $target) <= $::sink_tolerance} {
        continue
      }
      remove_buffers [dict get $::placed_buffers $sink]
      estimate_parasitics -placement
    }
    dict set ::placed_buffers $sink [place_sink $sink $target [dict get $::branches $sink]]
    incr placed
    puts [format "offsets: pass %d, %s at %.1f ps for a target of %.1f, %d buffers" \
      $pass $sink [pin_latency $clock $pin slow] $target [llength [dict get $::placed_buffers $sink]]]
  }
  return $placed
}
for {set pass 1} {$pass <= 3} {incr pass} {
  place_pass $pass
}
for {} {$pass <= 6} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  if {[place_pass $pass] == 0} {
    break
  }
}
detailed_placement
check_placement

# RESULT
estimate_parasitics -placement
foreach clock $tree_clocks {
  set nominal($clock) [nominal_mean $clock]
}
# The check allows 15 ps against the extracted tree, and routing moves a sink by up to 6 ps more than
# the allowance (run r21).
set offset_limit 8.0
set missed {}
set result [open $reports/4_2_offsets.rpt w]
puts $result "sink,listed_ps,aimed_ps,measured_ps"
dict for {sink offset} $offsets {
  set pin [get_pins $sink]
  set clock [clock_of $pin]
  set measured [expr {[pin_latency $clock $pin slow] - $nominal($clock)}]
  set aim [expr {$offset + [allowance_of $sink $clock]}]
  puts $result [format "%s,%s,%.1f,%.1f" $sink $offset $aim $measured]
  if {abs($measured - $aim) > $offset_limit} {
    lappend missed $sink
  }
  puts [format "offsets: %s listed %s aimed %.1f measured %.1f ps" $sink $offset $aim $measured]
}
close $result
if {[llength $missed] > 0} {
  error "offsets: [llength $missed] sinks are further than $offset_limit ps from their listed offset: $missed"
}
report_latencies $tree_clocks
report_scenes 4_2_offsets

save_stage 4_2_offsets
