# Routing layer reserves for the global router

# The upper horizontal layers carry the long buses at about 45% of their
# tracks; a reserve of 20% there, against the platform's 25%, cleared the
# last overflowing edges while the lower layers keep room for pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20

# At the top, M6 carries the read buses over the SRAM rows and M5 the wires
# along the gaps beside them. At 20% one to four edges there stayed a track
# short in every trial, each with free tracks, so these two get less reserve.
if {[info exists ::env(GRT_GAP_LAYERS)]} {
  set_global_routing_layer_adjustment $::env(GRT_GAP_LAYERS) $::env(GRT_GAP_RESERVE)
}

source $::env(FLOW_DIR)/common/trunk_rule.tcl
