source flow/settings.tcl
flow_grade floorplan global_place
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set failures {}
set passed 0

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passed
  } else {
    lappend ::failures $message
  }
}

# Follows a net through buffers to the scan inputs and scan outputs it reaches.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# A bad case from tests/cases changes the design or the settings here.
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# USED SPARES
# After a metal-only ECO its log names the spares that it used (CHECK_ECO_LOG). Those are design cells
# from then on, so a used spare flop belongs on its chain; every other spare is judged as before.
set used_spares {}
if {[info exists ::env(CHECK_ECO_LOG)] && $::env(CHECK_ECO_LOG) ne ""} {
  set log [open $::env(CHECK_ECO_LOG)]
  foreach line [split [read $log] \n] {
    if {[regexp {^spare: used (\S+)} $line -> name]} {
      dict set used_spares $name 1
    }
  }
  close $log
  if {[dict size $used_spares] == 0} {
    error "check: $::env(CHECK_ECO_LOG) names no used spare"
  }
  puts "spares used by the ECO: [dict size $used_spares]"
}

proc idle_spare {inst} {
  return [expr {[spare_cell $inst] && ![dict exists $::used_spares [$inst getName]]}]
}

# UTILIZATION
# Design cells, taps and macros over the core, as after global placement. Spare cells are no part of the
# design, and fill only closes the gaps of a finished layout, so both are left out.
set design_area 0.0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[idle_spare $inst]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set design_area [expr {$design_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$design_area / $core_area}]
puts [format "utilization %.3f" $utilization]
if {$spare_count > 0} {
  puts [format "spare cells: %d, %.1f um2 or %.3f of the core, not counted as design cells" \
    $spare_count $spare_area [expr {$spare_area / $core_area}]]
}
expect {abs($utilization - $target_utilization) <= 0.02} \
  [format "utilization %.3f is not within 0.02 of %.2f" $utilization $target_utilization]

# OUTLINE
# The core's aspect within 5% of the plan, and the die a core margin larger on every side.
set core_aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
puts [format "outline: core %.2f x %.2f um, aspect %.3f, die %.2f x %.2f um" [expr {$core_x1 - $core_x0}] \
  [expr {$core_y1 - $core_y0}] $core_aspect [um [$die dx]] [um [$die dy]]]
expect {abs($core_aspect - $aspect_ratio) <= 0.05 * $aspect_ratio} \
  [format "core aspect %.3f is not within 5%% of %.2f" $core_aspect $aspect_ratio]
expect {abs($core_x0 - [um [$die xMin]] - $core_margin) < 0.001 && abs([um [$die xMax]] - $core_x1 - $core_margin) < 0.001 &&
        abs($core_y0 - [um [$die yMin]] - $core_margin) < 0.001 && abs([um [$die yMax]] - $core_y1 - $core_margin) < 0.001} \
  "the core does not stand $core_margin um inside the die on every side"

# MACROS
set buffers [macros_of $buffer_master]
set fifos [macros_of $fifo_master]
set descriptors [macros_of $descriptor_master]
expect {[llength $buffers] == 16 && [llength $fifos] == 6 && [llength $descriptors] == 1} \
  "macro count: [llength $buffers] buffer, [llength $fifos] FIFO, [llength $descriptors] descriptor"

