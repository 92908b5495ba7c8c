# Timing repair on the routed layout, with extracted parasitics: laypnr's own
# command repairs, routes the changed nets again and extracts anew. Sourced by
# the flow after detailed routing (flow/common/hooks/post_detail_route.tcl).

# Hold is aimed 1 ps past 0 for sign-off's own extraction. -hold_missed_only
# leaves ends that already meet that alone; without it the repair pads them too.
repair_routed_timing -hold_margin 1 -hold_args {-hold_missed_only} \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
