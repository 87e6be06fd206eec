# Failing setup endpoints by path class, for the trial of a speed grade and for each lever after it
# (the specification, section "Speed grade 1.25 GHz"). Each endpoint with negative setup slack in the
# func mode at SS, and in the shift mode at SS, is put into the first class that fits its worst path:
#   shim_request     starts at a shim_request port (through the skid queue and the idle choice)
#   port             starts or ends at another port
#   buffer_macro_in  ends at a buffer macro (address, enables, write data)
#   descriptor_in    ends at the descriptor macro
#   regfile_in       ends at an input register file
#   regfile_read     starts at an input register file's read side
#   buffer_read      starts at a buffer macro (the read across the macro field)
#   descriptor_read  starts at the descriptor macro
#   extract          ends in the extraction (the frame-boundary recurrence)
#   delineate        ends in the delineation (its loop)
#   fifo             ends in the input FIFO's clk_core side
#   register_port    ends in the register unit
#   encode           ends in the encoder, its skid queue and descriptor store
#   other            ends anywhere else
#   scan             every failing endpoint of the shift mode
# SETUP_STAGE names the stage, SETUP_TREE is 1 behind the clock tree (else the clocks are ideal),
# SETUP_SPEF the parasitics (else the placement estimate). SETUP_SLACK_MAX (ps, 0 if unset) takes in
# every endpoint under it instead of the failing ones. The table goes to SETUP_OUT as CSV, and the worst
# path of each class to SETUP_OUT with .rpt for .csv. An endpoint left unclassed stops the run.
source flow/settings.tcl
source flow/backend.tcl
source flow/path_class.tcl

set stage $::env(SETUP_STAGE)
open_backend_stage $stage [expr {[info exists ::env(SETUP_TREE)] && $::env(SETUP_TREE) eq "1"}]
if {[info exists ::env(SETUP_SPEF)] && $::env(SETUP_SPEF) ne ""} {
  read_spef $::env(SETUP_SPEF)
} else {
  estimate_parasitics -placement
}

foreach class $classes {
  set count($class) 0
  set tns($class) 0.0
  set worst($class) ""
}
set slack_max 0
if {[info exists ::env(SETUP_SLACK_MAX)] && $::env(SETUP_SLACK_MAX) ne ""} {
  set slack_max $::env(SETUP_SLACK_MAX)  ;# in the libraries' time unit, ps
}
set found 0
foreach scene {slow shift_slow} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_max -scenes $scene]
  incr found [llength $ends]
  foreach end $ends {
    if {$scene eq "shift_slow"} {
      set class scan
    } else {
      set class [path_class [$end pin] [$end startpoint]]
    }
    set slack [expr {[$end slack] * 1e12}]
    incr count($class)
    set tns($class) [expr {$tns($class) + $slack}]
    if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
      set worst($class) [list $slack [get_full_name [$end startpoint]] [get_full_name [$end pin]] $scene]
    }
  }
}

set out_file $::env(SETUP_OUT)
set out [open $out_file w]
puts $out "class,ends,slack_sum_ps,worst_ps,worst_start,worst_end"
set total 0
foreach class $classes {
  incr total $count($class)
  if {$worst($class) eq ""} {
    puts $out [format "%s,0,0.0,,," $class]
    continue
  }
  lassign $worst($class) slack start end
  puts $out [format "%s,%d,%.1f,%.1f,%s,%s" $class $count($class) $tns($class) $slack $start $end]
}
close $out
if {$total != $found} {
  error "setup classes: $found endpoints found, $total classed"
}
puts "setup classes: $stage has $total setup endpoints under $slack_max ps"

set report [file rootname $out_file].rpt
set rpt [open $report w]
close $rpt
foreach class $classes {
  if {$worst($class) eq ""} {
    continue
  }
  lassign $worst($class) slack start end scene
  set rpt [open $report a]
  puts $rpt "#### $class: worst $slack ps"
  close $rpt
  set to [get_pins -quiet $end]
  if {$to eq ""} {
    set to [get_ports $end]
  }
  report_checks -path_delay max -scenes $scene -to $to -fields {slew cap fanout} -digits 1 >> $report
}
