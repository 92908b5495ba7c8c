# After the outline: scan flops, the clock gate bank, the layout tool's
# repair settings, and the stage's DEF

source $::env(FLOW_DIR)/common/scan_swap.tcl
source $::env(FLOW_DIR)/common/clock_gate_bank.tcl
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(REPAIR_SETTINGS_TCL)
}
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
