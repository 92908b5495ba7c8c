# Routing layer reserves for the global router

# The upper horizontal layers carry the long buses at about 45% of their
# tracks; a reserve of 20% there, against the platform's 25%, cleared the
# last overflowing edges while the lower layers keep room for pin access.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20

# At the top, M6 is the only horizontal layer for the read buses over the
# outer SRAM of each row, and a reserve of 20% left the last edges at its
# west side one track short, each with free tracks.
if {[info exists ::env(GRT_M6_RESERVE)]} {
  set_global_routing_layer_adjustment M6 $::env(GRT_M6_RESERVE)
}
