foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_DEF)
write_verilog $::env(SCAN_NETLIST)
