source flow/settings.tcl
source flow/backend.tcl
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

# SINKS BY HAND
# Hanging sinks on the tree moves the mean a little, so the targets are set again after a first pass and
# the sinks that drifted out of the tolerance are placed once more.
set placed_buffers {}
for {set pass 1} {$pass <= 2} {incr pass} {
  dict for {sink offset} $offsets {
    set pin [get_pins $sink]
    set clock [clock_of $pin]
    set target [expr {$nominal($clock) + $offset}]
    if {[dict exists $placed_buffers $sink]} {
      if {abs([pin_latency $clock $pin slow] - $target) <= $sink_tolerance} {
        continue
      }
      remove_buffers [dict get $placed_buffers $sink]
      estimate_parasitics -placement
    }
    dict set placed_buffers $sink [place_sink $sink $target]
    puts [format "offsets: pass %d, %s at %.1f ps for a target of %.1f, %d buffers" \
      $pass $sink [pin_latency $clock $pin slow] $target [llength [dict get $placed_buffers $sink]]]
  }
  foreach clock $tree_clocks {
    set nominal($clock) [nominal_mean $clock]
  }
}
detailed_placement
check_placement

# RESULT
estimate_parasitics -placement
foreach clock $tree_clocks {
  set nominal($clock) [nominal_mean $clock]
}
# The check allows 15 ps against the extracted tree, and routing takes some of that.
set offset_limit 10.0
set missed {}
set result [open $reports/4_2_offsets.rpt w]
puts $result "sink,listed_ps,measured_ps"
dict for {sink offset} $offsets {
  set pin [get_pins $sink]
  set clock [clock_of $pin]
  set measured [expr {[pin_latency $clock $pin slow] - $nominal($clock)}]
  puts $result [format "%s,%s,%.1f" $sink $offset $measured]
  if {abs($measured - $offset) > $offset_limit} {
    lappend missed $sink
  }
  puts [format "offsets: %s listed %s measured %.1f ps" $sink $offset $measured]
}
close $result
if {[llength $missed] > 0} {
  error "offsets: [llength $missed] sinks are further than $offset_limit ps from their listed offset: $missed"
}
report_latencies $tree_clocks
report_scenes 4_2_offsets

save_stage 4_2_offsets
