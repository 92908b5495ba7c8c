# Lane settings that break the targets: routing to M7 and no scan swap
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export CORNERS = slow
