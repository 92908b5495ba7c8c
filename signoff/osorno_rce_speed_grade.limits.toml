# Speed grade 1.125 GHz of osorno_rce, included beside osorno_rce.limits.toml:
# each lane clock at 0.888 ns; aclk, rclk, scan shift and every other limit
# stand as in that file
kind = "block"
kit = "asap7"

[[goal]]
figure = "period_lclk0_ns"
max = 0.888

[[goal]]
figure = "period_lclk1_ns"
max = 0.888

[[goal]]
figure = "period_lclk2_ns"
max = 0.888

[[goal]]
figure = "period_lclk3_ns"
max = 0.888
