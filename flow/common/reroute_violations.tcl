# Nets left with routing violations lose their wires and are routed again
#
# A few violations can remain at an SRAM's pin edge, where the hold buffers of
# its inputs crowd the access points. Routing those nets afresh, with new
# guides, has cleared them, so we try it up to three times.

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  set names {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set name [string map {\\ ""} $name]
      if {$name ni {VDD VSS} && $name ni $names} {
        lappend names $name
      }
    }
  }
  close $file
  if {[llength $names] == 0} {
    break
  }
  utl::info FLW 980 "reroute round $round: [llength $names] nets with violations: [join $names]"

  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 981 "net $name of the violation report is not in the design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1
}
