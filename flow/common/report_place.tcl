# Placed timing at the slow corner alone, with counts and utilization

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(REPORT_DIR)
file mkdir $out

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $out/place_setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $out/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $out/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_drv.rpt
check_setup -verbose > $out/place_check_setup.rpt

# cell counts by kind and threshold
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create]
set cells 0
set flops 0
set scan_flops 0
set macros 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    incr macros
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor]} {
    dict incr counts $flavor
  }
  if {[regexp {^SDF} $name]} {
    incr scan_flops
  }
  if {[regexp {^(DFF|SDF|DLL|DHL)} $name]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

set summary [open $out/place_summary.txt w]
puts $summary "design [$block getName]"
puts $summary [format "setup_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "setup_tns_ps %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold_wns_ps %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "scan_flops $scan_flops"
puts $summary "macros $macros"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $area / ($core_area - $macro_area)}]]
dict for {flavor count} $counts {
  puts $summary [format "vt_%s %d %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $summary
puts [exec cat $out/place_summary.txt]
