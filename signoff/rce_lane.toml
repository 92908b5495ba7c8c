include = ["signoff/rce_lane.limits.toml", "signoff/rce_lane_speed_grade.limits.toml"]
design = "designs/rce_lane.json"

[files]
synth = "build/rce_lane/synth.v"
def = "build/rce_lane/final.def"
gds = "build/rce_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rce_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_lane.sdc"]

# Port budgets of the partition. Each adds the top's share of the path to the
# block's budget, as the lane constraints derive it.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["out_sample*", "out_valid", "mem_offset*", "cap_data*", "cap_toggle"]
load_ff = 6.0

[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["in_sample*", "in_valid"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["out_sample*", "out_valid"]
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["tent_dec*", "tent_valid"]
modes = ["func"]
input_ns = [0.0, 0.435]

[[timing.port]]
name = ["mem_rdata*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["mem_offset*", "cap_data*", "cap_toggle"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["coef_data*", "coef_tag*", "coef_load", "fill_clear"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["ring_in*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# The lane is tested where it stands, so the bench also runs the top's SRAMs.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Each half of the configuration handshake follows the other clock's reset
# through a two-stage synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_reset_sync.stage2*", "u_ring_reset_sync.stage2*"]
reason = "the lane reset reaches the rclk half, and the ring reset the lclk half, through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request*", "u_regs.acknowledge*"]
reason = "request and acknowledge levels of the configuration handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xfer_*"]
gated_by = ["u_regs.u_request_sync.stage2*"]
reason = "the transfer copy is held on rclk from the request rise to the acknowledge, and the lclk configuration region copies it behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_*"]
gated_by = ["u_regs.u_acknowledge_sync.stage2*"]
reason = "the status is held in lclk from one request to the next, and the rclk status region copies it behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["lrst_n", "rrst_n"]
modes = ["func", "shift"]
reason = "asynchronous reset ports, released through the two-stage reset synchronizer of each clock"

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

# The testbench must fail on a ring half that never sees the lane reset, whose
# configuration then comes back a handshake round late after a lane reset.
[[fault]]
patch = "tests/faults/lane_reset_ring_sync.patch"
fails = "bench"
