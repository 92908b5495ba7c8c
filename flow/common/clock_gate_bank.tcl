# Regional clock gates and their enable registers in one fenced bank at the core centre

source $::env(FLOW_DIR)/common/clock_procs.tcl

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match $::env(CLOCK_GATE_PATTERN) [$inst getName]]
      && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  utl::error FLW 911 "no clock gate matches $::env(CLOCK_GATE_PATTERN)"
}

set core [$block getCoreArea]
clock_bank clock_gate_bank [bank_members $gates] \
  [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
