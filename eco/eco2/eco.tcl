source flow/settings.tcl
source flow/backend.tcl
source eco/eco_steps.tcl
source flow/path_class.tcl

# START DATABASE
# The grade's 1.4 final database and its extraction, from the unchanged flow. Everything new goes to
# ECO_OUT, and only spare cells and wires change.
set eco_out $::env(ECO_OUT)
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
open_backend_stage 6_final 1
read_spef $build/6_final.spef
report_scenes 7_eco_before
set block [ord::get_db_block]
set db [ord::get_db]

# The start state, fill included, for the counts at the end.
set start_cells [cell_states {}]
set start_wiring [net_wirings]

# SPARES
# Every spare is named prefix, cluster, kind and number. A kind of SLVT gates ends in _slvt.
set spare_pool {}
foreach inst [$block getInsts] {
  if {[regexp "^[string map {. \\.} $spare_prefix](\\d+)_(\[a-z0-9_\]+)_(\\d+)\$" [$inst getName] -> cluster kind number]} {
    lassign [center $inst] x y
    dict lappend spare_pool $kind [list $inst $cluster $x $y]
  }
}
if {[dict size $spare_pool] == 0} {
  error "eco: no spares named $spare_prefix* in the start database"
}
set used_spares {}

# The distance between two points along the rows and columns.
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The nearest unused spare of a kind to a point, among those within reach of a place where reach is
# given, or "" if none is.
proc nearest_spare {kind x y {from {}} {reach 0}} {
  set best ""
  foreach entry [dict get $::spare_pool $kind] {
    lassign $entry inst cluster sx sy
    if {[dict exists $::used_spares [$inst getName]]} {
      continue
    }
    if {$from ne "" && [manhattan [list $sx $sy] $from] > $reach} {
      continue
    }
    set distance [manhattan [list $sx $sy] [list $x $y]]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  return [lindex $best 1]
}

# A spare taken for a signal. The log line names the spare and the signal it carries.
proc use_spare {inst signal} {
  dict set ::used_spares [$inst getName] $signal
  puts "spare: used [$inst getName] $signal"
  return $inst
}

proc take_spare {kind x y signal} {
  set inst [nearest_spare $kind $x $y]
  if {$inst eq ""} {
    error "eco: no unused spare $kind left for $signal"
  }
  return [use_spare $inst $signal]
}

# The spare's pins leave the cluster's ties for the nets given. Every net whose pins change is routed
# again at the end.
set new_nets {}
set changed_nets {}

proc note_changed {net} {
  if {$net ni $::new_nets && $net ni $::changed_nets} {
    lappend ::changed_nets $net
  }
}

set stripped_nets {}
proc lost_pin {net} {
  if {$net ni $::stripped_nets} {
    lappend ::stripped_nets $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  lappend ::new_nets $net
  return $net
}

# Spares and their tie nets are dont_touch so that no optimization takes them. The edit lifts that for
# each cell and net it changes, and sets it again before the database is written.
set untouched {}
proc lift_dont_touch {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::untouched $object
  }
}

proc connect_pins {inst pins} {
  lift_dont_touch $inst
  foreach {pin net} $pins {
    lift_dont_touch $net
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lift_dont_touch $old
      note_changed $old
      lost_pin $old
      $iterm disconnect
    }
    $iterm connect $net
    note_changed $net
  }
}

# The unused spare of a kind nearest the mean of the points given.
proc spare_near {kind points signal} {
  set x [expr {round([mean [lmap point $points {lindex $point 0}]])}]
  set y [expr {round([mean [lmap point $points {lindex $point 1}]])}]
  return [take_spare $kind $x $y $signal]
}

# A gate from a spare of the kind nearest its inputs' drivers and any loads given, driving a new net.
proc spare_gate {kind signal inputs {loads {}}} {
  set points [lmap {pin net} $inputs {position_of $net}]
  set inst [spare_near $kind [list {*}$points {*}$loads] $signal]
  set output [new_net $signal]
  connect_pins $inst [list {*}$inputs Y $output]
  return $output
}

