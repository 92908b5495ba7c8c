# Osorno-RCE implementation: rce_lane and osorno_rce from synthesis to GDS
#
#   make synth LEVEL=rce_lane       netlist in build/rce_lane/synth.v
#   make place LEVEL=rce_lane       placed layout in build/rce_lane/placed.def
#   make final LEVEL=rce_lane       tree, routing, fill and GDS (build/rce_lane/final.*)
#   make abstract                   the routed lane's LEF and Liberty at three corners
#   make final LEVEL=osorno_rce     the top, with the lane as a macro
#   make measure                    clock, gating, threshold, area, cell class and flat timing checks
#   make spares                     spare cells of both levels against their plan, and their tables in doc/spares
#   make signoff                    all of it, then the sign-off runs and our own checks
#   make signoff SIGNOFF_FLAGS=--release   the same with the release bars
#   make handoff                    hand-off views of both levels in build/handoff
#   make ci-flow                    lane to global placement, checks, equivalence
#   make equivalence-top            the top's routed netlist against its RTL
#   make metal-eco LEVEL=rce_lane METAL_ECO_CHANGE=FILE   a metal-only change with the level's spares

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

LEVEL     ?= rce_lane
NUM_CORES := 8

ROOT      := $(abspath .)
TOOLS_DIR := $(ROOT)/tools
FLOW_DIR  := $(ROOT)/flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD     := $(ROOT)/build/$(LEVEL)

include $(TOOLS_DIR)/tools.mk

.PHONY: all synth floorplan place abstract report image ci-flow check-floorplan \
        check-floorplan-bad clean-level FORCE tool-versions
all: place

# libraries
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS     := LVT RVT SLVT
slow_libs = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
# cell libraries of one corner: slow, typical or fast
corner_libs = $(subst _SS_,_$(if $(filter fast,$(1)),FF,$(if $(filter typical,$(1)),TT,SS))_,$(slow_libs))
TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

SRAM      := fakeregfile_128x64
SRAM_LEF  := $(PLATFORM_DIR)/lef/$(SRAM).lef
SRAM_LIB  ?= $(firstword $(wildcard $(ROOT)/macros/$(SRAM)/$(SRAM).lib) $(LIB_DIR)/$(SRAM).lib)

LANE_BUILD := $(ROOT)/build/rce_lane
LANE_LEF   := $(LANE_BUILD)/abstract/rce_lane.lef
LANE_LIB   := $(LANE_BUILD)/abstract/rce_lane_slow.lib
LANE_LIB_FAST := $(LANE_BUILD)/abstract/rce_lane_fast.lib
LANE_GDS   := $(LANE_BUILD)/final.gds
LANE_GATES := $(LANE_BUILD)/measure/gates.tsv

# The platform's list adds SDF* (needed here after the scan swap); DFFHQx4 and
# DFFLQx4 have no scan twin, and clock gates stay as the RTL instantiates them.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*

