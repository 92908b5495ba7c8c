# Top osorno_rce: four placed lanes, 16 SRAMs, the RLS engine and the ring node

export DESIGN_NAME     = osorno_rce
export DESIGN_NICKNAME = osorno_rce
export PLATFORM        = asap7
export FLOW_VARIANT    = base

export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(LEVEL_SDC)

# macros: the lane's placed abstract and slow view, and the register file
export ADDITIONAL_LEFS = $(LANE_LEF) $(SRAM_LEF)
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
# The lane has a slow view only, and the register file a typical one.
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(LANE_LIB) $(SRAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(LANE_LIB) $(SRAM_LIB)

# floorplan
include $(LEVEL_BUILD)/die.mk
export FOOTPRINT_TCL      = $(FLOW_DIR)/osorno_rce/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/osorno_rce/post_floorplan.tcl
export PIN_LAYERS_H       = M4 M6
export PIN_LAYERS_V       = M5 M7
export IO_PLACER_H        = $(PIN_LAYERS_H)
export IO_PLACER_V        = $(PIN_LAYERS_V)
export SCAN_ENABLE_PORT   = scan_en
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
export TNS_END_PERCENT        = 100
export HOLD_SLACK_MARGIN      = 20
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/common/hooks/post_global_place.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/common/hooks/post_resize.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/common/hooks/post_detail_place.tcl
