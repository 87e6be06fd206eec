# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 and M6 straps over the logic, M7 to reach the M8 and M9 mesh that the bumps feed.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  set strap [set strap_[string tolower $layer]]
  add_pdn_stripe -grid core -layer $layer \
    -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRID
# The macros' supply stripes are on M4. Their own M5 and M6 straps are denser than the core's,
# because the buffer rows draw about 2 W/mm2. Masters in macro_grid_groups get a grid of their own; the
# rest share this one.
set macro_halos [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
set grouped_masters {}
foreach {grid_name masters group_m5 group_m6} $macro_grid_groups {
  define_pdn_grid -name $grid_name -voltage_domains CORE -macro -cells $masters -halo $macro_halos
  foreach layer {M5 M6} strap [list $group_m5 $group_m6] {
    add_pdn_stripe -grid $grid_name -layer $layer \
      -width [dict get $strap width] -spacing [dict get $strap spacing] \
      -pitch [dict get $strap pitch] -offset [dict get $strap offset]
  }
  add_pdn_connect -grid $grid_name -layers {M4 M5}
  add_pdn_connect -grid $grid_name -layers {M5 M6}
  add_pdn_connect -grid $grid_name -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
  lappend grouped_masters {*}$masters
}
set shared_masters {}
foreach master [list $buffer_master $fifo_master $descriptor_master] {
  if {$master ni $grouped_masters} {
    lappend shared_masters $master
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $shared_masters -halo $macro_halos
foreach layer {M5 M6} {
  set strap [set macro_strap_[string tolower $layer]]
  add_pdn_stripe -grid macros -layer $layer \
    -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

flow_hook pdn
pdngen
