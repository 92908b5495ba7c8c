include = ["signoff/osorno_rce.limits.toml", "signoff/osorno_rce_speed_grade.limits.toml"]
design = "designs/osorno_rce.json"

[vars]
lane_views = "build/rce_lane/abstract"

[files]
synth = "build/osorno_rce/synth.v"
def = "build/osorno_rce/final.def"
gds = "build/osorno_rce/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/osorno_rce.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osorno_rce.sdc"]

# Scan chains get 40% of their own clock's period each way in every mode, and
# shift gives every other port the same 4.0 ns.
[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# macros
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "rce_lane"
lef = "$lane_views/rce_lane.lef"
gds = "build/rce_lane/final.gds"
lib = { slow = "$lane_views/rce_lane_slow.lib", typical = "$lane_views/rce_lane_typical.lib", fast = "$lane_views/rce_lane_fast.lib" }

# Raw resets reach the other clocks through plain two-stage synchronizers,
# for assertion and release alike.
[[crossing]]
scheme = "synchroniser"
from = ["lrst*_n", "arst_n", "rrst_n"]
to = ["u_bridge*.u_lane_reset_sync.*", "u_bridge*.u_aclk_reset_sync.*", "u_ring.u_aclk_reset_sync.*", "u_ring.u_rclk_reset_sync.*"]
modes = ["func", "shift"]
reason = "each half of a crossing follows the other domain's reset through a two-stage synchronizer"

# The partitions take the raw lane and ring resets and synchronize them inside.
[[crossing]]
scheme = "other"
from = ["lrst*_n", "rrst_n"]
to = ["u_lane*.lrst_n", "u_lane*.rrst_n"]
modes = ["func", "shift"]
reason = "each partition releases its resets through its own two-stage reset synchronizers, which its own run checks"

[[crossing]]
scheme = "reset"
from = ["lrst*_n", "arst_n", "rrst_n"]
modes = ["func", "shift"]
reason = "asynchronous reset ports, released through the two-stage reset synchronizer of each domain"

# stop detector
[[crossing]]
scheme = "synchroniser"
from = ["u_watch*.divider*"]
reason = "the divided lane clock is sampled by a two-stage synchronizer in aclk"

[[crossing]]
scheme = "reset"
from = ["u_watch*.quiet*"]
reason = "the stop state asserts the fill clear reset synchronizer, which the running lane clock releases"

# captures, lane clock to aclk
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.cap_toggle"]
reason = "the capture toggle crosses through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.cap_data*"]
gated_by = ["u_bridge*.u_capture_sync.stage2*"]
reason = "the lane holds each capture for 64 cycles, and the aclk capture region copies it behind the synchronized toggle"

# coefficients, aclk to lane clock
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge*.coef_toggle*", "u_bridge*.coef_reference*"]
reason = "the coefficient toggle, and the lane half's copy of it that returns to aclk, each cross through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_engine.g_lane*.u_state.sets_held*", "u_engine.g_lane*.u_state.tag_held*"]
gated_by = ["u_bridge*.u_coef_sync.stage2*"]
reason = "the engine copies the set and tag it sends into a held register as the toggle flips, and keeps them until the lane half returns its reference from the edge on which the partition's load register takes them, after coef_load, which follows the synchronized toggle"

# engine settings and status, rclk and aclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request*", "u_ring.ack*"]
reason = "request and acknowledge levels of the settings handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_*"]
gated_by = ["u_ring.u_request_sync.stage2*"]
reason = "the settings are held on rclk, and the aclk copy region takes them behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot_*"]
gated_by = ["u_ring.u_ack_sync.stage2*"]
reason = "the status snapshot is held on aclk, and the rclk status region copies it behind the synchronized acknowledge"

# Shift leaves the scan enable free so that the regional gates pass the clock
# to the gated registers in the timer.
[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "the scan enable is 1 for the whole shift and changes only while the clocks are stopped, and shift bounds its delay to one lane period"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL only declares the scan ports, and the scan flops are swapped in and stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1, open while the clock is low) where a scan chain steps into a clock region that is clocked later"

# The testbench must fail on release 1.1's slot choice, which costs a lane
# that a clear does not name a capture.
[[fault]]
patch = "tests/faults/slot_order_1_1.patch"
fails = "bench"

# The testbench must fail on release 1.2's coefficient hand-over, whose lane loads
# straight from the bank and so takes a newer set early when its clock stops between
# coef_load and the load edge.
[[fault]]
patch = "tests/faults/coef_hand_over_1_2.patch"
fails = "bench"

# The testbench must fail on a stop detector whose count an aclk reset clears, so that
# a lane clock stopped through the reset is never seen stopped (design review, E9).
[[fault]]
patch = "tests/faults/e9_detector_reset.patch"
fails = "bench"
