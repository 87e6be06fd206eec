set top      $::env(TOP)
set build    $::env(BUILD)
set reports  $::env(REPORTS)
set platform $::env(PLATFORM)

# FLOORPLAN
set site               asap7sc7p5t
set site_width         0.054
set target_utilization 0.52   ;# cells, taps and macros over the core, after global placement
set core_size          {}     ;# core width and height in um; empty takes them from the netlist
set aspect_ratio       2.0    ;# core width over core height
set core_margin        2.16   ;# die edge to core edge, on the row, site and M4 track grids together
set macro_grid         0.048  ;# M4 track pitch, so macro pins land on tracks
set tap_cell           TAPCELL_ASAP7_75t_L
set tap_distance       25
set row_min_width      14     ;# shorter rows beside a macro get no tap, so none are kept

# Taps (1.1%) and the buffers of timing-driven global placement (3.1%) add this share to the synthesized
# cell area, as measured on the first placement of the whole RTL.
set placement_growth   1.04

# MACROS
set macro_halo         2.0
set buffer_master      fakeram_256x64
set fifo_master        fakeregfile_32x46
set descriptor_master  fakeram7_64x28
set buffer_field_start [expr {1.0 / 3.0}]  ;# share of the core width west of the buffer field, or east to end it at the core edge
set buffer_channel     8.0    ;# between the pin edges of a facing pair
set mouth_depth        6.0    ;# soft blockage in front of each channel
set fifo_column_offset 20.0   ;# core west edge to the FIFO column
set fifo_gap           4.032  ;# between stacked FIFO macros, two halos, on the M4 track pitch

# PINS
set pin_hor_layer      M4
set pin_ver_layer      M5
set pin_corner_space   2.0
set shim_pins_in_band  0      ;# 1 keeps the shim pins within the band between the buffer macro rows

# ROUTING LAYERS
# M8 and M9 carry only the supply mesh.
set min_signal_layer   M2
set max_signal_layer   M7
set min_clock_layer    M4

# ROUTE
set route_setup_floor  -20    ;# worst setup on global routes, in ps, under which detailed routing does not start

