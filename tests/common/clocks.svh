// Time unit, package and clock periods of the benches that run the design's clocks

timeunit 1ns;
timeprecision 1ps;

import rce_pkg::*;

localparam real LCLK_PERIOD = 0.888;
localparam real ACLK_PERIOD = 2.0;
localparam real RCLK_PERIOD = 10.0;
localparam real RESET_NS = 100.0;
