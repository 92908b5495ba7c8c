# Scan chains, then the DEF of the stage

source $::env(FLOW_DIR)/common/scan_stitch.tcl
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
