set work $::env(VIEW_WORK)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
if {$::env(VIEW_MODEL) ne ""} {
  read_liberty $::env(VIEW_MODEL)
  read_verilog $work/views_top.v
  link_design views_top
} else {
  read_verilog $::env(VIEW_NETLIST)
  link_design gfe
  read_spef $::env(VIEW_SPEF)
  report_parasitic_annotation
}
read_sdc $work/views_top.sdc

# PORT GROUPS
# Worst setup and hold slack of every group, from its inputs or to its outputs.
source $work/groups.tcl

proc worst {side direction ports} {
  if {$direction eq "from"} {
    set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -sort_by_slack]
  }
  set slacks [lmap end $ends {get_property $end slack}]
  if {[llength $slacks] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

set output [open $work/slack.csv w]
puts $output "group,setup_ps,hold_ps"
foreach {group direction names} $groups {
  set ports [get_ports $names]
  set setup [worst max $direction $ports]
  set hold [worst min $direction $ports]
  puts "group $group: setup $setup hold $hold"
  puts $output "$group,$setup,$hold"
}
close $output
