# One gate bank per clock: lclkN in the east column of band N, below its SRAM
# row, and aclk and rclk in the north strip

source $::env(FLOW_DIR)/common/clock_procs.tcl
source $::env(FLOW_DIR)/osorno_rce/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set gates [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend gates [clock_source [[$inst findITerm CLK] getNet]] $inst
  }
}

set north_y [expr {[$core yMax] - int($north_strip * $dbu / 2)}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set places [dict create aclk [list $middle_x $north_y] rclk [list [expr {$middle_x - int(24 * $dbu)}] $north_y]]

foreach inst [$block getInsts] {
  if {![regexp {u_lane(\d+)$} [$inst getName] -> index] || [[$inst getMaster] getName] ne "rce_lane"} {
    continue
  }
  set lane_box [$inst getBBox]
  set sram_bottom [$lane_box yMax]
  foreach sram [$block getInsts] {
    if {[string match fakeregfile* [[$sram getMaster] getName]]} {
      set box [$sram getBBox]
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$middle > [$lane_box yMin] && $middle < [$lane_box yMax]} {
        set sram_bottom [expr {min($sram_bottom, [$box yMin])}]
      }
    }
  }
  dict set places lclk$index [list [expr {([$lane_box xMax] + [$core xMax]) / 2}] \
    [expr {([$lane_box yMin] + $sram_bottom) / 2}]]
}

dict for {clock clock_gates} $gates {
  if {![dict exists $places $clock]} {
    utl::error FLW 913 "no bank place for the gates on $clock"
  }
  clock_bank clock_bank_$clock [bank_members $clock_gates] {*}[dict get $places $clock]
}
