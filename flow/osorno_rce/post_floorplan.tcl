# After the outline: scan flops, and the stage's DEF

source $::env(FLOW_DIR)/common/scan_swap.tcl
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
