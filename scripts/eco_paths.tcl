# Setup slack at SS of the worst path through each named net (and to a pin where one is given), on a
# layout's netlist and extraction with 5% OCV, as "net,to,slack_ps" lines in PATHS_OUT.
foreach lib $env(PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $env(PATHS_NETLIST)
link_design $env(PATHS_TOP)
read_sdc $env(PATHS_SDC)
read_spef $env(PATHS_SPEF)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set out [open $env(PATHS_OUT) w]
puts $out "net,to,slack_ps"
foreach {net to} $env(PATHS_LIST) {
  set options [list -path_delay max -through [get_nets $net] -group_path_count 1]
  if {$to ne "-"} {
    lappend options -to [get_pins $to]
  }
  set ends [find_timing_paths {*}$options]
  if {[llength $ends] == 0} {
    error "paths: no path through $net"
  }
  puts $out [format "%s,%s,%.1f" $net $to [expr {[[lindex $ends 0] slack] * 1e12}]]
}
close $out