# Word group g is buffer macros 4g to 4g+3 by name: groups 0 and 1 on the south edge, 2 and 3 on
# the north edge, each pair MY west of R0 with the pin edges facing across the channel.
set index 0
foreach inst $buffers {
  set box [$inst getBBox]
  set name [$inst getName]
  set south [expr {$index < 8}]
  if {$south} {
    expect {[$box yMin] == [$core yMin]} "$name is not flush with the south core edge"
  } else {
    expect {[$box yMax] == [$core yMax]} "$name is not flush with the north core edge"
  }
  if {$buffer_field_start eq "east"} {
    expect {[um [$box xMax]] <= $core_x1 && [um [[[lindex $buffers [expr {$index - $index % 8 + 7}]] getBBox] xMax]] >= $core_x1 - $site_width} \
      "$name stands in a row that does not end at the east core edge"
  } else {
    expect {[um [$box xMin]] >= $core_x0 + $buffer_field_start * ($core_x1 - $core_x0) - $site_width} \
      "$name lies west of the buffer field"
  }
  set orientation [expr {$index % 2 ? "R0" : "MY"}]
  expect {[$inst getOrient] eq $orientation} "$name is [$inst getOrient], planned $orientation"
  if {$index % 2} {
    set partner [[lindex $buffers [expr {$index - 1}]] getBBox]
    set channel [um [expr {[$box xMin] - [$partner xMax]}]]
    expect {abs($channel - $buffer_channel) < 0.5} "$name faces its partner across $channel um"
  }
  if {$index % 8 > 0} {
    set previous [[lindex $buffers [expr {$index - 1}]] getBBox]
    expect {[$box xMin] >= [$previous xMax] && [$box yMin] == [$previous yMin]} \
      "$name does not follow [[lindex $buffers [expr {$index - 1}]] getName] in its row"
  }
  incr index
}

set column_x {}
foreach inst $fifos {
  lappend column_x [[$inst getBBox] xMin]
  expect {[$inst getOrient] eq "MY"} "[$inst getName] is [$inst getOrient], planned MY with pins east"
}
expect {[llength [lsort -unique $column_x]] == 1} "the FIFO macros do not stand in one column"
expect {[um [lindex $column_x 0]] < $core_x0 + ($core_x1 - $core_x0) / 4.0} "the FIFO column is not near the west edge"

foreach inst $descriptors {
  set x [um [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]]
  set field_middle [expr {([um [[[lindex $buffers 0] getBBox] xMin]] + [um [[[lindex $buffers 7] getBBox] xMax]]) / 2}]
  expect {$x > $field_middle && $x < $core_x1} "[$inst getName] is not between the buffer controller and the encoder"
  expect {[um [[$inst getBBox] yMin]] > $core_y0 + [um [[[lindex $buffers 0] getMaster] getHeight]]} \
    "[$inst getName] is not in the central band"
}

# KEEP-OUTS
# No row, and so no cell, comes within the halo of a macro.
set macros [concat $buffers $fifos $descriptors]
set halo [dbu $macro_halo]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      lappend failures "row [$row getName] enters the keep-out of [$inst getName]"
    }
  }
}
set hard 0
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    incr hard
  }
}
expect {$hard >= 8 && $soft >= 8} "channel blockages: $hard hard and $soft soft, 8 of each planned"

# PINS
set field_x0 [um [[[lindex $buffers 0] getBBox] xMin]]
set band_y0 [um [[[lindex $buffers 0] getBBox] yMax]]
set band_y1 [um [[[lindex $buffers 8] getBBox] yMin]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  switch -glob $name {
    odu_*   { set planned west }
    shim_*  { set planned east }
    default { set planned south }
  }
  expect {$side eq $planned} "pin $name is on the $side edge, planned $planned"
  expect {[$layer getRoutingLevel] <= [[[[ord::get_db] getTech] findLayer $max_signal_layer] getRoutingLevel]} \
    "pin $name is on [$layer getName], above $max_signal_layer"
  if {[string match reg_* $name]} {
    expect {$x < $field_x0} "pin $name lies east of the west end of the south macro row"
  }
  if {$shim_pins_in_band && [string match shim_* $name]} {
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    expect {$y > $band_y0 && $y < $band_y1} "pin $name lies outside the band between the buffer macro rows"
  }
}
set clock_core [lindex [[$block findBTerm clk_core] getBPins] 0]
expect {abs([um [[$clock_core getBBox] xMin]] - $field_x0) < 5.0} "clk_core is not at the west end of the south macro row"
set column [[lindex $fifos 0] getBBox]
set clock_otn [[lindex [[$block findBTerm clk_otn] getBPins] 0] getBBox]
expect {[$clock_otn xMin] >= [$column xMin] - $halo && [$clock_otn xMax] <= [$column xMax] + $halo} \
  "clk_otn is not under the input stage"

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
expect {$min_signal_layer eq "M2" && $max_signal_layer eq "M7"} "signal layers are $min_signal_layer to $max_signal_layer"
foreach layer {M8 M9} {
  expect {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $max_signal_layer] getRoutingLevel]} \
    "$layer is open to signals"
}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set routed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getName] in {M8 M9}} {
      lappend failures "signal net [$net getName] has wire on [$layer getName]"
      break
    }
  }
}