# POWER GRID
set rail_pitch         0.54
set strap_m5           {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
set strap_m6           {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set strap_m7           {width 0.544 spacing 0.128 pitch 5.4  offset 2.0}  ;# at least one pair over every FIFO macro
set strap_m8           {width 1.7   spacing 1.0   pitch 5.4  offset 2.0}  ;# 1.0 um at this width and run length
set strap_m9           {width 1.7   spacing 1.0   pitch 5.4  offset 2.0}  ;# halved after r07 read 6.2% VDD drop 50 um from the nearest bump
set macro_grid_halo    1.0    ;# inside the row halo, so the rails at the halo edge reach a strap
set macro_strap_m5     {width 0.216 spacing 0.072 pitch 2.7  offset 0.6}  ;# every strap lands inside the M4 stripes
set macro_strap_m6     {width 0.416 spacing 0.096 pitch 2.7  offset 0.3}
# Masters with a macro grid of their own: a name, the masters, and their M5 and M6 straps.
set macro_grid_groups  {}
# Stock via arrays from M6 to M7 and from M8 to M9 break the kit's cut spacing rules.
set cut_pitch_m6_m7    0.078
set cut_pitch_m8_m9    0.114

# IR ESTIMATE
set bump_pitch         50.0   ;# one bump of each rail per pitch, VSS offset by half a pitch
set bump_pad           16.0
set macro_power_mw     {fakeram_256x64 2.0 fakeregfile_32x46 0.8 fakeram7_64x28 0.3}
set supply_typical     0.70
set cell_activity      0.1    ;# toggles per clock cycle on every net, for the cells' power
set ir_limit_pct       {VDD 3.0 VSS 3.0}

# PLACEMENT
set place_density      0.60
set improve_rows       {}     ;# rows that detailed improvement may move a cell; empty leaves it free
set place_seed         1

# CLOCK TREE
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L

# SPARE CELLS
set spare_rows         {}     ;# y of each row of spare clusters in um; none places no spares
set spare_tight_slack  0      ;# ps of setup at global placement under which a path of a tight class counts

# SCAN
# Chains are numbered in this order, and chain k runs from scan_in[k] to scan_out[k].
set scan_domains       {clk_core 8 clk_otn 1 clk_reg 1}
set scan_flop_map      {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_band          10.0   ;# height of the serpentine bands inside a chain's slice
set scan_out_buffer    BUFx2_ASAP7_75t_L
set scan_in_buffer     BUFx4_ASAP7_75t_L
# First stage of gfe_sync2, whose register is named meta in every instance.
set sync_first_stage   {(^|\.)meta(\[[0-9]+\])?(\$.*)?$}
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L
set spare_prefix       spare_  ;# spare cells' names start with it

# SPEED GRADE
# A speed grade or a derivative keeps its overlay in a folder (FLOW_GRADE) with one file for each stage
# that it changes. A stage reads its files with flow_grade, after the settings, so an edit reruns the flow
# from the first stage that reads it. A file may set the settings anew and define a procedure grade_NAME,
# which flow_hook NAME runs at that step of a stage. A stage without a file, or a level without an
# overlay, runs as in 1.1.
proc flow_grade {args} {
  if {![info exists ::env(FLOW_GRADE)] || $::env(FLOW_GRADE) eq ""} {
    return
  }
  if {![file isdirectory $::env(FLOW_GRADE)]} {
    error "settings: no overlay folder $::env(FLOW_GRADE)"
  }
  foreach part $args {
    if {[file exists $::env(FLOW_GRADE)/$part.tcl]} {
      uplevel #0 [list source $::env(FLOW_GRADE)/$part.tcl]
    }
  }
}

proc flow_hook {name} {
  if {[llength [info procs ::grade_$name]] > 0} {
    uplevel #0 ::grade_$name
  }
}

# SHARED STEPS

proc read_libraries {} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# Reads the constraints and stops on any warning, so a name that matches nothing fails the run.
proc read_constraints {} {
  tee -variable sdc_log [list read_sdc $::env(SDC_FILE)]
  if {[regexp -line {^.*(Warning|\[WARNING).*$} $sdc_log line]} {
    error "constraints: $line"
  }
  set_dont_use $::env(DONT_USE_CELLS)
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# check_setup prints nothing on a clean design, so any line it prints stops the flow.
proc check_constraints {} {
  tee -variable setup_log {check_setup -verbose}
  if {[string trim $setup_log] ne ""} {
    error "constraints: check_setup found gaps, see the log"
  }
}

proc open_stage {name} {
  set_thread_count $::env(THREADS)
  read_libraries
  read_db $::build/$name.odb
  read_constraints
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::min_clock_layer-$::max_signal_layer
}

proc save_stage {name} {
  write_verilog $::build/$name.v
  write_def $::build/$name.def
  write_db $::build/$name.odb
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Cells, taps and macros over the core, as sign-off counts it.
proc utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
}

# A chain's last flop drives scan_out, so it must not be a synchronizer's first stage: the last flop
# that is not one is moved to the end. Both stitches use it.
proc end_chain_off_sync {order chain} {
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [regexp $::sync_first_stage [[lindex $order $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan: chain $chain holds only synchronizer first stages"
  }
  return [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

# Spare flops are tied low and have no clock. Both stitches leave them off the chains.
proc spare_cell {inst} {
  return [string equal -length [string length $::spare_prefix] $::spare_prefix [$inst getName]]
}

proc macros_of {master} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [$block findInst $name]
  }
  return $found
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *BTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
}

# Stops when a supply pin is left open or a grid is not joined to its pins. Before legal placement
# only the grid itself is checked, since cells are not yet on the rails.
proc check_supplies {args} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "supply: $open supply pins are not connected"
  }
  check_power_grid -net VDD {*}$args
  check_power_grid -net VSS {*}$args
}

# Stops on a macro outside the core, off the grid or over another one.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macro $name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
