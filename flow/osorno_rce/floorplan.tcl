# Macros first, so that the pins can follow the lane bands

source $::env(FLOW_DIR)/osorno_rce/macros.tcl
source $::env(FLOW_DIR)/osorno_rce/pins.tcl