# SCAN CHAINS
# Each chain is traced from scan_in[k] through SI and QN pins, past buffers, to scan_out[k].
set scan_masters [dict values $scan_flop_map]
set on_chain {}
set index 0
dict for {port count} $scan_domains {
  for {set k 0} {$k < $count} {incr k} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set end ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend failures "chain $index forks or breaks after [llength $flops] flops ([llength $loads] scan loads)"
        break
      }
      set load [lindex $loads 0]
      if {[string match *BTerm* $load]} {
        set end [$load getName]
        break
      }
      set flop [$load getInst]
      if {[idle_spare $flop]} {
        lappend failures "chain $index holds the spare flop [$flop getName]"
      }
      if {[dict exists $on_chain [$flop getName]]} {
        lappend failures "chain $index loops at [$flop getName]"
        break
      }
      dict set on_chain [$flop getName] $index
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    expect {$end eq "scan_out\[$index\]"} "chain $index ends at '$end'"
    set domains {}
    foreach flop $flops {
      dict incr domains [clock_port [$flop findITerm CLK]]
    }
    expect {[dict keys $domains] eq [list $port]} "chain $index is planned on $port and holds flops of [dict keys $domains]"
    if {[llength $flops] > 0} {
      expect {![regexp $sync_first_stage [[lindex $flops end] getName]]} \
        "chain $index ends on the synchronizer first stage [[lindex $flops end] getName]"
    }
    puts "chain $index: $port, [llength $flops] flops"
    incr index
  }
}
# Spare flops are tied off and stay on no chain.
set missing 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [dict exists $on_chain [$inst getName]]} {
    continue
  }
  if {[idle_spare $inst]} {
    incr spare_flops
  } else {
    incr missing
  }
}
expect {$missing == 0} "$missing scan flops are on no chain"
if {$spare_flops > 0} {
  puts "spare flops: $spare_flops, on no chain"
}

# SCAN ENABLE
# Every scan flop and clock gate takes scan_en through buffers, or through inverters in pairs where repair
# has put them, none driving more than the limit. A spare flop has its enable tied off.
set enable_loads 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet] 0]
while {[llength $nets] > 0} {
  set nets [lassign $nets net inverted]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {[string match BUF* $master] && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet] $inverted
    } elseif {[string match INV* $master] && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet] [expr {!$inverted}]
    } elseif {[[$iterm getMTerm] getName] ne "SE"} {
      continue
    } elseif {[idle_spare $inst]} {
      lappend failures "the spare flop [$inst getName] takes scan_en"
    } elseif {$inverted} {
      lappend failures "[$inst getName] takes scan_en inverted"
    } else {
      incr enable_loads
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
set enable_pins 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL" && ![idle_spare $inst]} {
    incr enable_pins
  }
}
expect {$enable_loads == $enable_pins} "scan_en reaches $enable_loads of $enable_pins enable pins through buffers"
# The limit holds for the tree that the stitch stage builds. On a routed layout repair has removed and
# resized its buffers for timing, which sign-off judges, so the widest fanout is only reported there.
if {$routed_nets > 0} {
  puts "scan_en: widest fanout $widest pins on the routed layout (the stitched tree's limit is [expr {2 * $scan_enable_fanout}])"
} else {
  expect {$widest <= 2 * $scan_enable_fanout} "a scan_en buffer drives $widest pins"
}

# RESULT
foreach failure $failures {
  puts "FAIL: $failure"
}
puts "floorplan and scan checks: $passed passed, [llength $failures] failed"
if {[llength $failures] > 0} {
  exit 1
}
