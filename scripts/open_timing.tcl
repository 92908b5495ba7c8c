# A level's hand-off netlist, constraints and parasitics in a fresh timer
# session, at one corner and in one mode; exits 1 on any finding

foreach lib $::env(OPEN_LIBS) {
  read_liberty $lib
}
read_verilog $::env(OPEN_NETLIST)
link_design $::env(OPEN_LEVEL)
read_sdc $::env(OPEN_SDC)
read_spef $::env(OPEN_SPEF)

set findings {}

# Extraction skips nets that have a driver and no load, so only those may
# stay without parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [split [sta::redirect_string_end] \n]
set unannotated 0
set floating 0
foreach line $report {
  set name [string trim $line]
  if {[regexp {^Found (\d+) partially} $name -> partial] && $partial > 0} {
    lappend findings "$partial drivers partially annotated"
  }
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[string first / $name] < 0} {
    set driver [get_ports -quiet $name]
  } else {
    set driver [get_pins -quiet $name]
  }
  if {$driver eq ""} {
    lappend findings "unannotated driver $name not found"
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || $net eq "NULL"} {
    incr floating
  } elseif {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  } else {
    incr floating
  }
}
if {$unannotated > 0} {
  lappend findings "$unannotated loaded nets without parasitics"
}

# constraints
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  lappend findings "no clock"
}
sta::redirect_string_begin
check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
set unclean [string trim [sta::redirect_string_end]]
if {$unclean ne ""} {
  lappend findings "check_setup: [lindex [split $unclean \n] 0]"
}

# The constraints bound the raw resets into their synchronizers (and into the
# lanes) by set_max_delay alone, with hold false, and the timer lists those
# endpoints as unconstrained, so they are counted rather than failed.
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained 0
regexp {There are (\d+) unconstrained} [sta::redirect_string_end] -> unconstrained

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
foreach {kind slack} [list setup $setup hold $hold] {
  if {abs($slack) > 1e-6} {
    lappend findings "$kind slack not found"
  } elseif {$slack < 0} {
    lappend findings "$kind slack negative"
  }
}

set name $::env(OPEN_OUT)
report_checks -path_delay max -group_path_count 2 -digits 1 > $name.setup.rpt
report_checks -path_delay min -group_path_count 2 -digits 1 > $name.hold.rpt

set summary [open $name.txt w]
puts $summary [format "%s timing %s %s: %d clocks, %d nets without load unannotated, %d endpoints unconstrained, setup %+.1f ps, hold %+.1f ps, %s" \
  $::env(OPEN_LEVEL) $::env(OPEN_MODE) $::env(OPEN_CORNER) $clocks $floating $unconstrained [expr {1e12 * $setup}] \
  [expr {1e12 * $hold}] \
  [expr {[llength $findings] ? "FAIL ([join $findings {; }])" : "pass"}]]
close $summary
puts [exec cat $name.txt]
exit [expr {[llength $findings] > 0}]
