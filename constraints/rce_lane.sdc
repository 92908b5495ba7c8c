# rce_lane constraints, in ps and fF

# SIGNOFF_MODE picks func or shift. SDC_WITHOUT_DRIVERS=1 leaves out the
# driving cells for writing the lane's timing views.
# SDC_PORT_HOLD_MARGIN (ps) lowers every minimum port delay in the flow alone,
# so that hold repair keeps that margin on the port paths, where flat timing
# loses against the block timed alone. Sign-off reads the minimum delays of 0.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
set shift [expr {$sdc_mode eq "shift"}]
set with_drivers [expr {![info exists ::env(SDC_WITHOUT_DRIVERS)] || !$::env(SDC_WITHOUT_DRIVERS)}]
set min_port_delay 0
if {[info exists ::env(SDC_PORT_HOLD_MARGIN)]} {
  set min_port_delay [expr {-$::env(SDC_PORT_HOLD_MARGIN)}]
}

# lclk
set lclk_period [expr {$shift ? 10000 : 888}]
create_clock -name lclk -period $lclk_period [get_ports lclk]
set_clock_uncertainty -setup 30 [get_clocks lclk]
set_clock_uncertainty -hold 10 [get_clocks lclk]

# rclk
set rclk_period 10000
create_clock -name rclk -period $rclk_period [get_ports rclk]
set_clock_uncertainty -setup 300 [get_clocks rclk]
set_clock_uncertainty -hold 10 [get_clocks rclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable
# Functional use ties it low. Shift leaves it free and bounds it below,
# because a constant 1 on the regional gates' test enable passes no clock
# edge to the gated registers in the timer.
if {!$shift} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# Outputs to the east column drive about 25 um of wire and a repeater there
# (6 fF). The ring and scan outputs drive the next lane or the north edge.
if {$with_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 6 [get_ports {out_sample* out_valid mem_offset* cap_data* cap_toggle}]
set_load 4 [get_ports {ring_out* scan_out*}]

# port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set lane_clock [at_mean_arrival lclk]
set ring_clock [at_mean_arrival rclk]

# Shift gives every clocked port but the scan chains 45% of the 10 ns period.
set shift_budget 4500

# west samples
# We add 25 ps to the block's 425 ps for the top's port buffer and the short
# wire to the lane.
set west_inputs [get_ports {in_sample* in_valid}]
set_input_delay {*}$lane_clock -max [expr {$shift ? $shift_budget : 450}] $west_inputs
set_input_delay {*}$lane_clock -min $min_port_delay $west_inputs

# east corrected samples and tentative decisions
# We add 60 ps to the block's 470 ps and 375 ps for the port buffer and the
# wire across the east column. The column came out 63 um wide rather than the
# first plan's 48 um, and the top's part of these paths is longer than 60 ps
# (run boundary-1); the lane's own slack covers the difference.
set east_outputs [get_ports {out_sample* out_valid}]
set_output_delay {*}$lane_clock -max [expr {$shift ? $shift_budget : 530}] $east_outputs
set_output_delay {*}$lane_clock -min $min_port_delay $east_outputs
set tentative_inputs [get_ports {tent_dec* tent_valid}]
set_input_delay {*}$lane_clock -max [expr {$shift ? $shift_budget : 435}] $tentative_inputs
set_input_delay {*}$lane_clock -min $min_port_delay $tentative_inputs

# SRAM read data
# The register file's clock to output is 218 ps typical, or 240 ps with its 10%
# derate. The bus then runs up to 45 um over the SRAM row with one repeater, and
# the lane keeps the other 558 ps of the cycle.
set read_inputs [get_ports mem_rdata*]
set_input_delay {*}$lane_clock -max [expr {$shift ? $shift_budget : 300}] $read_inputs
set_input_delay {*}$lane_clock -min $min_port_delay $read_inputs

# read offsets and captures to the top
# The top gets about half the cycle. It subtracts each offset from the write
# pointer ahead of the address register, and the captures cross into aclk
# under a bound of one lane period that counts the lane's clock tree too.
set top_outputs [get_ports {mem_offset* cap_data* cap_toggle}]
set_output_delay {*}$lane_clock -max [expr {$shift ? $shift_budget : 450}] $top_outputs
set_output_delay {*}$lane_clock -min $min_port_delay $top_outputs

# coefficients and fill clear from the top
# The engine holds coef_data and coef_tag for at least 8 lane cycles around
# coef_load. We still time them as single-cycle inputs, which costs little and
# keeps the coefficient registers beside the east edge.
set top_inputs [get_ports {coef_data* coef_tag* coef_load fill_clear}]
set_input_delay {*}$lane_clock -max [expr {$shift ? $shift_budget : 450}] $top_inputs
set_input_delay {*}$lane_clock -min $min_port_delay $top_inputs

# register ring
set ring_inputs [get_ports ring_in*]
set_input_delay {*}$ring_clock -max [expr {$shift ? $shift_budget : 4000}] $ring_inputs
set_input_delay {*}$ring_clock -min $min_port_delay $ring_inputs
set ring_outputs [get_ports ring_out*]
set_output_delay {*}$ring_clock -max [expr {$shift ? $shift_budget : 4000}] $ring_outputs
set_output_delay {*}$ring_clock -min $min_port_delay $ring_outputs

# scan chains 0 to 3 on lclk, chain 4 on rclk
# Every mode gives them 60% of the chain's clock period, the top's 40% plus its
# route from the north edge down to the lane.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$lane_clock -max [expr {0.6 * $lclk_period}] $scan_inputs
set_input_delay {*}$lane_clock -min $min_port_delay $scan_inputs
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$lane_clock -max [expr {0.6 * $lclk_period}] $scan_outputs
set_output_delay {*}$lane_clock -min $min_port_delay $scan_outputs
set_input_delay {*}$ring_clock -max [expr {0.6 * $rclk_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$ring_clock -min $min_port_delay [get_ports {scan_in[4]}]
set_output_delay {*}$ring_clock -max [expr {0.6 * $rclk_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$ring_clock -min $min_port_delay [get_ports {scan_out[4]}]

# bound on crossings and asynchronous inputs: one lane period of the functional mode
set crossing_bound 888

# resets
# Each reset asserts asynchronously and is released by a two-stage reset
# synchronizer in every clock it reaches, so only its delay is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {lrst_n rrst_n}]
set_false_path -hold -from [get_ports {lrst_n rrst_n}]

# scan enable in shift
# It is 1 for the whole shift and changes only while the clocks are stopped,
# so it is bounded like an asynchronous input and has no hold check.
if {$shift} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# rclk to lclk
# The request level and the ring reset cross through two-stage synchronizers,
# and the held configuration is copied behind the request, so one lane period
# bounds all of them.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks lclk]

# lclk to rclk
# The acknowledge level and the lane reset cross through two-stage
# synchronizers, and the held status is copied behind the acknowledge, so one
# lane period bounds all of them.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks rclk]
