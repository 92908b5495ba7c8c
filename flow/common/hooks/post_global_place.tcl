# Scan chains, the scan enable's port buffer, the spare cells outside the
# chains, then the DEF of the stage

source $::env(FLOW_DIR)/common/scan_stitch.tcl

# The port buffering skips inputs under case analysis, as scan_en is in the
# functional constraints, but the enable switches in shift.
insert_buffer -net $::env(SCAN_ENABLE_PORT) -buffer_cell $::env(SCAN_ENABLE_BUFFER) -buffer_name scan_enable_port

if {[info exists ::env(SPARE_CELLS)]} {
  source $::env(FLOW_DIR)/common/spare_cells.tcl
}
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
