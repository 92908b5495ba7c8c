# laypnr's own repair settings, set after the floorplan and kept in the
# database for every later stage. Sourced by the post-floorplan hooks of both
# levels (flow/rce_lane/post_floorplan.tcl, flow/osorno_rce/post_floorplan.tcl).

# No buffers against crosstalk on nets into or over the SRAMs and lanes: no
# sign-off check asks for them, and at global route they took 3,090 buffers
# in release 1.0 and 7,227 once placement stopped its own repair. Slew, load
# and wire length repair stay.
set_signoff_parts -noise_cures 0