# sources
COMMON_RTL := rtl/common/rce_pkg.sv $(filter-out rtl/common/rce_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
LANE_RTL   := $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL    := $(sort $(wildcard rtl/top/*.sv))

ifeq ($(LEVEL),rce_lane)
  RTL_FILES ?= $(COMMON_RTL) $(LANE_RTL)
  BLACKBOXES :=
  SYNTH_LIB_FILES = $(slow_libs)
  EXTRA_LEFS :=
else ifeq ($(LEVEL),osorno_rce)
  RTL_FILES ?= $(COMMON_RTL) $(LANE_RTL) $(TOP_RTL)
  BLACKBOXES := rce_lane
  SYNTH_LIB_FILES = $(slow_libs) $(SRAM_LIB)
  EXTRA_LEFS := $(SRAM_LEF) $(LANE_LEF)
else
  $(error LEVEL must be rce_lane or osorno_rce)
endif

SDC ?= $(ROOT)/constraints/$(LEVEL).sdc
# the constraints source the sign-off helper for port budgets
SDC_HELPER_DIR ?= /opt/signoff

ORFS_WORK    ?= $(BUILD)/orfs
ORFS_RESULTS  = $(ORFS_WORK)/results/asap7/$(LEVEL)/base
ORFS_LOGS     = $(ORFS_WORK)/logs/asap7/$(LEVEL)/base
ORFS_VARS = -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/$(LEVEL)/config.mk \
  WORK_HOME=$(ORFS_WORK) FLOW_DIR=$(FLOW_DIR) LEVEL_BUILD=$(BUILD) LEVEL_SDC=$(SDC) \
  LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB) LANE_LIB_FAST=$(LANE_LIB_FAST) LANE_GDS=$(LANE_GDS) LANE_GATES=$(LANE_GATES) SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $(PNR_FLOW_VARS)
ORFS_SKIP_SYNTH = -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# synthesis
$(BUILD)/synth.inputs: FORCE
	@test -f $(SDC) || { echo "missing constraints $(SDC) (give SDC=...)"; exit 1; }
	@test -n "$(strip $(RTL_FILES))" || { echo "no RTL for $(LEVEL)"; exit 1; }
	@STAMP_SETTINGS="$(LEVEL) $(RTL_FILES) $(DONT_USE) $(SYNTH_EFFORT) $(SYNTH_LIB_FILES) $(BLACKBOXES)" \
	  scripts/stamp_inputs.sh $@ $(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk $(SRAM_LIB)

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	mkdir -p $(BUILD)/synth
	export SYNTH_TOP=$(LEVEL) SYNTH_OUT_DIR=$(BUILD)/synth SYNTH_LIBS="$(SYNTH_LIB_FILES)" \
	  SYNTH_DONT_USE="$(DONT_USE)" SYNTH_TIE_HIGH=TIEHIx1_ASAP7_75t_L SYNTH_TIE_LOW=TIELOx1_ASAP7_75t_L \
	  SYNTH_FILES="$(addprefix $(ROOT)/,$(RTL_FILES))" SYNTH_BLACKBOXES="$(BLACKBOXES)" \
	  SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_NETLIST=$@.tmp; \
	$(call run_synth,$(BUILD)/synth)
	mv $@.tmp $@
	python3 scripts/cell_counts.py $@ $(LEVEL) | tee $(BUILD)/synth/counts.txt

synth: $(BUILD)/synth.v

# floorplan outline: the lane's core is release 1.2's, which the speed grade
# keeps as a drop-in (the top's outline follows from the lane and its macros)
LANE_CORE_SIZE := 132.516 66.960
SIZE_SCRIPT = flow/$(if $(filter rce_lane,$(LEVEL)),common,osorno_rce)/size_die.tcl
$(BUILD)/die.mk: $(BUILD)/synth.v $(SIZE_SCRIPT) $(EXTRA_LEFS) $(if $(filter osorno_rce,$(LEVEL)),flow/osorno_rce/plan.tcl)
	export TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(EXTRA_LEFS)" NETLIST=$< DESIGN_NAME=$(LEVEL) FLOW_DIR=$(FLOW_DIR) \
	  START_UTILIZATION=0.52 WIDTH_OVER_HEIGHT=2.0 CORE_SIZE="$(if $(filter rce_lane,$(LEVEL)),$(LANE_CORE_SIZE))" DIE_MK=$@.tmp; \
	$(PNR_EXE) -exit $(SIZE_SCRIPT) \
	  > $(BUILD)/size_die.log 2>&1 || { tail -n 20 $(BUILD)/size_die.log; exit 1; }
	mv $@.tmp $@
	cat $@

# placement through the stock flow; the tree and routing scripts have a stamp of their own
ROUTE_FILES = flow/$(LEVEL)/route.mk $(addprefix flow/common/hooks/,pre_cts.tcl post_cts.tcl pre_global_route.tcl post_global_route.tcl \
  post_detail_route.tcl) flow/common/clock_balance.tcl flow/common/scan_order.tcl flow/common/reroute_violations.tcl \
  flow/common/trunk_channels.tcl flow/common/trunk_rule.tcl tools/routed_repair.tcl \
  $(if $(filter osorno_rce,$(LEVEL)),$(LANE_GATES))
PLACE_INPUTS = $(BUILD)/synth.v $(BUILD)/die.mk $(SDC) $(filter-out $(ROUTE_FILES) flow/common/write_views.tcl,$(sort $(wildcard \
  flow/common/*.tcl flow/common/hooks/*.tcl)) $(wildcard flow/$(LEVEL)/*)) tools/tools.mk tools/repair_settings.tcl \
  $(if $(filter osorno_rce,$(LEVEL)),$(LANE_LEF) $(LANE_LIB) $(LANE_LIB_FAST))

# one stamp for each flow folder, so that CI and full runs keep their own
PLACE_STAMP = $(ORFS_WORK).inputs
$(PLACE_STAMP): FORCE $(BUILD)/die.mk
	@STAMP_SETTINGS="$(subst ",,$(ORFS_VARS))" scripts/stamp_inputs.sh $@ $(PLACE_INPUTS)

# A changed input reruns every stage: the stock flow tracks times, not hooks.
define orfs_prepare
	rm -rf $(ORFS_WORK)
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/synth.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
endef

$(BUILD)/placed.def: $(PLACE_STAMP)
	$(orfs_prepare)
	$(MAKE) $(ORFS_VARS) $(ORFS_SKIP_SYNTH) place > $(BUILD)/place.log 2>&1 || { tail -n 40 $(BUILD)/place.log; exit 1; }
	cp $(ORFS_RESULTS)/3_place.def $@

floorplan: $(PLACE_STAMP)
	$(orfs_prepare)
	$(MAKE) $(ORFS_VARS) $(ORFS_SKIP_SYNTH) floorplan > $(BUILD)/floorplan.log 2>&1 || { tail -n 40 $(BUILD)/floorplan.log; exit 1; }

place: $(BUILD)/placed.def $(BUILD)/reports/place_summary.txt $(BUILD)/placed.png

REPORT_LIBS = $(slow_libs) $(if $(filter osorno_rce,$(LEVEL)),$(SRAM_LIB) $(LANE_LIB))
report: $(BUILD)/reports/place_summary.txt
$(BUILD)/reports/place_summary.txt: $(BUILD)/placed.def flow/common/report_place.tcl
	export REPORT_LIBS="$(REPORT_LIBS)" REPORT_ODB=$(ORFS_RESULTS)/3_place.odb REPORT_SDC=$(ORFS_RESULTS)/3_place.sdc \
	  REPORT_DIR=$(BUILD)/reports PLATFORM_DIR=$(PLATFORM_DIR); \
	$(PNR_EXE) -exit $(FLOW_DIR)/common/report_place.tcl > $(BUILD)/report.log 2>&1 || { tail -n 20 $(BUILD)/report.log; exit 1; }
	cat $(BUILD)/reports/place_summary.txt

image: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.def flow/common/save_image.py
	klayout -zz -r $(FLOW_DIR)/common/save_image.py -rd def_file=$(BUILD)/placed.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(EXTRA_LEFS)" -rd png=$(BUILD)/placed.png > $(BUILD)/image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/image.log; exit 1; }

# clock tree, routing and the finished layout, from the placed database
# A changed tree or routing script reruns these stages alone.
ROUTE_STAMP = $(ORFS_WORK).route.inputs
$(ROUTE_STAMP): FORCE
	@STAMP_SETTINGS="$(subst ",,$(ORFS_VARS))" scripts/stamp_inputs.sh $@ $(ROUTE_FILES)

ORFS_STAGE = $(MAKE) $(ORFS_VARS) $(ORFS_SKIP_SYNTH)

$(BUILD)/cts.def: $(BUILD)/placed.def $(ROUTE_STAMP) | $(if $(filter osorno_rce,$(LEVEL)),$(LANE_GATES))
	rm -f $(ORFS_RESULTS)/[456]_* $(ORFS_LOGS)/[456]_*
	$(ORFS_STAGE) cts > $(BUILD)/cts.log 2>&1 || { tail -n 40 $(BUILD)/cts.log; exit 1; }
	cp $(ORFS_RESULTS)/4_cts.def $@

# Detailed routing starts only from a global route without overflow.
$(BUILD)/grt.def: $(BUILD)/cts.def
	$(ORFS_STAGE) grt > $(BUILD)/grt.log 2>&1 || { tail -n 40 $(BUILD)/grt.log; exit 1; }
	python3 scripts/check_global_route.py $(ORFS_LOGS)/5_1_grt.log
	cp $(ORFS_RESULTS)/5_1_grt.def $@

$(BUILD)/route.def: $(BUILD)/grt.def
	$(ORFS_STAGE) route > $(BUILD)/route.log 2>&1 || { tail -n 40 $(BUILD)/route.log; exit 1; }
	cp $(ORFS_RESULTS)/5_2_route.def $@

FINAL_FILES = $(addprefix $(BUILD)/final.,def gds v sdc spef odb)
$(FINAL_FILES) &: $(BUILD)/route.def $(if $(filter osorno_rce,$(LEVEL)),$(LANE_GDS))
	$(ORFS_STAGE) finish > $(BUILD)/finish.log 2>&1 || { tail -n 40 $(BUILD)/finish.log; exit 1; }
	for kind in def v sdc spef odb; do cp $(ORFS_RESULTS)/6_final.$$kind $(BUILD)/final.$$kind; done
	klayout -zz -r scripts/gds_without_dates.py -rd in_gds=$(ORFS_RESULTS)/6_final.gds -rd out_gds=$(BUILD)/final.gds \
	  > $(BUILD)/final_gds.log 2>&1 || { tail -n 20 $(BUILD)/final_gds.log; exit 1; }

.PHONY: cts grt route final
cts: $(BUILD)/cts.def
grt: $(BUILD)/grt.def $(BUILD)/congestion.png

# congestion map of the global route, from its guides
ROUTING_TOP = $(if $(filter osorno_rce,$(LEVEL)),M7,M6)
$(BUILD)/congestion.png: $(BUILD)/grt.def scripts/congestion_map.py
	cd scripts && python3 congestion_map.py --guide $(ORFS_RESULTS)/route.guide --def $< --tech $(TECH_LEF) \
	  $(addprefix --lef ,$(EXTRA_LEFS)) --top-layer $(ROUTING_TOP) --png $@ | tee $(BUILD)/congestion.txt
route: $(BUILD)/route.def
final: $(FINAL_FILES) $(BUILD)/final.png $(BUILD)/congestion.png $(BUILD)/reports/place_summary.txt

$(BUILD)/final.png: $(BUILD)/final.def flow/common/save_image.py
	klayout -zz -r $(FLOW_DIR)/common/save_image.py -rd def_file=$(BUILD)/final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(EXTRA_LEFS)" -rd png=$@ > $(BUILD)/final_image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/final_image.log; exit 1; }

# views of a finished level: its abstract, and Liberty at each corner in a
# session of its own, from its constraints without the driving cells
VIEW_CORNERS := slow typical fast
VIEW_DIR      = $(BUILD)/abstract
VIEW_FILES    = $(VIEW_DIR)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(LEVEL)_$(corner).lib)
view_libs     = $(call corner_libs,$(1)) $(if $(filter osorno_rce,$(LEVEL)),$(SRAM_LIB) $(LANE_BUILD)/abstract/rce_lane_$(1).lib)

define write_view
	export VIEW_NAME=$(LEVEL) VIEW_CORNER=$(1) VIEW_LIBS="$(call view_libs,$(1))" VIEW_DIR=$(VIEW_DIR) \
	  VIEW_ODB=$(BUILD)/final.odb VIEW_SPEF=$(BUILD)/final.spef VIEW_SDC=$(VIEW_DIR)/$(LEVEL)_views.sdc \
	  VIEW_LEF=$(if $(filter slow,$(1)),1,0); \
	$(PNR_EXE) -exit $(FLOW_DIR)/common/write_views.tcl > $(BUILD)/views_$(1).log 2>&1 \
	  || { tail -n 20 $(BUILD)/views_$(1).log; exit 1; }

endef

.PHONY: views
$(VIEW_FILES) &: $(BUILD)/final.odb $(BUILD)/final.spef $(SDC) flow/common/write_views.tcl
	mkdir -p $(VIEW_DIR)
	grep -v 'set_driving_cell' $(SDC) > $(VIEW_DIR)/$(LEVEL)_views.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call write_view,$(corner)))

# parasitics at each corner, one session each
# ASAP7's extraction rules hold a single model, so every corner gets the same
# extraction under its own name and the corners differ in their Liberty alone.
# A kit with a model for each corner fails here until the corners are mapped.
# Parasitics and port budgets are resolved in OpenROAD from the DEF, with the
# kit's via resistances, as sign-off does. The layout tool's extraction gave
# other capacitances (19% on one net), and its sessions picked other reference
# registers.
OPENROAD      ?= openroad
VIEW_THREADS  ?= 4
RCX_RULES     := $(PLATFORM_DIR)/rcx_patterns.rules
RCX_MODEL     := 0
VIEW_LEFS      = $(TECH_LEF) $(CELL_LEFS) $(EXTRA_LEFS)
SPEF_FILES     = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(LEVEL)_$(corner).spef)
$(SPEF_FILES): $(VIEW_DIR)/$(LEVEL)_%.spef: $(BUILD)/final.def scripts/extract_corner.tcl
	grep -Eq '^DensityRate +1 ' $(RCX_RULES) || { echo "$(RCX_RULES) holds several models"; exit 1; }
	mkdir -p $(VIEW_DIR)
	export EXTRACT_LIBS="$(call view_libs,$*)" EXTRACT_LEFS="$(VIEW_LEFS)" EXTRACT_DEF=$(BUILD)/final.def \
	  EXTRACT_RC=$(PLATFORM_DIR)/setRC.tcl EXTRACT_CORNER=$* EXTRACT_MODEL=$(RCX_MODEL) EXTRACT_RULES=$(RCX_RULES) \
	  EXTRACT_SPEF=$@; \
	$(OPENROAD) -threads $(VIEW_THREADS) -exit scripts/extract_corner.tcl > $(BUILD)/spef_$*.log 2>&1 \
	  || { tail -n 20 $(BUILD)/spef_$*.log; exit 1; }

# constraints of each sign-off mode at each corner as plain SDC, with the port
# budgets counted from the built tree as sign-off counts them
VIEW_MODES    := func shift
MODE_SDC_FILES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(LEVEL)_$(mode)_$(corner).sdc))
define mode_sdc
$(VIEW_DIR)/$(LEVEL)_$(1)_$(2).sdc: $(BUILD)/final.def $(VIEW_DIR)/$(LEVEL)_$(2).spef $(SDC) scripts/write_mode_sdc.tcl
	export MODE_NAME=$(1) MODE_CORNER=$(2) MODE_LIBS="$(call view_libs,$(2))" MODE_LEFS="$(VIEW_LEFS)" \
	  MODE_DEF=$(BUILD)/final.def MODE_SPEF=$(VIEW_DIR)/$(LEVEL)_$(2).spef MODE_SDC=$(SDC) \
	  MODE_SOURCE=$(patsubst $(ROOT)/%,%,$(SDC)) MODE_OUT=$$@; \
	$(OPENROAD) -threads $(VIEW_THREADS) -exit scripts/write_mode_sdc.tcl > $(BUILD)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(BUILD)/sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call mode_sdc,$(mode),$(corner)))))

views: $(VIEW_FILES) $(SPEF_FILES) $(MODE_SDC_FILES)

# the lane's views, which the top is built with
LANE_VIEWS = $(LANE_LEF) $(foreach corner,$(VIEW_CORNERS),$(LANE_BUILD)/abstract/rce_lane_$(corner).lib)
abstract: $(LANE_VIEWS)
ifneq ($(LEVEL),rce_lane)
$(LANE_VIEWS) &: $(LANE_BUILD)/final.odb $(LANE_BUILD)/final.spef flow/common/write_views.tcl
	$(MAKE) LEVEL=rce_lane views
endif

# measurements of the finished layouts, against the clock plan's figures
LIMIT_PARTITION_INSERTION := 350
LIMIT_BLOCK_INSERTION     := 595
LIMIT_PARTITION_SKEW      := 80
LIMIT_LANE_SKEW           := 100
LIMIT_GATE_SPREAD         := 25
# release 2.1's own targets, inside the limits above
TARGET_LANE_SKEW          := 85
TARGET_GATE_SPREAD        := 20
LIMIT_GATED_SHARE         := 85
LIMIT_SLVT_SHARE          := 35
LIMIT_UTILIZATION         := 70
LIMIT_CHANNEL             := 12

LANE_MEASURE := $(LANE_BUILD)/measure
TOP_BUILD    := $(ROOT)/build/osorno_rce
TOP_MEASURE  := $(TOP_BUILD)/measure
FLAT_DIR     := $(TOP_BUILD)/flat
LANES        := 0 1 2 3
HIERARCHY_SPEFS = $(TOP_BUILD)/final.spef $(foreach lane,$(LANES),u_lane$(lane)=$(LANE_BUILD)/final.spef)
HIERARCHY_NETLISTS = $(LANE_BUILD)/final.v $(TOP_BUILD)/final.v
STD_LEFS = $(TECH_LEF) $(CELL_LEFS)

.PHONY: measure measure-lane measure-top flat-timing check-scripts-bad hold-ends
measure: measure-lane measure-top flat-timing

# hold cells of each routed level by the pins their chains end at
hold-ends:
	python3 scripts/hold_ends.py $(LANE_BUILD)/final.def | tee $(LANE_BUILD)/hold_ends.txt
	python3 scripts/hold_ends.py $(TOP_BUILD)/final.def | tee $(TOP_BUILD)/hold_ends.txt

$(LANE_MEASURE)/sinks.tsv $(LANE_GATES) &: $(LANE_BUILD)/final.odb scripts/measure_clocks.tcl
	export MEASURE_LIBS="$(slow_libs)" MEASURE_ODB=$(LANE_BUILD)/final.odb MEASURE_SPEFS=$(LANE_BUILD)/final.spef \
	  MEASURE_SDC=$(ROOT)/constraints/rce_lane.sdc MEASURE_OUT=$(LANE_MEASURE); \
	$(PNR_EXE) -exit scripts/measure_clocks.tcl > $(LANE_BUILD)/measure.log 2>&1 || { tail -n 20 $(LANE_BUILD)/measure.log; exit 1; }

# placed cells by class; the top's table adds the flat total
$(LANE_MEASURE)/cells.tsv: $(LANE_BUILD)/final.def scripts/cell_classes.py
	mkdir -p $(LANE_MEASURE)
	python3 scripts/cell_classes.py --def $(LANE_BUILD)/final.def --level rce_lane --out $@

$(TOP_MEASURE)/cells.tsv: $(TOP_BUILD)/final.def $(LANE_MEASURE)/cells.tsv scripts/cell_classes.py
	mkdir -p $(TOP_MEASURE)
	python3 scripts/cell_classes.py --def $(TOP_BUILD)/final.def --level osorno_rce \
	  --partition $(LANE_MEASURE)/cells.tsv --copies $(words $(LANES)) --out $@

measure-lane: $(LANE_MEASURE)/sinks.tsv $(LANE_MEASURE)/cells.tsv
	cd scripts && python3 check_clock_tree.py $(LANE_MEASURE)/sinks.tsv --max-insertion $(LIMIT_PARTITION_INSERTION) \
	  --max-skew $(LIMIT_PARTITION_SKEW) | tee $(LANE_MEASURE)/clock_tree.txt
	cd scripts && python3 check_gate_arrivals.py $(LANE_MEASURE)/gates.tsv --max-spread $(TARGET_GATE_SPREAD) \
	  | tee $(LANE_MEASURE)/gate_arrivals.txt
	cd scripts && python3 check_gate_enables.py $(LANE_MEASURE)/gates.tsv | tee $(LANE_MEASURE)/gate_enables.txt
	cd scripts && python3 check_gated_share.py $(LANE_MEASURE)/sinks.tsv --min-percent $(LIMIT_GATED_SHARE) \
	  | tee $(LANE_MEASURE)/gated_share.txt
	cd scripts && python3 check_vt_share.py $(LANE_BUILD)/final.v --max-percent $(LIMIT_SLVT_SHARE) \
	  | tee $(LANE_MEASURE)/vt_share.txt
	cd scripts && python3 check_utilization.py --def $(LANE_BUILD)/final.def $(addprefix --lef ,$(STD_LEFS)) \
	  --max-percent $(LIMIT_UTILIZATION) | tee $(LANE_MEASURE)/utilization.txt

# The top is measured flat, with the lanes as their routed netlists.
$(TOP_MEASURE)/sinks.tsv: $(HIERARCHY_NETLISTS) $(TOP_BUILD)/final.spef $(LANE_BUILD)/final.spef scripts/measure_clocks.tcl
	export MEASURE_LIBS="$(slow_libs) $(SRAM_LIB)" MEASURE_NETLISTS="$(HIERARCHY_NETLISTS)" MEASURE_TOP=osorno_rce \
	  MEASURE_SPEFS="$(HIERARCHY_SPEFS)" MEASURE_SDC=$(ROOT)/constraints/osorno_rce.sdc MEASURE_OUT=$(TOP_MEASURE) \
	  MEASURE_MACRO_PINS="*u_macro/rclk *u_macro/wclk"; \
	$(PNR_EXE) -exit scripts/measure_clocks.tcl > $(TOP_BUILD)/measure.log 2>&1 || { tail -n 20 $(TOP_BUILD)/measure.log; exit 1; }

measure-top: $(TOP_MEASURE)/sinks.tsv $(TOP_MEASURE)/cells.tsv
	cd scripts && python3 check_clock_tree.py $(TOP_MEASURE)/sinks.tsv --group lane \
	  --max-insertion $(LIMIT_BLOCK_INSERTION) --max-skew $(TARGET_LANE_SKEW) | tee $(TOP_MEASURE)/clock_tree_lanes.txt
	cd scripts && python3 check_clock_tree.py $(TOP_MEASURE)/sinks.tsv --clocks 'aclk|rclk' \
	  --max-insertion $(LIMIT_BLOCK_INSERTION) --max-skew $(LIMIT_LANE_SKEW) | tee $(TOP_MEASURE)/clock_tree_top.txt
	cd scripts && python3 check_gate_arrivals.py $(TOP_MEASURE)/gates.tsv --max-spread $(TARGET_GATE_SPREAD) \
	  | tee $(TOP_MEASURE)/gate_arrivals.txt
	cd scripts && python3 check_gate_enables.py $(TOP_MEASURE)/gates.tsv | tee $(TOP_MEASURE)/gate_enables.txt
	cd scripts && python3 check_gated_share.py $(TOP_MEASURE)/sinks.tsv --min-percent $(LIMIT_GATED_SHARE) \
	  | tee $(TOP_MEASURE)/gated_share.txt
	cd scripts && python3 check_vt_share.py $(TOP_BUILD)/final.v --max-percent $(LIMIT_SLVT_SHARE) \
	  | tee $(TOP_MEASURE)/vt_share.txt
	cd scripts && python3 check_channels.py --def $(TOP_BUILD)/final.def --lef $(LANE_LEF) --lef $(SRAM_LEF) \
	  --partition rce_lane --max-width $(LIMIT_CHANNEL) | tee $(TOP_MEASURE)/channels.txt

# flat timing in each mode and corner, one session each
FLAT_MODES   := func shift
FLAT_CORNERS := slow typical fast
define flat_run
$(FLAT_DIR)/$(1)_$(2).txt: $(HIERARCHY_NETLISTS) $(TOP_BUILD)/final.spef $(LANE_BUILD)/final.spef scripts/flat_timing.tcl \
  scripts/timing_session.tcl
	mkdir -p $(FLAT_DIR)
	export FLAT_LIBS="$(call corner_libs,$(2)) $(SRAM_LIB)" FLAT_NETLISTS="$(HIERARCHY_NETLISTS)" FLAT_TOP=osorno_rce \
	  FLAT_SPEFS="$(HIERARCHY_SPEFS)" FLAT_SDC=$(ROOT)/constraints/osorno_rce.sdc FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	  FLAT_DIR=$(FLAT_DIR); \
	$(PNR_EXE) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1 || { tail -n 20 $(FLAT_DIR)/$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))
FLAT_SUMMARIES = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).txt))

flat-timing: $(FLAT_SUMMARIES)
	python3 scripts/check_flat_timing.py $(FLAT_SUMMARIES) | tee $(FLAT_DIR)/summary.txt
	python3 scripts/flat_tables.py $(FLAT_DIR) > $(FLAT_DIR)/tables.rst

# east outputs against the lane clock port, flat and with the lanes' views at
# each corner, with sign-off's reading of the same paths
# The layouts are named by their real paths, as for the trunk plan, so that
# this target never starts a layout run.
.PHONY: east-outputs east-outputs-bad
EAST_DIR      ?= $(FLAT_DIR)
EAST_RUN      ?= east-budget-1
EAST_CORNERS  := slow typical fast
EAST_THREADS  := 4
EAST_LANE_DB  := $(realpath $(LANE_BUILD))
EAST_TOP_DB   := $(realpath $(TOP_BUILD))
EAST_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/osorno_rce/timing/func/SS/setup.rpt
east_libs    = $(call corner_libs,$(2)) $(SRAM_LIB) $(if $(filter view,$(1)),$(EAST_LANE_DB)/abstract/rce_lane_$(2).lib)
east_inputs  = $(EAST_TOP_DB)/final.v $(EAST_TOP_DB)/final.spef \
  $(if $(filter view,$(1)),$(EAST_LANE_DB)/abstract/rce_lane_$(2).lib,$(EAST_LANE_DB)/final.v $(EAST_LANE_DB)/final.spef)
east_netlists = $(if $(filter flat,$(1)),$(EAST_LANE_DB)/final.v) $(EAST_TOP_DB)/final.v
east_spefs   = $(EAST_TOP_DB)/final.spef $(if $(filter flat,$(1)),$(foreach lane,$(LANES),u_lane$(lane)=$(EAST_LANE_DB)/final.spef))
east_session = export EAST_LIBS="$(call east_libs,$(1),$(2))" EAST_TIMING=$(1) EAST_CORNER=$(2) EAST_SDC=$(ROOT)/constraints/osorno_rce.sdc \
  EAST_NETLISTS="$(call east_netlists,$(1))" EAST_SPEFS="$(call east_spefs,$(1))" EAST_LANES="$(3)" EAST_OUT=$(4).tsv; \
  $(PNR_EXE) -threads $(EAST_THREADS) -exit scripts/east_outputs.tcl > $(4).log 2>&1

define east_run
$(EAST_DIR)/east_$(1)_$(2).tsv: $(call east_inputs,$(1),$(2)) constraints/osorno_rce.sdc scripts/east_outputs.tcl \
  scripts/timing_session.tcl
	mkdir -p $(EAST_DIR)
	$(call east_session,$(1),$(2),$(LANES),$(EAST_DIR)/east_$(1)_$(2)) || { tail -n 20 $(EAST_DIR)/east_$(1)_$(2).log; exit 1; }
endef
$(foreach timing,flat view,$(foreach corner,$(EAST_CORNERS),$(eval $(call east_run,$(timing),$(corner)))))
EAST_SESSIONS = $(foreach timing,flat view,$(foreach corner,$(EAST_CORNERS),$(EAST_DIR)/east_$(timing)_$(corner).tsv))

east-outputs: $(EAST_SESSIONS) scripts/east_outputs.py scripts/rst_tables.py
	python3 scripts/east_outputs.py --lanes "$(LANES)" --run $(EAST_RUN) --rst $(EAST_DIR)/east_outputs.rst \
	  $(if $(EAST_SIGNOFF_REPORT),--signoff-report $(EAST_SIGNOFF_REPORT)) $(EAST_SESSIONS) | tee $(EAST_DIR)/east_outputs.txt

# The session must stop at a lane without east outputs. The summary's own bad
# cases are in check-scripts-bad.
east-outputs-bad:
	mkdir -p $(EAST_DIR)/bad
	! ( $(call east_session,flat,slow,$(LANES) 4,$(EAST_DIR)/bad/east_flat_slow) )
	grep 'lane 4: no clock' $(EAST_DIR)/bad/east_flat_slow.log
	@echo "the east output session stopped at a lane without east outputs, as it must"

# the top's own SLVT cells by region and clock domain, with the worst setup
# path through each at SS, flat and with the lanes' views
.PHONY: slvt-regions
SLVT_DIR ?= $(TOP_MEASURE)
SLVT_RUN ?= east-budget-1
define slvt_run
$(SLVT_DIR)/slvt_$(1)_slow.tsv: $(call east_inputs,$(1),slow) constraints/osorno_rce.sdc scripts/slvt_cells.tcl \
  scripts/timing_session.tcl
	mkdir -p $(SLVT_DIR)
	export SLVT_LIBS="$(call east_libs,$(1),slow)" SLVT_SDC=$(ROOT)/constraints/osorno_rce.sdc \
	  SLVT_NETLISTS="$(call east_netlists,$(1))" SLVT_SPEFS="$(call east_spefs,$(1))" SLVT_OUT=$$@; \
	$(PNR_EXE) -threads $(EAST_THREADS) -exit scripts/slvt_cells.tcl > $(SLVT_DIR)/slvt_$(1)_slow.log 2>&1 \
	  || { tail -n 20 $(SLVT_DIR)/slvt_$(1)_slow.log; exit 1; }
endef
$(foreach timing,flat view,$(eval $(call slvt_run,$(timing))))

slvt-regions: $(SLVT_DIR)/slvt_view_slow.tsv $(SLVT_DIR)/slvt_flat_slow.tsv scripts/slvt_regions.py scripts/rst_tables.py
	python3 scripts/slvt_regions.py --netlist $(EAST_TOP_DB)/final.v --synth $(EAST_TOP_DB)/synth.v \
	  --view $(SLVT_DIR)/slvt_view_slow.tsv --flat $(SLVT_DIR)/slvt_flat_slow.tsv --run $(SLVT_RUN) \
	  --rst $(SLVT_DIR)/slvt_regions.rst | tee $(SLVT_DIR)/slvt_regions.txt

# pin table of the top's abstract, for the integration notes
.PHONY: pins
pins:
	python3 scripts/lef_pins.py $(TOP_BUILD)/abstract/osorno_rce.lef > $(TOP_BUILD)/abstract/pins.rst

# The top keeps release 1.2's pins (layer and shape of each), so that a speed
# grade drops in where that release stood.
TOP_PIN_TABLE := flow/osorno_rce/pins_release_1_2.tsv
.PHONY: pins-check pins-check-bad
pins-check:
	python3 scripts/pin_table.py $(TOP_BUILD)/final.def --compare $(TOP_PIN_TABLE)

pins-check-bad:
	mkdir -p $(TOP_BUILD)/bad
	awk -F '\t' -v OFS='\t' '$$1 == "lclk3" { $$4 += 1000; $$6 += 1000 } { print }' $(TOP_PIN_TABLE) > $(TOP_BUILD)/bad/pins_moved.tsv
	! python3 scripts/pin_table.py $(TOP_BUILD)/final.def --compare $(TOP_BUILD)/bad/pins_moved.tsv
	@echo "the pin check rejected a table with lclk3 1 um away, as it must"

# trunk plan: each domain's trunk, gates and arrivals at SS and FF, as the
# tables of doc/trunk_plan.rst
# The databases are named by their real paths, which no layout rule names, so
# that this target never starts a layout run. A missing database fails it.
.PHONY: trunk-plan
TRUNK_DIR     := $(ROOT)/build/trunk_plan
TRUNK_DOC     := $(ROOT)/doc/trunk_plan
TRUNK_RUN     ?= trunk-plan-1
TRUNK_THREADS := 4
TRUNK_LANE_DB := $(realpath $(LANE_BUILD))
TRUNK_TOP_DB  := $(realpath $(TOP_BUILD))
TRUNK_CLOCKS  := $(foreach lane,$(LANES),lclk$(lane)) aclk rclk
trunk_tables   = $(addprefix $(TRUNK_DIR)/$(1)/,nodes.tsv nets.tsv rules.tsv partitions.tsv banks.tsv)

define trunk_layout
$(call trunk_tables,$(1)) &: $(2)/final.odb scripts/trunk_layout.tcl
	mkdir -p $(TRUNK_DIR)/$(1)
	export TRUNK_ODB=$(2)/final.odb TRUNK_CLOCKS="$(3)" TRUNK_OUT=$(TRUNK_DIR)/$(1); \
	$(PNR_EXE) -threads $(TRUNK_THREADS) -exit scripts/trunk_layout.tcl > $(TRUNK_DIR)/$(1)/layout.log 2>&1 \
	  || { tail -n 20 $(TRUNK_DIR)/$(1)/layout.log; exit 1; }
endef
$(eval $(call trunk_layout,rce_lane,$(TRUNK_LANE_DB),lclk rclk))
$(eval $(call trunk_layout,osorno_rce,$(TRUNK_TOP_DB),$(TRUNK_CLOCKS)))

define trunk_timing
$(TRUNK_DIR)/arrivals_$(1).tsv: $(TRUNK_LANE_DB)/final.v $(TRUNK_TOP_DB)/final.v $(TRUNK_LANE_DB)/final.spef \
  $(TRUNK_TOP_DB)/final.spef constraints/osorno_rce.sdc scripts/trunk_timing.tcl
	mkdir -p $(TRUNK_DIR)
	export TRUNK_LIBS="$(call corner_libs,$(1)) $(SRAM_LIB)" TRUNK_NETLISTS="$(TRUNK_LANE_DB)/final.v $(TRUNK_TOP_DB)/final.v" \
	  TRUNK_TOP=osorno_rce TRUNK_SPEFS="$(TRUNK_TOP_DB)/final.spef $(foreach lane,$(LANES),u_lane$(lane)=$(TRUNK_LANE_DB)/final.spef)" \
	  TRUNK_SDC=$(ROOT)/constraints/osorno_rce.sdc TRUNK_CLOCKS="$(TRUNK_CLOCKS)" TRUNK_OUT=$$@; \
	$(PNR_EXE) -threads $(TRUNK_THREADS) -exit scripts/trunk_timing.tcl > $(TRUNK_DIR)/timing_$(1).log 2>&1 \
	  || { tail -n 20 $(TRUNK_DIR)/timing_$(1).log; exit 1; }
endef
$(foreach corner,slow fast,$(eval $(call trunk_timing,$(corner))))

trunk-plan: $(call trunk_tables,rce_lane) $(call trunk_tables,osorno_rce) $(TRUNK_DIR)/arrivals_slow.tsv \
  $(TRUNK_DIR)/arrivals_fast.tsv scripts/trunk_plan.py
	cd scripts && python3 trunk_plan.py --top $(TRUNK_DIR)/osorno_rce --lane $(TRUNK_DIR)/rce_lane \
	  --slow $(TRUNK_DIR)/arrivals_slow.tsv --fast $(TRUNK_DIR)/arrivals_fast.tsv \
	  --max-spread $(TARGET_GATE_SPREAD) --max-insertion $(LIMIT_BLOCK_INSERTION) \
	  --run $(TRUNK_RUN) --command "make trunk-plan" --out $(TRUNK_DOC) | tee $(TRUNK_DIR)/summary.txt

# spare cells of each routed level against its spare plan, and the hand-off
# table of every spare
# The databases are named by their real paths, as for the trunk plan, so that
# these targets never start a layout run. A missing database fails them.
.PHONY: spares spares-bad
SPARES_DIR     := $(ROOT)/build/spares
SPARES_DOC     := $(ROOT)/doc/spares
SPARES_THREADS := 4
SPARES_LEVELS  := rce_lane osorno_rce
SPARES_RUN_rce_lane   ?= release-8
SPARES_RUN_osorno_rce ?= release-8
spares_db = $(realpath $(ROOT)/build/$(1))/final.odb
spares_session = export SPARES_ODB=$(1) SPARES_OUT=$(2); \
  $(PNR_EXE) -threads $(SPARES_THREADS) -exit scripts/measure_spares.tcl > $(2)/session.log 2>&1 \
  || { tail -n 20 $(2)/session.log; exit 1; }
spares_check = python3 scripts/spare_check.py --level $(1) --plan flow/$(1)/spare_plan.tsv --config flow/$(1)/config.mk \
  --summary $(2)/summary.tsv --table $(2)/spares.tsv

define spares_level
$(SPARES_DIR)/$(1)/summary.tsv: $(call spares_db,$(1)) scripts/measure_spares.tcl flow/common/clock_procs.tcl
	rm -rf $(SPARES_DIR)/$(1) && mkdir -p $(SPARES_DIR)/$(1)
	$(call spares_session,$(call spares_db,$(1)),$(SPARES_DIR)/$(1))
endef
$(foreach level,$(SPARES_LEVELS),$(eval $(call spares_level,$(level))))

# A level's table is written only when its check passes.
spares: $(foreach level,$(SPARES_LEVELS),$(SPARES_DIR)/$(level)/summary.tsv) scripts/spare_check.py \
  $(foreach level,$(SPARES_LEVELS),flow/$(level)/spare_plan.tsv)
	mkdir -p $(SPARES_DOC)
	status=0; $(foreach level,$(SPARES_LEVELS),{ $(call spares_check,$(level),$(SPARES_DIR)/$(level)) \
	  | tee $(SPARES_DIR)/$(level)/check.txt && { echo "# generated by make spares from the routed database of run \
	  $(SPARES_RUN_$(level)), do not edit"; cat $(SPARES_DIR)/$(level)/spares.tsv; } > $(SPARES_DOC)/$(level).tsv; } \
	  || status=1;) exit $$status

# The lane without the spares of the region that holds the most clusters must
# fail on its counts and distances.
SPARES_BAD := $(SPARES_DIR)/bad
spares-bad: $(call spares_db,rce_lane) scripts/strip_spares.tcl scripts/measure_spares.tcl scripts/spare_check.py
	rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)/rce_lane
	export SPARES_ODB=$(call spares_db,rce_lane) SPARES_STRIP_OUT=$(SPARES_BAD)/rce_lane.odb; \
	$(PNR_EXE) -threads $(SPARES_THREADS) -exit scripts/strip_spares.tcl > $(SPARES_BAD)/strip.log 2>&1 \
	  || { tail -n 20 $(SPARES_BAD)/strip.log; exit 1; }
	grep FLW-1048 $(SPARES_BAD)/strip.log
	$(call spares_session,$(SPARES_BAD)/rce_lane.odb,$(SPARES_BAD)/rce_lane)
	! $(call spares_check,rce_lane,$(SPARES_BAD)/rce_lane) | tee $(SPARES_BAD)/check.txt
	grep -q '^count .*FAIL$$' $(SPARES_BAD)/check.txt && grep -q '^distance .*FAIL$$' $(SPARES_BAD)/check.txt
	@echo "the spare check rejected the lane without one region's spares, as it must"

# every measurement script must reject its known bad case
CASES := tests/cases
check-scripts-bad:
	cd scripts && ! python3 check_clock_tree.py ../$(CASES)/bad_sinks.tsv --max-insertion $(LIMIT_PARTITION_INSERTION) \
	  --max-skew $(LIMIT_PARTITION_SKEW)
	cd scripts && ! python3 check_clock_tree.py ../$(CASES)/bad_sinks.tsv --group lane \
	  --max-insertion $(LIMIT_BLOCK_INSERTION) --max-skew $(TARGET_LANE_SKEW)
	cd scripts && ! python3 check_gate_arrivals.py ../$(CASES)/bad_gates.tsv --max-spread $(TARGET_GATE_SPREAD)
	cd scripts && ! python3 check_gate_arrivals.py ../$(CASES)/bad_gates_levels.tsv --max-spread $(TARGET_GATE_SPREAD)
	cd scripts && ! python3 check_gate_enables.py ../$(CASES)/bad_gates.tsv
	cd scripts && ! python3 check_gated_share.py ../$(CASES)/bad_sinks.tsv --min-percent $(LIMIT_GATED_SHARE)
	cd scripts && ! python3 check_vt_share.py ../$(CASES)/bad_vt.v --max-percent $(LIMIT_SLVT_SHARE)
	cd scripts && ! python3 check_utilization.py --def ../$(CASES)/bad_top.def --lef ../$(CASES)/bad_macros.lef \
	  --max-percent $(LIMIT_UTILIZATION)
	cd scripts && ! python3 check_channels.py --def ../$(CASES)/bad_top.def --lef ../$(CASES)/bad_macros.lef \
	  --partition rce_lane --max-width $(LIMIT_CHANNEL)
	! python3 scripts/check_flat_timing.py $(CASES)/bad_flat_timing.txt
	python3 scripts/east_outputs.py --lanes "$(LANES)" --run good-case $(CASES)/east_outputs/slow.tsv \
	  $(CASES)/east_outputs/fast.tsv > /dev/null
	! python3 scripts/east_outputs.py --lanes "$(LANES)" --run bad-case $(CASES)/east_outputs/late_lane_slow.tsv \
	  $(CASES)/east_outputs/fast.tsv
	! python3 scripts/east_outputs.py --lanes "$(LANES)" --run bad-case $(CASES)/east_outputs/slow.tsv
	! python3 scripts/slvt_regions.py --netlist $(CASES)/bad_vt.v --synth $(CASES)/bad_vt.v --run bad-case \
	  --view $(CASES)/slvt_regions/missing_cell.tsv --flat $(CASES)/slvt_regions/missing_cell.tsv
	! python3 scripts/check_global_route.py $(CASES)/bad_global_route.log
	! python3 scripts/cell_classes.py --def $(CASES)/bad_cells.def --level bad_cells --out $(ROOT)/build/bad_cells.tsv
	! python3 scripts/hold_ends.py $(CASES)/bad_hold_ends.def
	! python3 scripts/hold_ends.py $(CASES)/no_such_layout.def
	! python3 scripts/spare_check.py --level bad-case --plan flow/rce_lane/spare_plan.tsv --config flow/rce_lane/config.mk \
	  --summary $(CASES)/bad_spares/summary.tsv --table $(CASES)/bad_spares/spares.tsv
	cd scripts && ! python3 trunk_plan.py --top ../$(CASES)/bad_trunk/top --lane ../$(CASES)/bad_trunk/lane \
	  --slow ../$(CASES)/bad_trunk/slow.tsv --fast ../$(CASES)/bad_trunk/fast.tsv --max-spread $(TARGET_GATE_SPREAD) \
	  --max-insertion $(LIMIT_BLOCK_INSERTION) --run bad-case --command "make check-scripts-bad" --out $(TRUNK_DIR)/bad_case
	@echo "every measurement script rejected its bad case, as it must"

# The engine's slot schedule around a clear, which the specification's
# re-initialization bounds rest on. Release 1.1's order, re-initializations
# ahead of waiting captures, must fail it.
.PHONY: schedule-model schedule-model-bad
schedule-model:
	python3 model/engine_schedule.py --jobs $(NUM_CORES)

schedule-model-bad:
	! python3 model/engine_schedule.py --jobs $(NUM_CORES) --cases 16000 --release-1-1
	@echo "the schedule model rejected release 1.1's order, as it must"

# CI: the lane to global placement, held to its constraints and to the RTL
CI_BUILD := $(ROOT)/build/rce_lane
ci-flow:
	$(MAKE) LEVEL=rce_lane $(CI_BUILD)/synth.v
	$(MAKE) LEVEL=rce_lane ORFS_WORK=$(CI_BUILD)/ci/orfs ci-global-place ci-checks ci-equivalence check-floorplan-flow check-floorplan-bad

.PHONY: ci-global-place ci-checks ci-equivalence check-floorplan-flow check-floorplan-bad
ci-global-place: $(BUILD)/ci/global_place.done
$(BUILD)/ci/global_place.done: $(PLACE_STAMP)
	$(orfs_prepare)
	$(MAKE) $(ORFS_VARS) $(ORFS_SKIP_SYNTH) $(ORFS_RESULTS)/3_3_place_gp.odb \
	  > $(BUILD)/ci/global_place.log 2>&1 || { tail -n 40 $(BUILD)/ci/global_place.log; exit 1; }
	touch $@

ci-checks: $(BUILD)/ci/global_place.done
	python3 scripts/check_logs.py $(ORFS_LOGS)
	export CHECK_LIBS="$(slow_libs)" CHECK_ODB=$(ORFS_RESULTS)/3_3_place_gp.odb \
	  CHECK_NETLIST=$(BUILD)/ci/placed_gp.v; mkdir -p $(BUILD)/ci; \
	$(PNR_EXE) -exit scripts/ci_checks.tcl > $(BUILD)/ci/checks.log 2>&1; status=$$?; \
	grep -E 'CHECK|ERROR' $(BUILD)/ci/checks.log; exit $$status
	$(call check_mode,func,$(SDC),$(BUILD)/ci/constraints_func.log)
	$(call check_mode,shift,$(SDC),$(BUILD)/ci/constraints_shift.log)
	! { $(call check_mode,shift,$(ROOT)/tests/cases/shift_constant_enable.sdc,$(BUILD)/ci/constraints_bad.log); }
	grep -q '^CHECK FAIL untimed endpoints in shift' $(BUILD)/ci/constraints_bad.log
	@echo "the constraint check rejected shift with scan_en held at 1, as it must"

# $(call check_mode,MODE,SDC,LOG): every endpoint timed and every register
# clocked in one mode, on the placed netlist. It runs in sign-off's timer,
# which passes no clock edge through a gate whose test enable is held
# constant, where the layout tool's timer does.
STA ?= sta
check_mode = CHECK_LIBS="$(slow_libs)" CHECK_NETLIST=$(BUILD)/ci/placed_gp.v CHECK_TOP=$(LEVEL) CHECK_MODE=$(1) \
  CHECK_SDC=$(2) $(STA) -no_splash -exit scripts/check_modes.tcl > $(3) 2>&1; status=$$?; \
  grep -E '^CHECK|rror' $(3); test $$status -eq 0

# the checker refuses paths through links, and build/ is one
EQUIVALENCE_DIR = $(realpath $(BUILD))/equivalence
ci-equivalence: ci-checks
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(call run_equivalence_reference,$(LEVEL),$(slow_libs),$(BLACKBOXES),scan_out,$(EQUIVALENCE_DIR)/in/ref.v,$(addprefix $(ROOT)/,$(RTL_FILES)))
	python3 scripts/drop_ports.py $(BUILD)/ci/placed_gp.v $(LEVEL) scan_out > $(EQUIVALENCE_DIR)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQUIVALENCE_DIR)/in/stages
	$(call write_equivalence_job,--libs "$(slow_libs)" --top $(LEVEL) --clocks "lclk rclk" \
	  --constant scan_en=0 --reset lrst_n=0 --reset rrst_n=0 --threads $(NUM_CORES),$(EQUIVALENCE_DIR)/job.yaml)
	$(call run_equivalence,$(EQUIVALENCE_DIR),job.yaml,$(EQUIVALENCE_DIR)/equivalence.log)

# The top's routed netlist against its RTL, with the lanes as boxes and the
# SRAMs compared at their pins. The scan chains are held off and their outputs
# dropped, as in the lane's job. A run that reaches its wall time fails.
TOP_EQUIVALENCE_DIR = $(or $(realpath $(ROOT)/build),$(ROOT)/build)/osorno_rce/equivalence
TOP_EQUIVALENCE_NETLIST ?= $(TOP_BUILD)/final.v
TOP_CLOCKS := lclk0 lclk1 lclk2 lclk3 aclk rclk
TOP_RESETS := lrst0_n lrst1_n lrst2_n lrst3_n arst_n rrst_n
TOP_EQUIVALENCE_THREADS := 4
TOP_EQUIVALENCE_WALL_S := 3600
TOP_EQUIVALENCE_MEMORY_GB := 12

# $(call top_equivalence_job,FOLDER,NETLIST[,RTL FILES,SYNTHESIS FOLDER]): the
# release's RTL and its synthesis stages unless others are given
top_equivalence_rtl = $(or $(1),$(COMMON_RTL) $(LANE_RTL) $(TOP_RTL))
top_equivalence_synth = $(or $(1),$(TOP_BUILD)/synth)
define top_equivalence_job
	@test -f $(2) || { echo "missing netlist $(2)"; exit 1; }
	@test -d $(call top_equivalence_synth,$(4))/stages || { echo "missing $(call top_equivalence_synth,$(4))/stages (synthesize it first)"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)/in
	$(call run_equivalence_reference,osorno_rce,$(slow_libs) $(SRAM_LIB),rce_lane,scan_out,$(1)/in/ref.v,$(addprefix $(ROOT)/,$(call top_equivalence_rtl,$(3))))
	python3 scripts/drop_ports.py $(2) osorno_rce scan_out > $(1)/in/net.v
	cp -r $(call top_equivalence_synth,$(4))/stages $(1)/in/stages
	$(call write_equivalence_job,--libs "$(slow_libs) $(SRAM_LIB)" --top osorno_rce --clocks "$(TOP_CLOCKS)" \
	  --constant scan_en=0 $(foreach reset,$(TOP_RESETS),--reset $(reset)=0) --threads $(TOP_EQUIVALENCE_THREADS) \
	  --wall $(TOP_EQUIVALENCE_WALL_S) --memory $(TOP_EQUIVALENCE_MEMORY_GB) --report report.json,$(1)/job.yaml)
endef

.PHONY: equivalence-top equivalence-top-bad
equivalence-top:
	$(call top_equivalence_job,$(TOP_EQUIVALENCE_DIR),$(TOP_EQUIVALENCE_NETLIST))
	$(call run_equivalence,$(TOP_EQUIVALENCE_DIR),job.yaml,$(TOP_EQUIVALENCE_DIR)/equivalence.log)

# The same job must find the difference when one register of the engine takes
# its D input inverted. This register's next state is among those that the
# sign-off comparison with the RTL leaves to random cycles.
TOP_BAD_REGISTER := u_engine.error_adjusted_q[4]
equivalence-top-bad:
	mkdir -p $(TOP_BUILD)/bad
	python3 scripts/invert_register_input.py $(TOP_EQUIVALENCE_NETLIST) '$(TOP_BAD_REGISTER)' > $(TOP_BUILD)/bad/final.v
	$(call top_equivalence_job,$(TOP_EQUIVALENCE_DIR)_bad,$(TOP_BUILD)/bad/final.v)
	$(call run_equivalence_expect_difference,$(TOP_EQUIVALENCE_DIR)_bad,job.yaml,$(TOP_EQUIVALENCE_DIR)_bad/equivalence.log)
	@echo "the top's equivalence job found the inverted register input, as it must"

# floorplan and scan targets
check-floorplan-flow:
	python3 scripts/check_floorplan.py --level rce_lane --def $(ORFS_RESULTS)/3_3_place_gp.def \
	  --config flow/rce_lane/config.mk $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS))

check-floorplan:
	python3 scripts/check_floorplan.py --level $(LEVEL) --def $(BUILD)/placed.def \
	  --config flow/$(LEVEL)/config.mk $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(EXTRA_LEFS))

# the checker must reject a known bad layout
check-floorplan-bad:
	! python3 scripts/check_floorplan.py --level rce_lane --def tests/cases/bad_lane.def \
	  --config tests/cases/bad_lane_config.mk $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS))
	@echo "check_floorplan rejected the bad case, as it must"

# sign-off: both levels from the sources to GDS, each configuration's sign-off
# run, then our own measurements and checks
# Whole runs write build/signoff/NAME, where the top's runs look for the lane's
# verdict. The scan and reset checks and the measurements run even after a
# failed sign-off run, and the target fails if anything failed.
SIGNOFF_CORES := 8
SIGNOFF_FLAGS ?=
SIGNOFF_NAMES := rce_lane osorno_rce

.PHONY: signoff handoff
signoff:
	$(MAKE) LEVEL=rce_lane final
	$(MAKE) abstract
	$(MAKE) measure-lane
	$(MAKE) LEVEL=osorno_rce final views
	status=0; \
	for name in $(SIGNOFF_NAMES); do \
	  signoff run signoff/$$name.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) -k measure check-scripts-bad scan-flush reset-check scan-flush-bad reset-check-bad \
	  equivalence-top equivalence-top-bad schedule-model schedule-model-bad gating-check gating-check-bad \
	  pins-check pins-check-bad stop-check stop-check-bad handover-check handover-check-bad \
	  east-outputs east-outputs-bad slvt-regions spares spares-bad taps-check || status=1; \
	exit $$status

# runs/signoff.csv from the levels' last whole sign-off runs, which the
# sign-off record check then compares with
.PHONY: record-figures
record-figures:
	python3 scripts/record_figures.py --csv runs/signoff.csv \
	  $(foreach name,$(SIGNOFF_NAMES),--report $(name)=$(SIGNOFF_OUT)/$(name)/report.json)

# hand-off views of both levels, each opened once in a fresh session
HANDOFF        := $(ROOT)/build/handoff
HANDOFF_LEVELS := rce_lane osorno_rce
handoff_build   = $(ROOT)/build/$(1)
handoff_report  = $(SIGNOFF_OUT)/$(1)/report.json
handoff:
	$(MAKE) LEVEL=rce_lane final views
	$(MAKE) $(LANE_GATES)
	$(MAKE) LEVEL=osorno_rce final views
	$(foreach level,$(HANDOFF_LEVELS),rm -rf $(HANDOFF)/$(level) && mkdir -p $(HANDOFF)/$(level) && \
	  for kind in gds v def; do cp $(call handoff_build,$(level))/final.$$kind $(HANDOFF)/$(level)/$(level).$$kind; done && \
	  cp $(SPARES_DOC)/$(level).tsv $(HANDOFF)/$(level)/$(level)_spares.tsv && \
	  cp $(call handoff_build,$(level))/abstract/$(level).lef $(foreach corner,$(VIEW_CORNERS),\
	    $(call handoff_build,$(level))/abstract/$(level)_$(corner).lib $(call handoff_build,$(level))/abstract/$(level)_$(corner).spef \
	    $(foreach mode,$(VIEW_MODES),$(call handoff_build,$(level))/abstract/$(level)_$(mode)_$(corner).sdc)) \
	    $(HANDOFF)/$(level)/;)
	cd $(HANDOFF) && sha256sum $(addsuffix /*,$(HANDOFF_LEVELS)) > SHA256SUMS
	ls -l $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	$(MAKE) handoff-open

# Each level is opened as its users would: the DEF against the LEFs, the GDS
# in KLayout, its own LEF and Liberty as a block placed in a parent, and the
# netlist with each mode's SDC and each corner's SPEF in a timer, the top with
# the lanes by their hand-off Liberty.
OPEN_DIR   := $(HANDOFF)/open
OPEN_LEFS   = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(HANDOFF)/rce_lane/rce_lane.lef
open_macros = $(if $(filter osorno_rce,$(1)),rce_lane=4 $(SRAM)=16)
open_libs   = $(call corner_libs,$(2)) $(if $(filter osorno_rce,$(1)),$(SRAM_LIB) $(HANDOFF)/rce_lane/rce_lane_$(2).lib)

define open_level
$(OPEN_DIR)/$(1)_layout.txt: $(HANDOFF)/$(1)/$(1).def $(HANDOFF)/$(1)/$(1).lef scripts/open_layout.tcl
	mkdir -p $(OPEN_DIR)
	export OPEN_LEVEL=$(1) OPEN_LEFS="$(OPEN_LEFS)" OPEN_DEF=$(HANDOFF)/$(1)/$(1).def OPEN_MACROS="$(call open_macros,$(1))" \
	  OPEN_ABSTRACT=$(HANDOFF)/$(1)/$(1).lef OPEN_OUT=$(OPEN_DIR)/$(1)_layout; \
	$(PNR_EXE) -threads 4 -exit scripts/open_layout.tcl > $(OPEN_DIR)/$(1)_layout.log 2>&1 \
	  || { tail -n 5 $(OPEN_DIR)/$(1)_layout.log; exit 1; }

$(OPEN_DIR)/$(1)_gds.txt: $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).def scripts/open_gds.py
	mkdir -p $(OPEN_DIR)
	klayout -zz -r scripts/open_gds.py -rd gds=$(HANDOFF)/$(1)/$(1).gds -rd def_file=$(HANDOFF)/$(1)/$(1).def -rd level=$(1) \
	  -rd empty="$(SRAM)" -rd out=$$@ > $(OPEN_DIR)/$(1)_gds.log 2>&1 || { tail -n 5 $(OPEN_DIR)/$(1)_gds.log; exit 1; }
endef

define open_abstract
$(OPEN_DIR)/$(1)_abstract_$(2).txt: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_$(2).lib scripts/open_abstract.tcl
	mkdir -p $(OPEN_DIR)
	export OPEN_LEVEL=$(1) OPEN_CORNER=$(2) OPEN_LEFS="$(TECH_LEF) $(HANDOFF)/$(1)/$(1).lef" \
	  OPEN_LIB=$(HANDOFF)/$(1)/$(1)_$(2).lib OPEN_OUT=$(OPEN_DIR)/$(1)_abstract_$(2); \
	$(PNR_EXE) -threads 4 -exit scripts/open_abstract.tcl > $(OPEN_DIR)/$(1)_abstract_$(2).log 2>&1 \
	  || { tail -n 5 $(OPEN_DIR)/$(1)_abstract_$(2).log; exit 1; }
endef

define open_timing
$(OPEN_DIR)/$(1)_timing_$(2)_$(3).txt: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc $(HANDOFF)/$(1)/$(1)_$(3).spef \
  $(if $(filter osorno_rce,$(1)),$(HANDOFF)/rce_lane/rce_lane_$(3).lib) scripts/open_timing.tcl
	mkdir -p $(OPEN_DIR)
	export OPEN_LEVEL=$(1) OPEN_MODE=$(2) OPEN_CORNER=$(3) OPEN_LIBS="$(call open_libs,$(1),$(3))" \
	  OPEN_NETLIST=$(HANDOFF)/$(1)/$(1).v OPEN_SDC=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc OPEN_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
	  OPEN_OUT=$(OPEN_DIR)/$(1)_timing_$(2)_$(3); \
	$(PNR_EXE) -threads 4 -exit scripts/open_timing.tcl > $(OPEN_DIR)/$(1)_timing_$(2)_$(3).log 2>&1 \
	  || { tail -n 5 $(OPEN_DIR)/$(1)_timing_$(2)_$(3).log; exit 1; }
endef

define open_spares
$(OPEN_DIR)/$(1)_spares.txt: $(HANDOFF)/$(1)/$(1)_spares.tsv $(HANDOFF)/$(1)/$(1).def scripts/open_spares.py
	mkdir -p $(OPEN_DIR)
	python3 scripts/open_spares.py --table $(HANDOFF)/$(1)/$(1)_spares.tsv --def $(HANDOFF)/$(1)/$(1).def --level $(1) \
	  > $$@ || { cat $$@; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call open_spares,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call open_level,$(level))) \
  $(foreach corner,$(VIEW_CORNERS),$(eval $(call open_abstract,$(level),$(corner))) \
    $(foreach mode,$(VIEW_MODES),$(eval $(call open_timing,$(level),$(mode),$(corner))))))
OPEN_SUMMARIES = $(foreach level,$(HANDOFF_LEVELS),$(OPEN_DIR)/$(level)_layout.txt $(OPEN_DIR)/$(level)_gds.txt \
  $(OPEN_DIR)/$(level)_spares.txt \
  $(foreach corner,$(VIEW_CORNERS),$(OPEN_DIR)/$(level)_abstract_$(corner).txt \
    $(foreach mode,$(VIEW_MODES),$(OPEN_DIR)/$(level)_timing_$(mode)_$(corner).txt)))

# The timing views must read sign-off's worst slack in every mode and corner.
# The layout tool's timer and sign-off's differ by up to 0.5 ps on the same
# files, so 1 ps is allowed.
SIGNOFF_OUT       ?= $(ROOT)/build/signoff
HANDOFF_TOLERANCE := 1.0
OPEN_TIMING = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
  $(OPEN_DIR)/$(level)_timing_$(mode)_$(corner).txt)))
check_handoff_timing = python3 scripts/check_handoff_timing.py --tolerance $(HANDOFF_TOLERANCE) \
  $(foreach level,$(HANDOFF_LEVELS),--report $(level)=$(call handoff_report,$(level))) $(1)

.PHONY: handoff-open handoff-open-bad
handoff-open: $(OPEN_SUMMARIES)
	grep -h -v '^layers ' $^ | tee $(OPEN_DIR)/summary.txt
	! grep -q FAIL $(OPEN_DIR)/summary.txt
	$(call check_handoff_timing,$(OPEN_TIMING)) | tee $(OPEN_DIR)/signoff_slack.txt

# every open check must reject a view that a user could not use
BAD_DIR := $(OPEN_DIR)/bad
handoff-open-bad:
	rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)
	sed 's/pin("scan_en")/pin("scan_enable")/' $(HANDOFF)/rce_lane/rce_lane_slow.lib > $(BAD_DIR)/renamed_pin.lib
	! OPEN_LEVEL=rce_lane OPEN_CORNER=slow OPEN_LEFS="$(TECH_LEF) $(HANDOFF)/rce_lane/rce_lane.lef" \
	  OPEN_LIB=$(BAD_DIR)/renamed_pin.lib OPEN_OUT=$(BAD_DIR)/abstract $(PNR_EXE) -threads 4 -exit scripts/open_abstract.tcl \
	  > $(BAD_DIR)/abstract.log 2>&1
	grep -v create_clock $(HANDOFF)/rce_lane/rce_lane_func_slow.sdc > $(BAD_DIR)/no_clocks.sdc
	! OPEN_LEVEL=rce_lane OPEN_MODE=func OPEN_CORNER=slow OPEN_LIBS="$(call open_libs,rce_lane,slow)" \
	  OPEN_NETLIST=$(HANDOFF)/rce_lane/rce_lane.v OPEN_SDC=$(BAD_DIR)/no_clocks.sdc OPEN_SPEF=$(HANDOFF)/rce_lane/rce_lane_slow.spef \
	  OPEN_OUT=$(BAD_DIR)/timing $(PNR_EXE) -threads 4 -exit scripts/open_timing.tcl > $(BAD_DIR)/timing.log 2>&1
	! OPEN_LEVEL=osorno_rce OPEN_LEFS="$(OPEN_LEFS)" OPEN_DEF=$(HANDOFF)/osorno_rce/osorno_rce.def OPEN_MACROS="rce_lane=5" \
	  OPEN_ABSTRACT=$(HANDOFF)/rce_lane/rce_lane.lef OPEN_OUT=$(BAD_DIR)/layout $(PNR_EXE) -threads 4 -exit scripts/open_layout.tcl \
	  > $(BAD_DIR)/layout.log 2>&1
	! klayout -zz -r scripts/open_gds.py -rd gds=$(HANDOFF)/osorno_rce/osorno_rce.gds -rd def_file=$(HANDOFF)/osorno_rce/osorno_rce.def \
	  -rd level=osorno_rce -rd empty="" -rd out=$(BAD_DIR)/gds.txt > $(BAD_DIR)/gds.log 2>&1
	grep -v spare_003_INVx2_0 $(HANDOFF)/rce_lane/rce_lane_spares.tsv > $(BAD_DIR)/spares_missing.tsv
	! python3 scripts/open_spares.py --table $(BAD_DIR)/spares_missing.tsv --def $(HANDOFF)/rce_lane/rce_lane.def \
	  --level rce_lane > $(BAD_DIR)/spares.txt
	@echo "a top timing view that reads release 1.0's setup at SS"
	sed -E 's/setup [+-][0-9.]+ ps/setup +17.6 ps/' $(OPEN_DIR)/osorno_rce_timing_func_slow.txt > $(BAD_DIR)/osorno_rce_timing_func_slow.txt
	! $(call check_handoff_timing,$(BAD_DIR)/osorno_rce_timing_func_slow.txt) > $(BAD_DIR)/signoff_slack.log
	cat $(BAD_DIR)/*.txt $(BAD_DIR)/signoff_slack.log
	@echo "every open check rejected its bad case, as it must"

# README picture: the whole block from the top's merged GDS
PICTURE := doc/images/osorno_rce.png
.PHONY: picture
picture:
	$(MAKE) LEVEL=rce_lane final views
	$(MAKE) $(LANE_GATES)
	$(MAKE) LEVEL=osorno_rce final
	$(MAKE) $(PICTURE)

$(PICTURE): $(TOP_BUILD)/final.gds scripts/gds_picture.py
	klayout -zz -r scripts/gds_picture.py -rd gds=$< -rd lefs=$(SRAM_LEF) -rd png=$(TOP_BUILD)/picture.png -rd width_px=900 \
	  -rd note="Generated by make picture (scripts/gds_picture.py) from osorno_rce final.gds, MD5 $$(md5sum $< | cut -c1-8)" \
	  > $(TOP_BUILD)/picture.log 2>&1 || { tail -n 20 $(TOP_BUILD)/picture.log; exit 1; }
	cp $(TOP_BUILD)/picture.png $@

clean-level:
	rm -rf $(BUILD)/orfs $(BUILD)/ci $(BUILD)/synth $(BUILD)/*.inputs $(BUILD)/synth.v $(BUILD)/die.mk $(BUILD)/placed.def \
	  $(BUILD)/cts.def $(BUILD)/grt.def $(BUILD)/route.def $(BUILD)/final.* $(BUILD)/abstract $(BUILD)/measure

FORCE:

include ci.mk
include tests/tests.mk
include eco/metal.mk
