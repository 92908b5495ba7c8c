# Lane partition rce_lane, placed four times in osorno_rce
kind = "block"
kit = "asap7"
cells = 42000                  # ceiling: twice the planned 21,000

[timing]
max_delay_ns = 0.941           # crossings and asynchronous inputs: within one lane period

# functional mode
[[timing.clock]]
name = "lclk"
modes = ["func"]
period_ns = 0.941              # 1.0625 GHz lane clock
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 10.0               # register ring
uncertainty_ns = [0.010, 0.300]

# scan shift: every clock port at 100 MHz
[[timing.clock]]
name = "lclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[routing]
top_layer = "M6"               # partitions route on M1 to M6
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0              # 1% of the 3% static drop; the top takes the other 2%

# outline fixed at RTL freeze: die 134.676 x 69.120 um, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 9309
