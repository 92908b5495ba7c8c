# Timing repair on the routed layout, with extracted parasitics: laypnr's own
# command repairs, routes the changed nets again and extracts anew. Sourced by
# the flow after detailed routing (flow/common/hooks/post_detail_route.tcl).

repair_routed_timing -hold_margin 5 -extract_args "-ext_model_file $::env(RCX_RULES)"