# SIGNAL FUNCTIONS
# Nets are found by what they compute. Each net of a cone gets its truth table over a few variables as
# one integer, with bit k for the input pattern k, from the Liberty functions of the cells it passes.
proc lib_pins {master} {
  if {![dict exists $::lib_pin_cache $master]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set pins {}
    if {$cell ne ""} {
      foreach port [get_lib_pins -of_objects $cell] {
        dict set pins [get_property $port name] [list [get_property $port direction] [get_property $port function]]
      }
    }
    dict set ::lib_pin_cache $master $pins
  }
  return [dict get $::lib_pin_cache $master]
}
set lib_pin_cache {}

# A Liberty function as a Tcl expression on the tables in the array named by values.
proc function_expr {text} {
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+&|^()]} $text]
  set ::parse_tokens $tokens
  set ::parse_at 0
  set result [parse_or]
  if {$::parse_at != [llength $tokens]} {
    error "eco: cannot read function '$text'"
  }
  return $result
}

proc parse_peek {} {
  return [lindex $::parse_tokens $::parse_at]
}

proc parse_or {} {
  set terms [list [parse_and]]
  while {[parse_peek] in {+ |}} {
    incr ::parse_at
    lappend terms [parse_and]
  }
  return "([join $terms |])"
}

proc parse_and {} {
  set factors [list [parse_xor]]
  while {[parse_peek] in {* &}} {
    incr ::parse_at
    lappend factors [parse_xor]
  }
  return "([join $factors &])"
}

proc parse_xor {} {
  set factors [list [parse_not]]
  while {[parse_peek] eq "^"} {
    incr ::parse_at
    lappend factors [parse_not]
  }
  return "([join $factors ^])"
}

proc parse_not {} {
  set token [parse_peek]
  incr ::parse_at
  switch -- $token {
    ! { return "(\$all ^ [parse_not])" }
    ( {
      set inner [parse_or]
      if {[parse_peek] ne ")"} {
        error "eco: unbalanced function"
      }
      incr ::parse_at
      return $inner
    }
    0 { return 0 }
    1 { return "\$all" }
    default { return "\$v($token)" }
  }
}

# Tables of the nets reached from the variable nets through combinational cells whose inputs all have
# tables, at most depth cells deep.
proc truth_tables {variables depth} {
  set count [llength $variables]
  set size [expr {1 << $count}]
  set all [expr {(1 << $size) - 1}]
  set tables {}
  for {set i 0} {$i < $count} {incr i} {
    set half [expr {1 << $i}]
    set block "[string repeat 1 $half][string repeat 0 $half]"
    dict set tables [lindex $variables $i] [expr "0b[string repeat $block [expr {$size / (2 * $half)}]]"]
  }
  set frontier $variables
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    set seen {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        set pins [lib_pins [[$inst getMaster] getName]]
        set known 1
        array unset v
        foreach input [$inst getITerms] {
          if {![$input isInputSignal]} {
            continue
          }
          set on [$input getNet]
          if {$on eq "NULL" || ![dict exists $tables $on]} {
            set known 0
            break
          }
          set v([[$input getMTerm] getName]) [dict get $tables $on]
        }
        if {!$known} {
          continue
        }
        foreach output [$inst getITerms] {
          set on [$output getNet]
          if {![$output isOutputSignal] || $on eq "NULL" || [dict exists $tables $on]} {
            continue
          }
          set pin [[$output getMTerm] getName]
          if {![dict exists $pins $pin]} {
            continue
          }
          set function [lindex [dict get $pins $pin] 1]
          if {$function eq "" || [catch {set table [expr [function_expr $function]]}]} {
            continue
          }
          dict set tables $on $table
          lappend next $on
        }
      }
    }
    set frontier $next
  }
  return [list $all $tables]
}

# REGISTERS
# The registers that the edit reads, by their RTL names, through their complements.
find_registers {u_regs.u_core u_encode u_rst_core.u_sync}

set unit u_regs.u_core
set hold_bit 7
set perform_n [complement_of $unit.captured]
set write_n [complement_of $unit.write]
set wdata_n [complement_of "$unit.wdata\[$hold_bit\]"]
for {set bit 0} {$bit < 12} {incr bit} {
  set addr_n($bit) [complement_of "$unit.addr\[$bit\]"]
}
set read_flop [register "$unit.access_rdata\[$hold_bit\]"]
set read_value [[$read_flop findITerm D] getNet]

