# Run as: gatesyn tools/synth.tcl, with the inputs in the environment (see tools.mk)

set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# The standard cells come first so that their units (ps, fF) hold, and the macros last.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
set_thread_count $::env(SYNTH_THREADS)

# REGISTERS
# Sign-off compares registers by name, so none may be dropped, joined or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# DESIGN
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# The clock gates are instantiated by hand and carry scan_en on their test pin.
set clock_gates [get_cells -hierarchical -quiet *.u_icg]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# BUILD
# A resynthesis after an ECO's small change of the RTL builds the operators as the base's run did
# (SYNTH_LIKE names that run's choices), so that the proof against the base's layout stays within reach.
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -stages $out/stages {*}$like
write_netlist $out/$::env(SYNTH_TOP).v
write_register_record $out/registers.tsv
report_choices > $out/choices.txt

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_delay max -group_path_count 20 > $out/timing.rpt
