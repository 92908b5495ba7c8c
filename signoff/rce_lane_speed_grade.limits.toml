# Speed grade 1.125 GHz of rce_lane, included beside rce_lane.limits.toml:
# the lane clock at 0.888 ns; every other limit stands as in that file
kind = "block"
kit = "asap7"

[[goal]]
figure = "period_lclk_ns"
max = 0.888
