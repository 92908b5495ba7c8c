# Flat timing of the whole block at one mode and corner: each level's final
# netlist, the top's SPEF, and each lane's SPEF by -path

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# lane crossings
# The top's constraints see no path between rclk and a lane clock. Inside each
# lane the configuration and status handshakes cross between them, and the
# lane's constraints bound those crossings by one lane period with no hold
# check, so the flat run takes the same bounds, the top constraints'
# crossing_bound, for every lane clock.
foreach lane_clock [get_clocks lclk*] {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rclk] -to $lane_clock
  set_false_path -hold -from [get_clocks rclk] -to $lane_clock
  set_max_delay $crossing_bound -ignore_clock_latency -from $lane_clock -to [get_clocks rclk]
  set_false_path -hold -from $lane_clock -to [get_clocks rclk]
}

foreach spef $::env(FLAT_SPEFS) {
  if {[regexp {^([^=]+)=(.+)$} $spef -> path file]} {
    read_spef -path $path $file
  } else {
    read_spef $spef
  }
}

set name $::env(FLAT_MODE)_$::env(FLAT_CORNER)
set out $::env(FLAT_DIR)
file mkdir $out
report_checks -path_delay max -group_path_count 3 -digits 1 > $out/${name}_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $out/${name}_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $out/${name}_electrical.rpt

set summary [open $out/$name.txt w]
puts $summary "mode $::env(FLAT_MODE)"
puts $summary "corner $::env(FLAT_CORNER)"
puts $summary [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $summary [format "hold_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
close $summary
puts [exec cat $out/$name.txt]
