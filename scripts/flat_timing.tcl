# Flat timing of the whole block at one mode and corner: each level's final
# netlist, the top's SPEF, and each lane's SPEF by -path

source [file join [file dirname [info script]] timing_session.tcl]

read_design $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_TOP)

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

read_parasitics $::env(FLAT_SPEFS)

set name $::env(FLAT_MODE)_$::env(FLAT_CORNER)
set out $::env(FLAT_DIR)
file mkdir $out
report_checks -path_delay max -group_path_count 3 -digits 1 > $out/${name}_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $out/${name}_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $out/${name}_electrical.rpt

# hold paths by class
# A startpoint or endpoint without a hierarchy divider is a port of the top.
proc path_class {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set master ""
  if {[string first / $end_name] >= 0} {
    set master [get_property [get_cells -of_objects $end] ref_name]
  }
  if {[regexp {^in\d+_} $start_name]} {
    return west
  }
  if {[regexp {^(tent|final)\d+_} $start_name] || [regexp {^out\d+_} $end_name]} {
    return east
  }
  if {[string match ring_in* $start_name] || [string match ring_out* $end_name]} {
    return ring
  }
  if {[string match fakeregfile* $master]} {
    return sram
  }
  if {[string match scan_in* $start_name] || [string match scan_out* $end_name] || [string match */SI $end_name]} {
    return scan
  }
  if {[regexp {^u_lane\d+/} $start_name] && ![regexp {^u_lane\d+/} $end_name]} {
    return crossing
  }
  return other
}

proc ps {seconds} {
  return [format %.1f [expr {1e12 * $seconds}]]
}

# A port launches at its clock's reference pin, the mean arrival that the
# constraints count from, and a register at its clock pin. Hold takes the
# early arrival at the launch and the late one at the capture.
proc launch_arrival {start clock} {
  if {[string first / [get_full_name $start]] < 0} {
    set reference [dict get $::mean_arrival([get_name $clock]) -reference_pin]
    return [format %.1f [get_property [get_pins $reference] arrival_min_rise]]
  }
  set cell [get_cells -of_objects $start]
  return [format %.1f [get_property [get_pins -of_objects $cell -filter "lib_pin_name==CLK"] arrival_min_rise]]
}

proc write_hold_paths {channel list class count args} {
  set limit [expr {$class eq "" ? 10 : 3}]
  set written 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count $count -sort_by_slack {*}$args] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set path_class [path_class $start $end]
    if {$class ne "" && $path_class ne $class} {
      continue
    }
    puts $channel [join [list $list $path_class [ps [$path_end slack]] \
      [get_name [$path_end startpoint_clock]] [get_name [$path_end endpoint_clock]] \
      [launch_arrival $start [$path_end startpoint_clock]] [ps [$path_end target_clk_delay]] \
      [get_full_name $start] [get_full_name $end]] \t]
    if {[incr written] == $limit} {
      break
    }
  }
}

# The first rows are the ten worst paths of the whole block, the others the
# three worst of each list, found through its ports, pins or lane outputs.
set hold_paths [open $out/${name}_hold_paths.tsv w]
puts $hold_paths "list\tclass\tslack\tlaunch_clock\tcapture_clock\tlaunch_arrival\tcapture_arrival\tstartpoint\tendpoint"
write_hold_paths $hold_paths worst "" 10
write_hold_paths $hold_paths west_inputs west 3 -from [get_ports {in*_sample* in*_valid}]
write_hold_paths $hold_paths tentative_inputs east 3 -from [get_ports tent*]
write_hold_paths $hold_paths final_inputs east 3 -from [get_ports final*]
write_hold_paths $hold_paths east_outputs east 3 -to [get_ports {out*_sample* out*_valid}]
write_hold_paths $hold_paths ring_inputs ring 3 -from [get_ports ring_in*]
write_hold_paths $hold_paths ring_outputs ring 3 -to [get_ports ring_out*]
write_hold_paths $hold_paths sram_inputs sram 3 \
  -to [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction==input"]
write_hold_paths $hold_paths scan_links scan 3 -to [get_pins -hierarchical */SI]
write_hold_paths $hold_paths scan_inputs scan 3 -from [get_ports scan_in*]
write_hold_paths $hold_paths scan_outputs scan 3 -to [get_ports scan_out*]
write_hold_paths $hold_paths crossings crossing 40 -through [get_pins u_lane*/* -filter "direction==output"]
close $hold_paths

# clock arrival at each lane's port registers
proc arrival_row {lane class pins} {
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {$late eq ""} {
    error "lane $lane: no $class registers"
  }
  set count [llength $late]
  return [join [list $lane $class $count \
    [format %.1f [expr {[tcl::mathop::+ {*}$late] / $count}]] [format %.1f [expr {[tcl::mathop::+ {*}$early] / $count}]] \
    [format %.1f [tcl::mathfunc::min {*}$late]] [format %.1f [tcl::mathfunc::max {*}$late]]] \t]
}

set arrivals [open $out/${name}_port_arrivals.tsv w]
puts $arrivals "lane\tclass\tregisters\tmean_late\tmean_early\tleast_late\tmost_late"
foreach lane $lanes {
  set reference [dict get $mean_arrival(lclk$lane) -reference_pin]
  set west [get_fanout -flat -endpoints_only -from [get_ports "in${lane}_sample* in${lane}_valid"]]
  set tentative [get_fanout -flat -endpoints_only -from [get_ports "tent${lane}_dec* tent${lane}_valid"]]
  set final [get_fanout -flat -endpoints_only -from [get_ports "final${lane}_dec* final${lane}_valid"]]
  set east [get_fanin -flat -startpoints_only -to [get_ports "out${lane}_sample* out${lane}_valid"]]
  puts "lane $lane reference [get_full_name [get_pins $reference]]"
  puts $arrivals [arrival_row $lane reference [get_pins $reference]]
  puts $arrivals [arrival_row $lane all [clock_pins [concat $west $tentative $final $east]]]
  foreach class {west tentative final east} {
    puts $arrivals [arrival_row $lane $class [clock_pins [set $class]]]
  }
}
close $arrivals

set summary [open $out/$name.txt w]
puts $summary "mode $::env(FLAT_MODE)"
puts $summary "corner $::env(FLAT_CORNER)"
puts $summary [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $summary [format "hold_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
close $summary
puts [exec cat $out/$name.txt]