# GATING POINT
# upcoming_valid = frame_count > in_frame, from state alone. The net that carries it, or its complement,
# is found among the nets computed from those four flops.
set state_nets {}
foreach name {{u_encode.frame_count[0]} {u_encode.frame_count[1]} {u_encode.frame_count[2]} u_encode.in_frame} {
  lappend state_nets [complement_of $name]
}
lassign [truth_tables $state_nets 4] all state_tables
set upcoming 0
for {set pattern 0} {$pattern < 16} {incr pattern} {
  set count [expr {(~$pattern & 7)}]
  set in_frame [expr {~($pattern >> 3) & 1}]
  if {$count > $in_frame} {
    set upcoming [expr {$upcoming | (1 << $pattern)}]
  }
}
set gating {}
dict for {net table} $state_tables {
  if {$table == ($all ^ $upcoming)} {
    lappend gating $net 0
  } elseif {$table == $upcoming} {
    lappend gating $net 1
  }
}
if {[llength $gating] != 2} {
  error "eco: [expr {[llength $gating] / 2}] nets carry upcoming_valid, not one"
}
lassign $gating upcoming_net upcoming_polarity
puts "eco: upcoming_valid [expr {$upcoming_polarity ? {} : {inverted }}]on [$upcoming_net getName], driven by [[[driver_of $upcoming_net] getInst] getName]"

# ADDRESS DECODE
# A net that already computes part of the decode of 0x003 (an AND of some of its twelve address
# literals) is taken as it is; the rest is built from the address flops' complements.
set address_nets [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {set addr_n($bit)}]
lassign [truth_tables $address_nets 6] address_all address_tables
proc literal_table {bit} {
  # 1 where the address bit matches 0x003
  set table [dict get $::address_tables $::addr_n($bit)]
  return [expr {$bit < 2 ? ($::address_all ^ $table) : $table}]
}
set pieces {}
dict for {net table} $address_tables {
  foreach polarity {1 0} {
    set meaning [expr {$polarity ? $table : ($address_all ^ $table)}]
    set literals {}
    set product $address_all
    for {set bit 0} {$bit < 12} {incr bit} {
      set literal [literal_table $bit]
      if {($meaning & ($address_all ^ $literal)) == 0} {
        lappend literals $bit
        set product [expr {$product & $literal}]
      }
    }
    if {[llength $literals] > 0 && $product == $meaning} {
      lappend pieces [list $net $polarity $literals]
    }
  }
}

# Largest pieces first, each taking only literals not yet covered.
set covered {}
set chosen {}
foreach piece [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}}}} $pieces] {
  lassign $piece net polarity literals
  set fresh [lmap bit $literals {expr {$bit in $covered ? [continue] : $bit}}]
  if {[llength $fresh] != [llength $literals]} {
    continue
  }
  lappend chosen [list $net $polarity]
  lappend covered {*}$literals
  if {[llength $literals] > 1} {
    puts "eco: decode takes [$net getName] ([expr {$polarity ? {} : {inverted, }}]address bits $literals)"
  }
}
if {[llength $covered] != 12} {
  error "eco: the address decode covers bits [lsort -integer $covered] only"
}

# An AND of pieces: a last pair of true terms through an AND2, pairs of complements through NOR2, other
# pairs of true terms through NAND2, and a last pair of mixed polarity through an inverter and an AND2.
proc and_tree {pieces signal} {
  set step 0
  while {[llength $pieces] > 1} {
    set true_terms [lmap piece $pieces {expr {[lindex $piece 1] ? $piece : [continue]}}]
    set complements [lmap piece $pieces {expr {[lindex $piece 1] ? [continue] : $piece}}]
    set name ${signal}_and[incr step]
    if {[llength $true_terms] == 2 && [llength $complements] == 0} {
      lassign $true_terms a b
      set net [spare_gate and2 $name [list A [lindex $a 0] B [lindex $b 0]]]
      set pieces [list [list $net 1]]
    } elseif {[llength $complements] >= 2} {
      lassign $complements a b
      set net [spare_gate nor2 $name [list A [lindex $a 0] B [lindex $b 0]]]
      set pieces [list {*}$true_terms {*}[lrange $complements 2 end] [list $net 1]]
    } elseif {[llength $true_terms] >= 2} {
      lassign $true_terms a b
      set net [spare_gate nand2 $name [list A [lindex $a 0] B [lindex $b 0]]]
      set pieces [list {*}[lrange $true_terms 2 end] {*}$complements [list $net 0]]
    } else {
      set a [lindex $true_terms 0]
      set b [lindex $complements 0]
      set inverted [spare_gate inv ${name}_n [list A [lindex $b 0]]]
      set net [spare_gate and2 $name [list A [lindex $a 0] B $inverted]]
      set pieces [list [list $net 1]]
    }
  }
  lassign [lindex $pieces 0] net polarity
  if {!$polarity} {
    set net [spare_gate inv ${signal}_true [list A $net]]
  }
  return $net
}

