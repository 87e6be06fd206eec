source flow/settings.tcl
source flow/backend.tcl
source eco/eco_steps.tcl

# START DATABASE
# The 1.1 final database and its extraction, from the unchanged flow. Everything new goes to ECO_OUT.
set eco_out $::env(ECO_OUT)
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
open_backend_stage 6_final 1
read_spef $build/6_final.spef
report_scenes 7_eco_before
set block [ord::get_db_block]
set db [ord::get_db]

# The start state, for the counts at the end: place and master of every cell but fill, and a summary of
# every net's wiring.
set start_cells [cell_states $fill_cells]
set start_wiring [net_wirings]

# EXISTING NETS
# The registers that the edit reads, by their RTL names, through their complements.
find_registers {u_regs.u_core u_rst_core.u_sync}
set perform_n [complement_of u_regs.u_core.captured]
set write_n [complement_of u_regs.u_core.write]
set wdata2_n [complement_of {u_regs.u_core.wdata[2]}]
for {set bit 0} {$bit < 12} {incr bit} {
  set addr_n($bit) [complement_of "u_regs.u_core.addr\[$bit\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set step_n($bit) [complement_of "u_regs.u_core.u_sync_loss.step_q\[$bit\]"]
}

# The read data flop of bit 2 takes the old read value through one more gate.
set read_flop [register {u_regs.u_core.access_rdata[2]}]
set read_value [[$read_flop findITerm D] getNet]

# The core reset's buffer tree, every net with its polarity.
set reset_tree [buffer_tree [complement_of u_rst_core.u_sync.q]]

# PLACES
# The database is filled, so a new cell goes where a run of fill is wide enough, nearest its target.
# Only that fill is removed; the gaps left over are filled again at the end.
set fill_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {row cells} $fill_rows {
  dict set fill_rows $row [lsort -integer -index 0 $cells]
}
set removed_fill 0

proc take_fill {master x y} {
  set width [$master getWidth]
  set reach [dbu 30]
  set best ""
  dict for {row cells} $::fill_rows {
    if {abs($row - $y) > $reach} {
      continue
    }
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $cells $first 0]
      if {abs($start - $x) > $reach} {
        continue
      }
      set end [lindex $cells $first 1]
      set last $first
      while {$end - $start < $width && $last + 1 < $count && [lindex $cells [expr {$last + 1}] 0] == $end} {
        incr last
        set end [lindex $cells $last 1]
      }
      if {$end - $start < $width} {
        continue
      }
      set cost [expr {abs($start + $width / 2 - $x) + abs($row - $y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $first $last]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no run of fill for [$master getName] within 30 um of ([um $x], [um $y])"
  }
  lassign $best cost row first last
  set cells [dict get $::fill_rows $row]
  set start [lindex $cells $first 0]
  set orient [[lindex $cells $first 2] getOrient]
  foreach cell [lrange $cells $first $last] {
    odb::dbInst_destroy [lindex $cell 2]
    incr ::removed_fill
  }
  dict set ::fill_rows $row [lreplace $cells $first $last]
  return [list $start $row $orient]
}

# The target of a cell is the mean of the pins that it joins.
proc target_of {nets} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getPlacementStatus] ne "NONE"} {
        lassign [center [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  return [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
}

# The router follows the edits from here, and routes the nets that they touch at the end.
global_route -start_incremental

# CELLS
# Each new cell is made by name, joined to its nets, and placed at the mean of the pins that those
# nets already reach. A gate takes the name of the net that it drives, with _gate after it.
set eco_cells {}
set eco_nets {}
set touched_nets {}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::eco_nets $net
  return $net
}

proc add_cell {name master_name pins {target ""}} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  set nets {}
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    if {$net ni $::eco_nets && $net ni $::touched_nets} {
      lappend ::touched_nets $net
    }
    lappend nets $net
  }
  if {$target eq ""} {
    set target [target_of $nets]
  }
  lassign [take_fill $master {*}$target] px py orient
  $inst setOrient $orient
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  puts [format "eco: %s %s at (%.3f, %.3f)" $name $master_name [um $px] [um $py]]
  return $inst
}

set unit u_regs.u_core
set decode_low [new_net $unit.sync_lost_decode_low]
set decode_middle [new_net $unit.sync_lost_decode_middle]
set decode_high [new_net $unit.sync_lost_decode_high]
set decode [new_net $unit.sync_lost_decode]
set clear_access [new_net $unit.sync_lost_clear_access]
set clear_data [new_net $unit.sync_lost_clear_data]
set clear [new_net $unit.sync_lost_clear]
set no_step [new_net $unit.sync_lost_no_step]
set kept_clear [new_net $unit.sync_lost_kept_clear]
set next [new_net $unit.sync_lost_next]
set lost_n [new_net $unit.sync_lost_n]
set read_select [new_net $unit.sync_lost_read_select]
set read_bit [new_net $unit.sync_lost_read_bit]

# Address 0x002: bit 1 high, every other bit low
add_cell $unit.sync_lost_decode_low_gate AND4x1_ASAP7_75t_L \
  [list A $addr_n(0) B $addr_n(2) C $addr_n(3) D $addr_n(4) Y $decode_low]
add_cell $unit.sync_lost_decode_middle_gate AND4x1_ASAP7_75t_L \
  [list A $addr_n(5) B $addr_n(6) C $addr_n(7) D $addr_n(8) Y $decode_middle]
