# osorno_rce constraints, in ps and fF

# SIGNOFF_MODE picks func or shift.
# SDC_PORT_HOLD_MARGIN (ps) lowers every minimum port delay in the flow alone,
# so that hold repair keeps that margin on the port paths, where flat timing
# loses against the block timed alone. Sign-off reads the minimum delays of 0.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
set shift [expr {$sdc_mode eq "shift"}]
set min_port_delay 0
if {[info exists ::env(SDC_PORT_HOLD_MARGIN)]} {
  set min_port_delay [expr {-$::env(SDC_PORT_HOLD_MARGIN)}]
}
set lanes {0 1 2 3}

# lclk0 to lclk3, one per lane
set lclk_period [expr {$shift ? 10000 : 888}]
foreach lane $lanes {
  create_clock -name lclk$lane -period $lclk_period [get_ports lclk$lane]
  set sdc_period(lclk$lane) $lclk_period
  set_clock_uncertainty -setup 30 [get_clocks lclk$lane]
  set_clock_uncertainty -hold 10 [get_clocks lclk$lane]
}

# aclk
set aclk_period [expr {$shift ? 10000 : 2000}]
create_clock -name aclk -period $aclk_period [get_ports aclk]
set sdc_period(aclk) $aclk_period
set_clock_uncertainty -setup 60 [get_clocks aclk]
set_clock_uncertainty -hold 10 [get_clocks aclk]

# rclk
set rclk_period 10000
create_clock -name rclk -period $rclk_period [get_ports rclk]
set sdc_period(rclk) $rclk_period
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

# The register file has a typical view only, so it is derated 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# scan enable
# Functional use ties it low. Shift leaves it free and bounds it below,
# because a constant 1 on the regional gates' test enable passes no clock
# edge to the gated registers in the timer.
if {!$shift} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
foreach clock [array names sdc_period] {
  set mean_arrival($clock) [at_mean_arrival $clock]
}

# Shift gives every clocked port 40% of the 10 ns period, as the ring has.
set shift_budget 4000

foreach lane $lanes {
  # west samples
  set west_inputs [get_ports "in${lane}_sample* in${lane}_valid"]
  set_input_delay {*}$mean_arrival(lclk$lane) -max [expr {$shift ? $shift_budget : 425}] $west_inputs
  set_input_delay {*}$mean_arrival(lclk$lane) -min $min_port_delay $west_inputs

  # east corrected samples
  set east_outputs [get_ports "out${lane}_sample* out${lane}_valid"]
  set_output_delay {*}$mean_arrival(lclk$lane) -max [expr {$shift ? $shift_budget : 470}] $east_outputs
  set_output_delay {*}$mean_arrival(lclk$lane) -min $min_port_delay $east_outputs

  # east tentative and final decisions
  set decision_inputs [get_ports "tent${lane}_dec* tent${lane}_valid final${lane}_dec* final${lane}_valid"]
  set_input_delay {*}$mean_arrival(lclk$lane) -max [expr {$shift ? $shift_budget : 375}] $decision_inputs
  set_input_delay {*}$mean_arrival(lclk$lane) -min $min_port_delay $decision_inputs
}

# register ring
set ring_inputs [get_ports ring_in*]
set_input_delay {*}$mean_arrival(rclk) -max [expr {$shift ? $shift_budget : 4000}] $ring_inputs
set_input_delay {*}$mean_arrival(rclk) -min $min_port_delay $ring_inputs
set ring_outputs [get_ports ring_out*]
set_output_delay {*}$mean_arrival(rclk) -max [expr {$shift ? $shift_budget : 4000}] $ring_outputs
set_output_delay {*}$mean_arrival(rclk) -min $min_port_delay $ring_outputs

# scan chains
# Chains 0 to 3 are the lane regions of the top, 4 and 5 aclk and 6 rclk. Lane N
# then has chains 7 + 5N to 11 + 5N, four on its lane clock and one on rclk.
# Every chain gets 40% of its clock's period each way, in every mode.
set chain_clocks {lclk0 lclk1 lclk2 lclk3 aclk aclk rclk}
foreach lane $lanes {
  lappend chain_clocks lclk$lane lclk$lane lclk$lane lclk$lane rclk
}
set chain 0
foreach clock $chain_clocks {
  set_input_delay {*}$mean_arrival($clock) -max [expr {0.4 * $sdc_period($clock)}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$mean_arrival($clock) -min $min_port_delay [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$mean_arrival($clock) -max [expr {0.4 * $sdc_period($clock)}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$mean_arrival($clock) -min $min_port_delay [get_ports "scan_out\[$chain\]"]
  incr chain
}

# bound on crossings and asynchronous inputs: one lane period of the functional mode
set crossing_bound 888
set lane_clocks [get_clocks lclk*]

# resets
# Each reset asserts asynchronously. Its own clock releases it through a
# two-stage reset synchronizer and the other clocks sample it through two-stage
# synchronizers, so only its delay is bounded.
set reset_ports [get_ports {lrst0_n lrst1_n lrst2_n lrst3_n arst_n rrst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# scan enable in shift
# It is 1 for the whole shift and changes only while the clocks are stopped,
# so it is bounded like an asynchronous input and has no hold check.
if {$shift} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# captures and the stop detector, lane clocks to aclk
# The capture toggle, the coefficient toggle coming back and the divided lane
# clock each cross through a two-stage synchronizer, and the held capture is
# copied behind its toggle, so one lane period bounds them all.
set_max_delay $crossing_bound -ignore_clock_latency -from $lane_clocks -to [get_clocks aclk]
set_false_path -hold -from $lane_clocks -to [get_clocks aclk]

# coefficients and fill clear, aclk to the lane clocks
# The coefficient toggle crosses through a two-stage synchronizer, the set and
# tag are held behind it, and the stop state only asserts the fill clear
# synchronizer, which the lane clock releases.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks aclk] -to $lane_clocks
set_false_path -hold -from [get_clocks aclk] -to $lane_clocks

# engine settings from rclk to aclk
# The held settings wait for the request level, which crosses through a
# two-stage synchronizer, so one lane period keeps them ahead of it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks aclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks aclk]

# engine status from aclk to rclk
# The acknowledge level crosses through a two-stage synchronizer and the status
# snapshot is copied behind it, so one lane period bounds both.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks rclk]
