# After the outline: scan flops, the clock gate banks, and the stage's DEF

source $::env(FLOW_DIR)/common/scan_swap.tcl
source $::env(FLOW_DIR)/osorno_rce/clock_banks.tcl
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
