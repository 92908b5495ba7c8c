# Incremental route of the nets that the ECO touched

source $::env(FLOW_DIR)/eco/load.tcl
set block [ord::get_db_block]

# The top's layer reserves, as its pre_global_route hook and route.mk set
# them. The hook can't be sourced again: its trunk rule is in the database.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.20
set_global_routing_layer_adjustment M5-M6 0.05

set file [open $::env(ECO_NETS)]
set names [split [string trim [read $file]] \n]
close $file

global_route -start_incremental
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1021 "net $name of $::env(ECO_NETS) is not in the design"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -verbose

set unguided {}
foreach name $names {
  if {[llength [[$block findNet $name] getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 1022 "no global route for [join $unguided]"
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
detailed_route -output_drc $report -verbose 1
source $::env(FLOW_DIR)/common/reroute_violations.tcl
if {![file exists $report] || [file size $report] > 0} {
  utl::error FLW 1023 "violations left after detailed routing, see $report"
}

write_db $::env(ECO_OUT)