# PATH CLASSES
# The class and the setup slack at SS (ps) of the worst path through a net, before the edit. A gate put
# into a path of a tight class is taken from the SLVT spares where the cluster mix has its kind.
flow_grade global_place eco
set base_timing {}

proc net_timing {net} {
  set ends [find_timing_paths -path_delay max -through [get_nets [$net getName]] -group_path_count 1 -scenes slow]
  if {[llength $ends] == 0} {
    return [list none ""]
  }
  set end [lindex $ends 0]
  return [list [path_class [$end pin] [$end startpoint]] [expr {[$end slack] * 1e12}]]
}

proc kind_for {kind net} {
  lassign [net_timing $net] class slack
  dict set ::base_timing [$net getName] [list $class $slack]
  set tight [expr {$class in $::spare_tight_classes}]
  puts [format "eco: %s is on a path of class %s, %.1f ps of setup%s" [$net getName] $class $slack \
    [expr {$tight ? ", a tight class" : ""}]]
  if {$tight && [dict exists $::spare_pool ${kind}_slvt]} {
    return ${kind}_slvt
  }
  return $kind
}

# CROSSINGS
# A net crosses the die through spare buffers, each at most hop_limit from the last and as near the far
# end as that allows. With invert set, the first hop is an inverter.
set hop_limit 60.0

proc cross {net target signal {invert 0}} {
  lassign [position_of $net] x y
  lassign $target tx ty
  set limit [dbu $::hop_limit]
  set hop 0
  while {abs($tx - $x) + abs($ty - $y) > $limit || ($invert && $hop == 0)} {
    set kind [expr {$invert && $hop == 0 ? "inv" : "buf"}]
    set inst [nearest_spare $kind $tx $ty [list $x $y] $limit]
    if {$inst eq "" || [manhattan [center $inst] $target] >= [manhattan [list $x $y] $target]} {
      error "eco: no spare $kind within $::hop_limit um of ([um $x], [um $y]) toward ([um $tx], [um $ty]) for $signal"
    }
    lassign [center $inst] x y
    set name ${signal}_hop[incr hop]
    use_spare $inst $name
    set output [new_net $name]
    connect_pins $inst [list A $net Y $output]
    set net $output
  }
  return $net
}

# EDITS
# The router follows the edits from here, and routes the nets that they touch at the end.
set read_kind [kind_for or2 $read_value]
global_route -start_incremental

# THE FLOP AND ITS CLOCK
# The flop stands in the cluster nearest the gating point and hangs on the nearest leaf of the
# ungated clk_core tree there.
lassign [position_of $upcoming_net] gate_x gate_y
set flop [take_spare sdf $gate_x $gate_y $unit.tx_hold]
lassign [center $flop] flop_x flop_y

set leaves {}
dict for {net kind} [tree_nets clk_core] {
  if {$kind eq "leaf"} {
    lappend leaves $net
  }
}
lassign [nearest_net $leaves $flop_x $flop_y] leaf_distance leaf
puts [format "eco: clock from leaf %s, driver %.1f um away" [$leaf getName] [um $leaf_distance]]
set hold_n [new_net $unit.tx_hold_n]
connect_pins $flop [list CLK $leaf QN $hold_n]

