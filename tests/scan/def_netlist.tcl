# Verilog netlist of a placed level, for a flush before its routed netlist exists

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
