# Scan chains, the spare cells outside them, then the DEF of the stage

source $::env(FLOW_DIR)/common/scan_stitch.tcl
if {[info exists ::env(SPARE_CELLS)]} {
  source $::env(FLOW_DIR)/common/spare_cells.tcl
}
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
