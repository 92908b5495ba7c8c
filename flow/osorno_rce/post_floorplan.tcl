# After the outline: scan flops, the clock gate banks, the engine's region,
# the layout tool's repair settings, and the stage's DEF

source $::env(FLOW_DIR)/common/scan_swap.tcl
source $::env(FLOW_DIR)/osorno_rce/clock_banks.tcl
source $::env(FLOW_DIR)/osorno_rce/engine_region.tcl
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(REPAIR_SETTINGS_TCL)
}
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
