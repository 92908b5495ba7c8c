# Top osorno_rce: four placed lanes, 16 SRAMs, the RLS engine and the ring node

export DESIGN_NAME     = osorno_rce
export DESIGN_NICKNAME = osorno_rce
export PLATFORM        = asap7
export FLOW_VARIANT    = base

export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(LEVEL_SDC)

# macros: the routed lane's abstract and corner views, and the register file
export ADDITIONAL_LEFS = $(LANE_LEF) $(SRAM_LEF)
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
# The register file has a typical view only, derated in the constraints.
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(LANE_LIB) $(SRAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(LANE_LIB_FAST) $(SRAM_LIB)

# floorplan
include $(LEVEL_BUILD)/die.mk
export FOOTPRINT_TCL      = $(FLOW_DIR)/osorno_rce/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/osorno_rce/post_floorplan.tcl
export PIN_LAYERS_H       = M4 M6
export PIN_LAYERS_V       = M5 M7
export IO_PLACER_H        = $(PIN_LAYERS_H)
export IO_PLACER_V        = $(PIN_LAYERS_V)
# release 1.2's pins (release 1.1's routed top), written by scripts/pin_table.py
export TOP_PIN_TABLE      = $(FLOW_DIR)/osorno_rce/pins_release_1_2.tsv
export SCAN_ENABLE_PORT   = scan_en
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_CHAINS        = lclk0:0 lclk1:1 lclk2:2 lclk3:3 aclk:4,5 rclk:6
# lockup latch where a chain steps into a region clocked over 5 ps later
export SCAN_LOCKUP_CELL   = DLLx1_ASAP7_75t_L
export SCAN_LOCKUP_SKEW   = 5
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export MACRO_PLACE_HALO   = 1 1
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1

# power grid
export PDN_TCL      = $(FLOW_DIR)/osorno_rce/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/common/hooks/post_pdn.tcl

# placement
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Timing-driven placement weights nets and leaves the netlist alone. Its own
# repair ran while the cells were still spread thin, and buffered thousands of
# the engine's adder outputs that setup repair after the tree does not need.
export GPL_KEEP_OVERFLOW      = 0
export TNS_END_PERCENT        = 100
# Hold is repaired to the constraints' own uncertainty inside the block. The
# port paths keep 20 ps more, through their minimum delays (constraints, flow
# only): flat timing was seen to lose 10 ps against the block alone in release
# 1.1, and 10.5 ps on the final inputs into u_mem0 once the register files'
# gates were set later at 888 ps (-0.5 ps at FF with 10 ps kept).
export HOLD_SLACK_MARGIN      = 0
export SDC_PORT_HOLD_MARGIN   = 20
export HOLD_DELAY_CELLS       = */HB3xp67_ASAP7* */HB4xp67_ASAP7*
# Slew repair aims 10% inside Liberty's limits. Without it, one scan-enable
# branch of 88 engine registers came out of routing at 333 ps against the
# scan flops' 320 ps at SS (first layout at 888 ps).
export SLEW_MARGIN            = 10
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/common/hooks/post_global_place.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/common/hooks/post_resize.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/common/hooks/post_detail_place.tcl

# spare cells for metal-only changes, after global placement (specification,
# floorplan: spare cells)
export SPARE_CELLS          = INVx2_ASAP7_75t_L:1 NAND2x1_ASAP7_75t_L:1 NOR2x1_ASAP7_75t_L:1 \
                         OR4x1_ASAP7_75t_L:1 AO22x1_ASAP7_75t_L:1 BUFx4f_ASAP7_75t_L:1 DFFHQNx1_ASAP7_75t_L:1
export SPARE_TIE_CELL       = TIELOx1_ASAP7_75t_L
export SPARE_TIE_LOADS      = 24
export SPARE_PITCH          = 20
export SPARE_CLUSTER_WIDTH  = 6
export SPARE_SAMPLE_STEP    = 2
export SPARE_SAMPLE_ROWS    = 2
export SPARE_CANDIDATE_STEP = 3

include $(FLOW_DIR)/osorno_rce/route.mk
