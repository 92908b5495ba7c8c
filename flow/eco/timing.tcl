# Worst setup and hold of a routed top at both corners, on its extracted parasitics

source $::env(FLOW_DIR)/eco/load.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set file [open $::env(ECO_TIMING) w]
puts $file "corner\tsetup_ps\tsetup_tns_ps\thold_ps\thold_tns_ps"
foreach corner {slow fast} {
  puts $file [format "%s\t%.1f\t%.1f\t%.1f\t%.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $file

# worst paths through the patch's own cells
if {[info exists ::env(ECO_CELLS)]} {
  set cells [get_cells -quiet $::env(ECO_CELLS)]
  if {[llength $cells] == 0} {
    utl::error FLW 1031 "no cell matches $::env(ECO_CELLS)"
  }
  foreach corner {slow fast} {
    foreach delay {max min} {
      report_checks -through $cells -path_delay $delay -corner $corner -fields {slew capacitance} -digits 1 \
        >> $::env(ECO_PATHS)
    }
  }
}
