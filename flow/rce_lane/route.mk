# Lane settings from the clock tree on

# clock tree
export CLOCK_PORTS            = lclk rclk
export CLOCK_SDC              = $(LEVEL_SDC)
export CLOCK_LEAF_BUFFER      = BUFx12f_ASAP7_75t_L
export CTS_ARGS               = -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
                                -root_buf BUFx12f_ASAP7_75t_L -max_skew 40 -apply_ndr none -no_insertion_delay
export CLOCK_DELAY_BUFFER     = BUFx12f_ASAP7_75t_L
export CLOCK_BALANCE_STEP     = 10
export SKIP_CTS_REPAIR_TIMING = 1
# scan_en keeps this much of its one-period bound at the placement estimate
# (ps), so that the top's share of the flat path fits too
export SHIFT_SETUP_MARGIN     = 400
export PORT_DELAY_CELL        = HB4xp67_ASAP7_75t_R
export PORT_DELAY_SETUP_SLACK = 100
export PRE_CTS_TCL            = $(FLOW_DIR)/common/hooks/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/common/hooks/post_cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/common/hooks/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/common/hooks/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/common/hooks/post_detail_route.tcl