# ENCODER GATE
# The complement of upcoming_valid is ORed with the bit (or the true net ANDed with its complement), so
# that no frame starts while it is 1. The gate drives the old net, whose loads stay as they are; the
# old driver moves to a new net ahead of it.
set hold [spare_gate inv $unit.tx_hold [list A $hold_n]]
set old_driver [driver_of $upcoming_net]
set raw [new_net u_encode.upcoming_valid_raw]
set gate_kind [kind_for [expr {$upcoming_polarity ? "and2" : "or2"}] $upcoming_net]
set gate_input [expr {$upcoming_polarity ? $hold_n : $hold}]
set points [list [position_of $upcoming_net]]
foreach iterm [$upcoming_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend points [center [$iterm getInst]]
  }
}
$old_driver disconnect
$old_driver connect $raw
note_changed $upcoming_net
lost_pin $upcoming_net
set encoder_gate [spare_near $gate_kind $points u_encode.upcoming_valid]
connect_pins $encoder_gate [list A $raw B $gate_input Y $upcoming_net]

# REGISTER SIDE
# The decode of 0x003 with perform and write loads the flop; the decode with the bit sets bit 7 of the
# read value, which is 0 at that address.
set address [and_tree $chosen $unit.tx_hold_address]
set access [spare_gate nor2 $unit.tx_hold_access [list A $perform_n B $write_n]]
set load [spare_gate and2 $unit.tx_hold_load [list A $address B $access]]

set read_hold [cross $hold [position_of $address] $unit.tx_hold_read]
set read_term [spare_gate and2 $unit.tx_hold_read_term [list A $address B $read_hold]]
set read_d [$read_flop findITerm D]
$read_d disconnect
note_changed $read_value
lost_pin $read_value
lassign [center $read_flop] rx ry
set read_gate [take_spare $read_kind $rx $ry "$unit.read_value\[$hold_bit\]"]
set read_bit [new_net "$unit.tx_hold_read_bit"]
connect_pins $read_gate [list A $read_value B $read_term Y $read_bit]
$read_d connect $read_bit

# NEXT STATE
# next = !rst & (load ? data : hold). The load and the data bit cross to the flop; the data bit's first
# hop inverts the captured complement. The complement of the choice is one AOI22, and the NOR with the
# reset gives the next state.
set far_load [cross $load [list $flop_x $flop_y] $unit.tx_hold_load]
set far_data [cross $wdata_n [list $flop_x $flop_y] "$unit.wdata\[$hold_bit\]" 1]
set load_n [spare_gate inv $unit.tx_hold_load_n [list A $far_load]]
set choice_n [spare_gate aoi22 $unit.tx_hold_choice_n [list A1 $far_load A2 $far_data B1 $load_n B2 $hold]]

# The flop takes the nearest net of the core reset's buffer tree that carries the reset true.
lassign [nearest_reset [buffer_tree [complement_of u_rst_core.u_sync.q]] $flop_x $flop_y] reset_distance reset
puts [format "eco: reset from %s, driver %.1f um away" [$reset getName] [um $reset_distance]]
set next [spare_gate nor2 $unit.tx_hold_next [list A $choice_n B $reset] [list [list $flop_x $flop_y]]]
connect_pins $flop [list D $next]

# SCAN
# The flop goes into its leaf's chain, between the two flops of that leaf whose hop it lengthens least.
lassign [best_hop $leaf $flop] added previous next_flop hop
set scan_enable [[$next_flop findITerm SE] getNet]
[$next_flop findITerm SI] disconnect
note_changed $hop
lost_pin $hop
[$next_flop findITerm SI] connect $hold_n
connect_pins $flop [list SI $hop SE $scan_enable]
puts "eco: scan from [$previous getName] through [$flop getName] to [$next_flop getName], [format %.1f [um $added]] um longer"

# CHAINS
log_chains

# EDIT CHECK
# A new net joins only used spares and the three base cells that moved to one: the old driver of the
# gating net, the read data flop (D) and the next flop of the scan hop (SI).
set moved_cells [list [[$old_driver getInst] getName] [$read_flop getName] [$next_flop getName]]
set strays 0
foreach net $new_nets {
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $used_spares $name] && $name ni $moved_cells} {
      puts "eco: [$net getName] reaches $name, neither a used spare nor a moved base cell"
      incr strays
    }
  }
}
if {$strays > 0} {
  error "eco: $strays pins of new nets on other cells"
}
puts "eco: [dict size $used_spares] spares used, [llength $new_nets] new nets, [llength $changed_nets] base nets changed"
global_connect
check_placement
check_supplies

