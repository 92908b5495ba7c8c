# Lane partition rce_lane, hardened once and placed four times at the top

export DESIGN_NAME     = rce_lane
export DESIGN_NICKNAME = rce_lane
export PLATFORM        = asap7
export FLOW_VARIANT    = base

export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(LEVEL_SDC)

# libraries: LVT first gives flops, taps, ties and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan
include $(LEVEL_BUILD)/die.mk
export FOOTPRINT_TCL      = $(FLOW_DIR)/rce_lane/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/rce_lane/post_floorplan.tcl
export PIN_LAYERS_H       = M4 M6
export PIN_LAYERS_V       = M5
export IO_PLACER_H        = $(PIN_LAYERS_H)
export IO_PLACER_V        = $(PIN_LAYERS_V)
export SCAN_ENABLE_PORT   = scan_en
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_CHAINS        = lclk:0,1,2,3 rclk:4
# lockup latch where a chain steps into a region clocked over 5 ps later
export SCAN_LOCKUP_CELL   = DLLx1_ASAP7_75t_L
export SCAN_LOCKUP_SKEW   = 5
export CLOCK_GATE_PATTERN = *u_cg_*
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# power grid
export PDN_TCL      = $(FLOW_DIR)/rce_lane/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/common/hooks/post_pdn.tcl

# placement
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
# Hold is repaired to the constraints' own uncertainty inside the block. The
# port paths keep 10 ps more, what flat timing was seen to lose against the
# block alone, through their minimum delays (constraints, flow only).
export HOLD_SLACK_MARGIN      = 0
export SDC_PORT_HOLD_MARGIN   = 10
export HOLD_DELAY_CELLS       = */HB3xp67_ASAP7* */HB4xp67_ASAP7*
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/common/hooks/post_global_place.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/common/hooks/post_resize.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/common/hooks/post_detail_place.tcl

# spare cells for metal-only changes, after global placement (specification,
# floorplan: spare cells)
export SPARE_CELLS          = INVx2_ASAP7_75t_L:4 NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:2 \
                         AOI21x1_ASAP7_75t_L:2 OAI21x1_ASAP7_75t_L:2 AO22x1_ASAP7_75t_L:2 XOR2x1_ASAP7_75t_L:2 \
                         OR4x1_ASAP7_75t_L:2 AND4x1_ASAP7_75t_L:2 BUFx4f_ASAP7_75t_L:2 DFFHQNx1_ASAP7_75t_L:6
export SPARE_TIE_CELL       = TIELOx1_ASAP7_75t_L
export SPARE_TIE_LOADS      = 24
export SPARE_PITCH          = 20
export SPARE_CLUSTER_WIDTH  = 6
export SPARE_SAMPLE_STEP    = 2
export SPARE_SAMPLE_ROWS    = 2
export SPARE_CANDIDATE_STEP = 3

# abstract for the top
export ABSTRACT_SOURCE = 3_place

include $(FLOW_DIR)/rce_lane/route.mk
