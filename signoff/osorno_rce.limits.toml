# Osorno-RCE top level: four rce_lane partitions, 16 SRAMs, RLS engine, register ring
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the top's own planned 16,000

[timing]
max_delay_ns = 0.941           # crossings and asynchronous inputs: within one lane period

# functional mode
[[timing.clock]]
name = "lclk*"
modes = ["func"]
period_ns = 0.941              # 1.0625 GHz, one clock per lane
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.0                # 500 MHz, RLS engine
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 10.0               # 100 MHz, register ring
uncertainty_ns = [0.010, 0.300]

# scan shift: every clock port at 100 MHz
[[timing.clock]]
name = "lclk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "rclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# every port, every mode: a mid-size driver and a short wire to the neighbor
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# west: equalized samples
[[timing.port]]
name = ["in*_sample*", "in*_valid"]
modes = ["func"]
input_ns = [0.0, 0.425]

# east: corrected samples
[[timing.port]]
name = ["out*_sample*", "out*_valid"]
modes = ["func"]
output_ns = [0.0, 0.470]

# east: tentative and final decisions
[[timing.port]]
name = ["tent*_dec*", "tent*_valid"]
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["final*_dec*", "final*_valid"]
modes = ["func"]
input_ns = [0.0, 0.375]

# north: register ring
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

[routing]
top_layer = "M7"               # the top routes on M1 to M7
top_supply_layer = "M7"

[limits]
ir_drop_pct = 2.0              # 2% of the 3% static drop; each lane takes the other 1%

[power]
macro_mw.fakeregfile_128x64 = 1.2

# outline fixed at RTL freeze: die 202.716 x 322.650 um, four lanes stacked with the SRAM column east
[[goal]]
figure = "die_area_um2"
max = 65407

# 25 symbols per lane cycle, sustained, on every lane
[[goal]]
figure = "bench_symbols_per_cycle"
min = 25