add_cell $unit.sync_lost_decode_high_gate AND3x1_ASAP7_75t_L \
  [list A $addr_n(9) B $addr_n(10) C $addr_n(11) Y $decode_high]
add_cell $unit.sync_lost_decode_gate AND3x1_ASAP7_75t_L \
  [list A $decode_low B $decode_middle C $decode_high Y $decode]

# Clear: a performed write to STATUS with data bit 2 at 1
add_cell $unit.sync_lost_clear_access_gate NOR2x1_ASAP7_75t_L [list A $perform_n B $write_n Y $clear_access]
add_cell $unit.sync_lost_clear_data_gate NOR2x1_ASAP7_75t_L [list A $wdata2_n B $addr_n(1) Y $clear_data]
add_cell $unit.sync_lost_clear_gate AND3x1_ASAP7_75t_L [list A $clear_access B $clear_data C $decode Y $clear]

# Set: the loss counter's registered step is nonzero
add_cell $unit.sync_lost_no_step_gate AND4x1_ASAP7_75t_L \
  [list A $step_n(0) B $step_n(1) C $step_n(2) D $step_n(3) Y $no_step]

# READ TERM
# Bit 2 of the old read value is 0 at address 0x002, so the alarm is ORed in there.
set read_d [$read_flop findITerm D]
$read_d disconnect
lappend touched_nets $read_value
add_cell $unit.sync_lost_read_select_gate NOR2x1_ASAP7_75t_L [list A $addr_n(1) B $lost_n Y $read_select]
add_cell $unit.sync_lost_read_bit_gate AO21x1_ASAP7_75t_L [list A1 $read_select A2 $decode B $read_value Y $read_bit]
$read_d connect $read_bit

# FLOP
# The flop stands amid the terms that it joins. Its next state without reset is set | (lost & !clear),
# whose complement, no_step & (!lost | clear), is one OA21; the NOR with the reset gives the next state.
set terms [lmap name {read_select clear no_step} {center [$block findInst $unit.sync_lost_${name}_gate]}]
set target [list [expr {round([mean [lmap term $terms {lindex $term 0}]])}] [expr {round([mean [lmap term $terms {lindex $term 1}]])}]]
set flop [add_cell $unit.sync_lost SDFHx1_ASAP7_75t_L [list QN $lost_n] $target]
lassign [center $flop] flop_x flop_y

set reset [lindex [nearest_reset $reset_tree $flop_x $flop_y] 1]
add_cell $unit.sync_lost_kept_clear_gate OA21x2_ASAP7_75t_L [list A1 $lost_n A2 $clear B $no_step Y $kept_clear]
add_cell $unit.sync_lost_next_gate NOR2x1_ASAP7_75t_L [list A $reset B $kept_clear Y $next] [list $flop_x $flop_y]
[$flop findITerm D] connect $next
puts "eco: reset taken from [$reset getName]"

# CLOCK
# The flop hangs on the nearest leaf of the register unit's ungated clk_core tree.
set unit_leaves {}
dict for {net kind} [tree_nets clk_core] {
  if {$kind ne "leaf"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match $unit.* [[$iterm getInst] getName]]} {
      lappend unit_leaves $net
      break
    }
  }
}
set best [nearest_net $unit_leaves $flop_x $flop_y]
set leaf [lindex $best 1]
[$flop findITerm CLK] connect $leaf
lappend touched_nets $leaf
puts [format "eco: clock from leaf %s, driver %.1f um away" [$leaf getName] [um [lindex $best 0]]]

# SCAN
# The flop goes into its leaf's chain, between the two flops of that leaf whose hop it lengthens least.
lassign [best_hop $leaf $flop] added previous next_flop hop
set scan_enable [[$next_flop findITerm SE] getNet]
[$next_flop findITerm SI] disconnect
[$next_flop findITerm SI] connect $lost_n
[$flop findITerm SI] connect $hop
[$flop findITerm SE] connect $scan_enable
lappend touched_nets $hop $scan_enable
puts "eco: scan from [$previous getName] through the new flop to [$next_flop getName], [format %.1f [um $added]] um longer"

# CHAINS
log_chains

# FILL, SUPPLIES AND PLACEMENT
filler_placement -prefix ECO1_FILLER_ $fill_cells
global_connect
check_placement
check_supplies

# ROUTING
# Only the new nets and the nets that the edit touched are routed. The two that lost a pin are the old
# read value and the scan hop.
route_edits [list $read_value $hop]

# COUNTS
# Against the start state, fill apart, as the specification's goals count.
lassign [cell_changes $start_cells $fill_cells] added removed moved resized
set rerouted_names [rerouted_nets $start_wiring]
set new_fill [llength [lmap inst [$block getInsts] {expr {[string match ECO1_FILLER_* [$inst getName]] ? $inst : [continue]}}]]
puts "eco: cells added $added, removed $removed, moved $moved, resized $resized (fill apart)"
puts "eco: fill removed $removed_fill, added $new_fill"
puts "eco: nets rerouted [llength $rerouted_names], of which [llength $eco_nets] new and [llength $touched_nets] touched by the edit"

# FINAL VIEWS AND PARASITICS
write_eco_views $fill_cells

# REPORTS
report_checks -path_delay max -through [get_pins $unit.sync_lost*/*] -group_path_count 5 > $reports/7_eco_new_setup.rpt
report_checks -path_delay min -through [get_pins $unit.sync_lost*/*] -group_path_count 5 > $reports/7_eco_new_hold.rpt
report_design_area
