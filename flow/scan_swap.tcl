# SCAN FLOPS
# odb refuses to swap a master that has more pins, so each flop is rebuilt under its own name on the
# same nets. The SDFH flops have only QN, like the DFFHQN they replace, so the chains invert.
# Until the chains are stitched each SI pin shares its flop's D net, so no endpoint is left
# unconstrained and the placer sees no new wire.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set from [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $from]} {
    continue
  }
  set master [[ord::get_db] findMaster [dict get $scan_flop_map $from]]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets D]
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped"

# The reset synchronizers' flops are cleared from their pins and have no scan twin. They stay off the
# chains, and their domains leave reset once the pins are high in shift.
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set reset_flop [expr {[string match DFFASRHQN* $master] && [string match u_rst_*.* [$inst getName]]}]
  if {[string match DFF* $master] && !$reset_flop} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  error "scan: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}
