# East outputs against the lane clock port at one corner, flat or with the lanes' views

source [file join [file dirname [info script]] timing_session.tcl]

read_design $::env(EAST_LIBS) $::env(EAST_NETLISTS) osorno_rce

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(EAST_SDC)
set_propagated_clock [all_clocks]

read_parasitics $::env(EAST_SPEFS)

# With the lanes' views the lane registers are hidden, so the port registers'
# mean is left out and only the top's timing of the path is kept.
set timing [expr {$::env(EAST_TIMING) eq "view" ? "view" : "flat"}]

proc ps {seconds} {
  return [format %.1f [expr {1e12 * $seconds}]]
}

set columns {corner timing lane ports reference reference_late reference_early registers mean_late mean_early
  latest latest_port earliest earliest_port period budget min_delay setup_uncertainty hold_uncertainty
  setup_slack setup_reference setup_crpr hold_slack hold_reference hold_crpr}
set rows [open $::env(EAST_OUT).tmp w]
puts $rows [join $columns \t]

foreach lane $::env(EAST_LANES) {
  set clock [get_clocks -quiet lclk$lane]
  set ports [get_ports -quiet "out${lane}_sample* out${lane}_valid"]
  if {$clock eq "" || [llength $ports] == 0} {
    error "lane $lane: no clock lclk$lane or no east output ports"
  }
  if {![dict exists $mean_arrival(lclk$lane) -reference_pin]} {
    error "lane $lane: the constraints gave lclk$lane no reference register"
  }
  set reference [get_pins [dict get $mean_arrival(lclk$lane) -reference_pin]]

  # one path per port, each way
  # A port without a constrained path would drop out of find_timing_paths, so
  # the counts must match.
  set count [llength $ports]
  set setup_ends [find_timing_paths -to $ports -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set hold_ends [find_timing_paths -to $ports -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $setup_ends] != $count || [llength $hold_ends] != $count} {
    error "lane $lane: [llength $setup_ends] setup and [llength $hold_ends] hold paths for $count east outputs"
  }

  # latest and earliest change at the pins
  set latest ""
  foreach path_end $setup_ends {
    if {$latest eq "" || [$path_end data_arrival_time] > [$latest data_arrival_time]} {
      set latest $path_end
    }
  }
  set earliest ""
  foreach path_end $hold_ends {
    if {$earliest eq "" || [$path_end data_arrival_time] < [$earliest data_arrival_time]} {
      set earliest $path_end
    }
  }

  # The budget and uncertainties are read back from the worst paths, so that
  # they are the constraints' own. Setup requires the reference's arrival less
  # the uncertainty and the budget, hold its arrival plus the uncertainty less
  # the minimum delay, each with the timer's reconvergence credit.
  set setup [lindex $setup_ends 0]
  set hold [lindex $hold_ends 0]
  set setup_uncertainty [expr {[$setup target_clk_arrival] + [$setup check_crpr] - [$setup margin] - [$setup data_required_time]}]
  set hold_uncertainty [expr {[$hold data_required_time] - [$hold target_clk_arrival] - [$hold check_crpr] - [$hold margin]}]

  # port registers of the lane, as the integration notes take their mean
  set registers -
  set mean_late -
  set mean_early -
  if {$timing eq "flat"} {
    set loads [get_fanout -flat -endpoints_only -from [get_ports "in${lane}_sample* in${lane}_valid tent${lane}_dec* tent${lane}_valid final${lane}_dec* final${lane}_valid"]]
    set drivers [get_fanin -flat -startpoints_only -to $ports]
    set late {}
    set early {}
    foreach pin [clock_pins [concat $loads $drivers]] {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    set registers [llength $late]
    if {$registers == 0} {
      error "lane $lane: no port registers"
    }
    set mean_late [format %.1f [expr {[tcl::mathop::+ {*}$late] / $registers}]]
    set mean_early [format %.1f [expr {[tcl::mathop::+ {*}$early] / $registers}]]
  }

  puts $rows [join [list $::env(EAST_CORNER) $timing $lane $count [get_full_name $reference] \
    [format %.1f [get_property $reference arrival_max_rise]] [format %.1f [get_property $reference arrival_min_rise]] \
    $registers $mean_late $mean_early \
    [ps [$latest data_arrival_time]] [get_full_name [get_property $latest endpoint]] [ps [$earliest data_arrival_time]] [get_full_name [get_property $earliest endpoint]] \
    [format %.1f [get_property $clock period]] [ps [$setup margin]] [ps [expr {0.0 - [$hold margin]}]] \
    [ps $setup_uncertainty] [ps $hold_uncertainty] \
    [ps [$setup slack]] [ps [$setup target_clk_delay]] [ps [$setup check_crpr]] \
    [ps [$hold slack]] [ps [$hold target_clk_delay]] [ps [$hold check_crpr]]] \t]
}
close $rows
file rename -force $::env(EAST_OUT).tmp $::env(EAST_OUT)
puts [exec cat $::env(EAST_OUT)]
