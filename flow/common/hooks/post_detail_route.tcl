# Repair on the extracted routes where the tools offer it, then the DEF of the stage

# The stock route stage sets no don't-use list, so the repair would take
# barred cells here.
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(ROUTED_REPAIR_TCL)] && $::env(ROUTED_REPAIR_TCL) ne ""} {
  source $::env(ROUTED_REPAIR_TCL)
}

source $::env(FLOW_DIR)/common/reroute_violations.tcl
write_def $::env(RESULTS_DIR)/5_2_route.def
