# REMAPPED CELLS
# Setup repair rebuilds cones of logic, so a tight cell of the spare plan can be gone with its output net.
# Every logic cell that it removes is logged with the cells that now drive what the cell drove, past
# buffers and inverters, and the spare check judges those cells in its place.
proc remap_record {} {
  set ::remap_cells {}
  set ::remap_loads {}
  foreach inst [[ord::get_db_block] getInsts] {
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs [$net getName]
      } elseif {[$iterm isInputSignal]} {
        dict lappend ::remap_loads [$net getName] [list [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
    dict set ::remap_cells [$inst getName] [list [[$inst getMaster] getName] $outputs]
  }
}

# The first logic cell behind a net, or none at a port.
proc remap_driver {net} {
  for {set step 0} {$step < 100} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *BTerm* $driver]} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [lindex [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set iterm
    }] 0]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc remap_log {} {
  set block [ord::get_db_block]
  set removed 0
  set carried 0
  dict for {name cell} $::remap_cells {
    lassign $cell master nets
    if {[regexp {^(BUF|HB|INV)} $master] || [$block findInst $name] ne "NULL"} {
      continue
    }
    incr removed
    set carriers {}
    set seen [dict create $name 1]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net_name]
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [driver_of $net] ne ""} {
        lappend carriers [remap_driver $net]
        continue
      }
      if {![dict exists $::remap_loads $net_name]} {
        continue
      }
      foreach load [dict get $::remap_loads $net_name] {
        lassign $load load_name pin
        if {[dict exists $seen $load_name]} {
          continue
        }
        dict set seen $load_name 1
        set inst [$block findInst $load_name]
        if {$inst eq "NULL"} {
          lappend nets {*}[lindex [dict get $::remap_cells $load_name] 1]
        } elseif {[set iterm [$inst findITerm $pin]] ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend carriers [remap_driver [$iterm getNet]]
        }
      }
    }
    set carriers [lsort -unique [lsearch -all -inline -not -exact $carriers ""]]
    if {[llength $carriers] > 0} {
      puts "remap: $name is carried by [join $carriers]"
      incr carried
    } else {
      puts "remap: $name has no carrier"
    }
  }
  puts "remap: $removed logic cells removed by setup repair, $carried of them carried by other cells"
}
