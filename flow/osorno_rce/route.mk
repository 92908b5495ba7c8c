# Top settings from the clock tree on

# clock tree
export CLOCK_PORTS            = lclk0 lclk1 lclk2 lclk3 aclk rclk
export CLOCK_SDC              = $(LEVEL_SDC)
export CLOCK_LEAF_BUFFER      = BUFx12f_ASAP7_75t_L
export CTS_ARGS               = -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
                                -root_buf BUFx12f_ASAP7_75t_L -max_skew 40 -apply_ndr none -no_insertion_delay
export CLOCK_DELAY_BUFFER     = BUFx12f_ASAP7_75t_L
export CLOCK_BALANCE_STEP     = 10
export CLOCK_VIEWS            = rce_lane=$(LANE_LIB)
export CLOCK_VIEW_PINS        = lclk rclk
export CLOCK_PARTITION_GATES  = $(LANE_GATES)
export CLOCK_PARTITION_SINKS  = $(dir $(LANE_GATES))sinks.tsv
# After routing, the trunk to each lclkN bank came out 12 to 24 ps faster,
# against the lane pin beside its port, than the placement estimate that
# balances it, so the memory gates aim 15 ps past the lanes' gates. The ring
# gates sit in the north strip beside the rclk port and get no shift: with
# 15 ps, ring_held took a second delay and stood 16 ps after ring_status.
export CLOCK_PARTITION_GATE_SHIFT = lclk0=15 lclk1=15 lclk2=15 lclk3=15
# slower sizes for the delay buffers that trim the lanes' pins and the top's gates
export CLOCK_TRIM_BUFFERS     = BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                                BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_DETACHED_MACROS    = fakeregfile*
export CTS_DETACHED_PINS      = rclk wclk
export CLOCK_MACRO_BUFFER     = BUFx12f_ASAP7_75t_SL
export CLOCK_MACRO_HOLD_MARGIN = 15
# slower sizes for the register files' clock buffers, trimmed to what hold needs
export CLOCK_MACRO_TRIM_BUFFERS = BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
                                  BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CLOCK_HOLD_CORNER      = fast
export CLOCK_TRUNK_CHANNELS   = lclk0=u_lane0 lclk1=u_lane1 lclk2=u_lane2 lclk3=u_lane3
export SKIP_CTS_REPAIR_TIMING = 1
# scan_en keeps this much of its one-period bound for routing (ps), and
# reaches the lanes' pins within the budget (ps), which leaves the rest to them
export SHIFT_SETUP_MARGIN     = 100
export SHIFT_PARTITION_PINS   = u_lane*/scan_en
export SHIFT_PARTITION_BUDGET = 200
export PRE_CTS_TCL            = $(FLOW_DIR)/common/hooks/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/common/hooks/post_cts.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/common/hooks/pre_global_route.tcl
# After hold repair one M6 edge at an SRAM pin edge stayed a track over the
# 10% reserve, with free tracks, so these layers keep 5%.
export GRT_GAP_LAYERS         = M5-M6
export GRT_GAP_RESERVE        = 0.05
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/common/hooks/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/common/hooks/post_detail_route.tcl

# GDS: the lane's own, and the register file, which has no layout
export ADDITIONAL_GDS         = $(LANE_GDS)
export GDS_ALLOW_EMPTY        = fakeregfile.*
