# Osorno-RCE implementation: synthesis and placement of rce_lane and osorno_rce
#
#   make synth LEVEL=rce_lane       netlist in build/rce_lane/synth.v
#   make place LEVEL=rce_lane       placed layout in build/rce_lane/placed.def
#   make abstract                   LEF and slow-corner view of the placed lane
#   make place LEVEL=osorno_rce     the top, with the lane as a macro
#   make ci-flow                    lane to global placement, checks, equivalence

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
TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

SRAM      := fakeregfile_128x64
SRAM_LEF  := $(PLATFORM_DIR)/lef/$(SRAM).lef
SRAM_LIB  ?= $(firstword $(wildcard $(ROOT)/macros/$(SRAM)/$(SRAM).lib) $(LIB_DIR)/$(SRAM).lib)

LANE_BUILD := $(ROOT)/build/rce_lane
LANE_LEF   := $(LANE_BUILD)/abstract/rce_lane.lef
LANE_LIB   := $(LANE_BUILD)/abstract/rce_lane_slow.lib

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
  LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB) SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) \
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

# floorplan outline from the netlist (the top's comes from its macros)
SIZE_SCRIPT = flow/$(if $(filter rce_lane,$(LEVEL)),common,osorno_rce)/size_die.tcl
$(BUILD)/die.mk: $(BUILD)/synth.v $(SIZE_SCRIPT) $(EXTRA_LEFS)
	export TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(EXTRA_LEFS)" NETLIST=$< DESIGN_NAME=$(LEVEL) FLOW_DIR=$(FLOW_DIR) \
	  START_UTILIZATION=0.52 WIDTH_OVER_HEIGHT=2.0 DIE_MK=$@.tmp; \
	$(PNR_EXE) -exit $(SIZE_SCRIPT) \
	  > $(BUILD)/size_die.log 2>&1 || { tail -n 20 $(BUILD)/size_die.log; exit 1; }
	mv $@.tmp $@
	cat $@

# placement through the stock flow
PLACE_INPUTS = $(BUILD)/synth.v $(BUILD)/die.mk $(SDC) $(sort $(wildcard flow/common/*.tcl flow/common/hooks/*.tcl)) \
  $(wildcard flow/$(LEVEL)/*) tools/tools.mk $(if $(filter osorno_rce,$(LEVEL)),$(LANE_LEF) $(LANE_LIB))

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

# lane views for the top, at the slow corner alone
abstract: $(LANE_LEF) $(LANE_LIB)
$(LANE_LEF) $(LANE_LIB) &: $(LANE_BUILD)/placed.def
	$(MAKE) LEVEL=rce_lane abstract-views

.PHONY: abstract-views
abstract-views:
	cp $(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/3_place_abstract.odb
	grep -v 'set_driving_cell' $(SDC) > $(ORFS_RESULTS)/3_place_abstract.sdc
	SDC_WITHOUT_DRIVERS=1 $(MAKE) $(ORFS_VARS) $(ORFS_SKIP_SYNTH) CORNERS=slow ABSTRACT_SOURCE=3_place_abstract \
	  do-generate_abstract > $(BUILD)/abstract.log 2>&1 || { tail -n 30 $(BUILD)/abstract.log; exit 1; }
	mkdir -p $(BUILD)/abstract
	cp $(ORFS_RESULTS)/rce_lane.lef $(BUILD)/abstract/rce_lane.lef
	cp $(ORFS_RESULTS)/rce_lane_slow.lib $(BUILD)/abstract/rce_lane_slow.lib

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
	export CHECK_LIBS="$(slow_libs)" CHECK_ODB=$(ORFS_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(ORFS_RESULTS)/2_floorplan.sdc \
	  CHECK_NETLIST=$(BUILD)/ci/placed_gp.v; mkdir -p $(BUILD)/ci; \
	$(PNR_EXE) -exit scripts/ci_checks.tcl > $(BUILD)/ci/checks.log 2>&1; status=$$?; \
	grep -E 'CHECK|ERROR' $(BUILD)/ci/checks.log; exit $$status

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

clean-level:
	rm -rf $(BUILD)/orfs $(BUILD)/ci $(BUILD)/synth $(BUILD)/*.inputs $(BUILD)/synth.v $(BUILD)/die.mk $(BUILD)/placed.def

FORCE:
