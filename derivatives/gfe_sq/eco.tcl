# HOLD ON THE ROUTED DESIGN
# Detailed routing takes about 10 ps of the hold that global routing's repair left, and the 1.1 stage
# repairs only below 0 ps, so its layouts landed at 1.3 to 6.6 ps on port paths. Hold is repaired
# here whenever it is under 10 ps on the router's extraction.
set eco_hold_margin 10
set eco_hold_floor  $eco_hold_margin

# SLEW ON THE ROUTED DESIGN
# Sign-off's extraction read two pins of release 1.7 at 322.1 and 320.5 ps against the 320 ps limit, which
# the router's extraction read within it (run r50); on the first the router read 301.9 ps, 6.7% under
# sign-off. Repair keeps 10% of each limit in hand here.
set eco_slew_margin 10

# MACRO CLOCK PINS ON REGISTER LEAVES
# The tree stage hangs each macro clock pin that has no offset on the nearest register leaf, where a
# pin of 25 fF makes the leaf's flops, and the pin, the latest sinks of the tree (specification, Clock
# offsets of the derivative). Each such pin that shares a leaf with flops is taken off it here and driven
# from the leaf's input net through a buffer of its own beside the leaf, the fastest of the trim cells.
# The buffers are legalized and routed with the repair below. The move comes ahead of the repair
# overlay's own step before setup repair.
proc macro_leaves {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[clock_port $iterm] ni $::tree_clocks} {
        continue
      }
      set net [$iterm getNet]
      set driver [driver_of $net]
      if {$driver eq "" || [string match *BTerm* $driver] || ![tree_cell [$driver getInst]]} {
        continue
      }
      set flops 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          incr flops
        }
      }
      if {$flops == 0} {
        continue
      }
      set leaf [$driver getInst]
      set input [$leaf findITerm A]
      if {$input eq "NULL"} {
        error "eco: the leaf [$leaf getName] has no input A"
      }
      set sink "[$inst getName]/[[$iterm getMTerm] getName]"
      $iterm disconnect
      $iterm connect [$input getNet]
      lassign [center $leaf] x y
      set buffer [insert_buffer -load_pins [list [get_pins $sink]] -buffer_cell [lindex $::sink_trim_cells end] \
        -location [list [um $x] [um $y]] -buffer_name macro_leaf -net_name macro_clock]
      puts [format "eco: %s off the leaf %s (%d flops), on %s" $sink [$leaf getName] $flops [get_full_name $buffer]]
      incr moved
    }
  }
  puts "eco: $moved macro clock pins moved off register leaves"
}

rename ::grade_before_setup_repair ::repair_before_setup_repair
proc ::grade_before_setup_repair {} {
  macro_leaves
  repair_before_setup_repair
}