# ROUTING
# Only the new nets and the nets that the edit touched are routed.
route_edits $stripped_nets

# COUNTS
# Against the start state, fill included, as the frozen table counts.
lassign [cell_changes $start_cells {}] added removed moved resized
set rerouted_names [rerouted_nets $start_wiring]
puts "eco: cells added $added, removed $removed, moved $moved, resized $resized (fill included)"
puts "eco: nets rerouted [llength $rerouted_names], of which [llength $new_nets] new and [llength $changed_nets] changed by the edit"
if {$added + $removed + $moved + $resized > 0} {
  error "eco: the edit changed cells of the base"
}

foreach object $untouched {
  $object setDoNotTouch 1
}

# FINAL VIEWS AND PARASITICS
write_eco_views $fill_cells

# REPORTS
# Each new net with its driver, loads, routed length and the worst setup slack through it at SS, and
# for the two gates put into existing paths, the slack of those paths before and after.
set out [open $reports/7_eco_nets.csv w]
puts $out "net,driver,loads,length_um,setup_ps,class"
foreach net $new_nets {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [um [$wire getLength]]}]
  set driver [driver_of $net]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}}]
  lassign [net_timing $net] class slack
  puts $out [format "%s,%s,%s,%.1f,%s,%s" [$net getName] [[$driver getInst] getName] [join $loads " "] $length \
    [expr {$slack eq "" ? "" : [format %.1f $slack]}] $class]
}
close $out
# The slack after the edit is that of the worst path through the old driver's net, which now passes the
# gate. The distance of the cost table is half the detour that the gate adds to the path from the old
# driver to its loads (a wire to the gate and one back).
set out [open $reports/7_eco_paths.csv w]
puts $out "net,spare,class,before_ps,after_ps,change_ps,distance_um"
foreach {net gate input} [list $upcoming_net $encoder_gate $raw $read_bit $read_gate $read_value] {
  set before_name [expr {$net eq $read_bit ? [$read_value getName] : [$net getName]}]
  lassign [dict get $base_timing $before_name] class before
  lassign [net_timing $input] - after
  lassign [center $gate] gx gy
  lassign [position_of $input] dx dy
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [center [$iterm getInst]] : [continue]}}]
  set lx [mean [lmap point $loads {lindex $point 0}]]
  set ly [mean [lmap point $loads {lindex $point 1}]]
  set detour [expr {abs($gx - $dx) + abs($gy - $dy) + abs($lx - $gx) + abs($ly - $gy) - abs($lx - $dx) - abs($ly - $dy)}]
  puts $out [format "%s,%s,%s,%.1f,%.1f,%.1f,%.1f" [$net getName] [$gate getName] $class $before $after \
    [expr {$before - $after}] [um [expr {round($detour / 2.0)}]]]
}
close $out
# Hold through the new nets at FF in both modes. A new short path under the grade's floor would need a
# spare buffer as a pad, so the stage stops there.
set new_pins [get_pins -of_objects [get_nets [lmap n $new_nets {$n getName}]]]
foreach scene {fast shift_fast} {
  set ends [find_timing_paths -path_delay min -through $new_pins -group_path_count 1 -scenes $scene]
  set slack [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : ""}]
  if {$slack eq ""} {
    error "eco: no hold path through the new nets in scene $scene"
  }
  puts [format "eco: hold through the new nets %.1f ps in scene %s" $slack $scene]
  if {$slack < $eco_hold_floor} {
    error "eco: a new path holds [format %.1f $slack] ps in scene $scene, under the floor of $eco_hold_floor ps; pad it with a spare buffer"
  }
}
report_checks -path_delay max -through $new_pins -group_path_count 10 > $reports/7_eco_new_setup.rpt
report_checks -path_delay min -through $new_pins -group_path_count 10 > $reports/7_eco_new_hold.rpt
report_design_area
