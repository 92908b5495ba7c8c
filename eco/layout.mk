# The ECO stage's rules, kept for the next ECO. They made ECO 1 on release
# 1.1's routed top (release 1.2, commit 53d45a2). ECO 1 now stands in the
# sources, so the Makefile no longer includes this file and its paths still
# name ECO 1: the next ECO takes it under its own name, with its patches in a
# folder of its own. The layout scripts are flow/eco/*.tcl, and the netlist
# patch and counts are scripts/eco_patch.py and scripts/eco_counts.py.
#
# ECO 1 on the routed top of release 1.1, included by the Makefile
#
#   make eco1                     the patch of eco1-patch (eco/eco1/logic.mk) applied, to build/eco1/final.*
#   make eco1-layout ECO1_PATCH=FILE   the layout stage alone with another patch (tests/cases/eco/patch.json)
#   make eco1-bad                 the stage's checks on bad input

.PHONY: eco1 eco1-layout eco1-bad eco1-finish-steps

ECO1_BUILD   := $(ROOT)/build/eco1
ECO1_PATCH   ?= $(ECO1_BUILD)/patch/patch.json
ECO1_THREADS := 8

# The start is the top's routed database before filler cells. The finish of
# the stock flow adds them, and on ASAP7 it has no metal fill. Release files
# are named by their real paths, which no layout rule names, so that this
# stage never rebuilds the release.
ECO1_RELEASE := $(realpath $(ROOT)/build/osorno_rce)
ECO1_START   := $(ECO1_RELEASE)/orfs/results/asap7/osorno_rce/base
ECO1_ORFS    := $(ECO1_BUILD)/orfs
ECO1_RESULTS := $(ECO1_ORFS)/results/asap7/osorno_rce/base
ECO1_REPORTS := $(ECO1_BUILD)/reports

ECO1_SLOW_LIBS = $(call corner_libs,slow) $(LANE_LIB) $(SRAM_LIB)
ECO1_FAST_LIBS = $(call corner_libs,fast) $(LANE_LIB_FAST) $(SRAM_LIB)

# new cells join the engine's fence when most of their neighbors are in it
ECO1_REGION      := engine
ECO1_CELLS       := eco1_*
ECO1_HOLD_MARGIN := 0

# Setup repair of the new cells aims 40 ps past the period, what the release
# top keeps at SS in the layout tool's timing. Without it the cells came out
# at their smallest sizes, 20 to 25 um from their pins where the fence was
# full, and the drop counters' path through them fell to +5.2 ps.
ECO1_SETUP_MARGIN ?= 40
ECO1_TCLLIB      ?= /usr/share/tcltk

# goals of the ECO
ECO1_MAX_ADDED    := 300
ECO1_MAX_REMOVED  := 300
ECO1_MAX_MOVED    := 300
ECO1_MAX_REROUTED := 1000

# $(call eco1_session,ODB,SETTINGS,SCRIPT,LOG): one layout session on a database
eco1_env = export FLOW_DIR=$(FLOW_DIR) ECO_SLOW_LIBS="$(ECO1_SLOW_LIBS)" ECO_FAST_LIBS="$(ECO1_FAST_LIBS)" \
  ECO_RC=$(PLATFORM_DIR)/setRC.tcl ECO_SDC=$(ECO1_START)/5_1_grt.sdc ECO_ODB=$(1) $(2)
eco1_run = $(PNR_EXE) -threads $(ECO1_THREADS) -exit $(FLOW_DIR)/eco/$(1).tcl > $(2) 2>&1
eco1_session = $(call eco1_env,$(1),$(2)); $(call eco1_run,$(3),$(4)) || { tail -n 30 $(4); exit 1; }

# patch and placement
eco1_patch_env = ECO_PATCH=$(1) ECO_TCLLIB=$(ECO1_TCLLIB) ECO_REGION=$(ECO1_REGION) ECO_DONT_USE="$(DONT_USE)" \
  ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) ECO_NETS=$(2)/route_nets.txt ECO_OUT=$(2)/patched.odb
ECO1_PATCH_SETTINGS = $(ECO1_SLOW_LIBS) $(ECO1_FAST_LIBS) $(DONT_USE) $(ECO1_REGION) $(ECO1_HOLD_MARGIN) $(ECO1_SETUP_MARGIN) $(ECO1_THREADS)
$(ECO1_BUILD)/place.inputs: FORCE
	@test -n "$(ECO1_RELEASE)" || { echo "no release layout in build/osorno_rce"; exit 1; }
	@STAMP_SETTINGS="$(ECO1_PATCH_SETTINGS)" scripts/stamp_inputs.sh $@ $(ECO1_PATCH) $(ECO1_START)/5_2_route.odb \
	  $(ECO1_START)/5_1_grt.sdc $(LANE_LIB) $(LANE_LIB_FAST) flow/eco/load.tcl flow/eco/patch.tcl

$(ECO1_BUILD)/patched.odb $(ECO1_BUILD)/route_nets.txt &: $(ECO1_BUILD)/place.inputs
	$(call eco1_session,$(ECO1_START)/5_2_route.odb,$(call eco1_patch_env,$(ECO1_PATCH),$(ECO1_BUILD)),patch,$(ECO1_BUILD)/patch.log)
	grep -E 'FLW-10(11|14|15|16)' $(ECO1_BUILD)/patch.log

# incremental route of the touched nets
$(ECO1_BUILD)/route.inputs: FORCE $(ECO1_BUILD)/patched.odb
	@STAMP_SETTINGS="$(ECO1_PATCH_SETTINGS)" scripts/stamp_inputs.sh $@ $(ECO1_BUILD)/patched.odb \
	  $(ECO1_BUILD)/route_nets.txt flow/eco/load.tcl flow/eco/route.tcl flow/common/reroute_violations.tcl

$(ECO1_BUILD)/routed.odb: $(ECO1_BUILD)/route.inputs
	mkdir -p $(ECO1_REPORTS)
	$(call eco1_session,$(ECO1_BUILD)/patched.odb,ECO_NETS=$(ECO1_BUILD)/route_nets.txt ECO_OUT=$@ \
	  REPORTS_DIR=$(ECO1_REPORTS),route,$(ECO1_BUILD)/route.log)
	grep -E 'GRT-0009|DRT-0199|FLW-98[01]' $(ECO1_BUILD)/route.log | tail -n 4

# filler cells, extraction, views and GDS as the top's own finish makes them,
# in a flow folder of the ECO's own
$(ECO1_BUILD)/finish.inputs: FORCE $(ECO1_BUILD)/routed.odb
	@STAMP_SETTINGS="$(PNR_FLOW_VARS) $(DONT_USE) $(NUM_CORES)" scripts/stamp_inputs.sh $@ $(ECO1_BUILD)/routed.odb \
	  $(ECO1_START)/5_1_grt.sdc $(LANE_GDS) flow/osorno_rce/config.mk flow/osorno_rce/route.mk

ECO1_FINAL := $(addprefix $(ECO1_BUILD)/final.,def gds v sdc spef odb)
$(ECO1_FINAL) &: $(ECO1_BUILD)/finish.inputs
	rm -rf $(ECO1_ORFS) && mkdir -p $(ECO1_RESULTS)
	cp $(ECO1_BUILD)/routed.odb $(ECO1_RESULTS)/5_2_route.odb
	cp $(ECO1_START)/5_1_grt.sdc $(ECO1_RESULTS)/5_1_grt.sdc
	$(MAKE) LEVEL=osorno_rce ORFS_WORK=$(ECO1_ORFS) eco1-finish-steps > $(ECO1_BUILD)/finish.log 2>&1 \
	  || { tail -n 40 $(ECO1_BUILD)/finish.log; exit 1; }
	for kind in def v sdc spef odb; do cp $(ECO1_RESULTS)/6_final.$$kind $(ECO1_BUILD)/final.$$kind; done
	klayout -zz -r scripts/gds_without_dates.py -rd in_gds=$(ECO1_RESULTS)/6_final.gds -rd out_gds=$(ECO1_BUILD)/final.gds \
	  > $(ECO1_BUILD)/final_gds.log 2>&1 || { tail -n 20 $(ECO1_BUILD)/final_gds.log; exit 1; }

# steps of the stock flow, run in a make of the top's level
eco1-finish-steps:
	$(ORFS_STAGE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

$(ECO1_BUILD)/final.png: $(ECO1_BUILD)/final.def flow/common/save_image.py
	klayout -zz -r $(FLOW_DIR)/common/save_image.py -rd def_file=$< \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(LANE_LEF)" -rd png=$@ > $(ECO1_BUILD)/final_image.log 2>&1 \
	  || { tail -n 20 $(ECO1_BUILD)/final_image.log; exit 1; }

# counts against the goals, and timing of the start and the result
ECO1_COUNT_LIMITS = --region $(ECO1_REGION) --max-added $(ECO1_MAX_ADDED) --max-removed $(ECO1_MAX_REMOVED) \
  --max-moved $(ECO1_MAX_MOVED) --max-moved-outside 0 --max-rerouted $(ECO1_MAX_REROUTED)

$(ECO1_BUILD)/counts.txt: $(ECO1_BUILD)/final.def $(ECO1_RELEASE)/final.def scripts/eco_counts.py
	python3 scripts/eco_counts.py --start $(ECO1_RELEASE)/final.def --final $< $(ECO1_COUNT_LIMITS) > $@.tmp \
	  || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

$(ECO1_BUILD)/timing_start.tsv: $(ECO1_RELEASE)/final.odb $(ECO1_RELEASE)/final.spef flow/eco/load.tcl flow/eco/timing.tcl
	$(call eco1_session,$(ECO1_RELEASE)/final.odb,ECO_SDC=$(ECO1_RELEASE)/final.sdc ECO_SPEF=$(ECO1_RELEASE)/final.spef \
	  ECO_TIMING=$@,timing,$(ECO1_BUILD)/timing_start.log)

$(ECO1_BUILD)/timing_final.tsv: $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/final.spef flow/eco/load.tcl flow/eco/timing.tcl
	rm -f $(ECO1_BUILD)/paths.txt
	$(call eco1_session,$(ECO1_BUILD)/final.odb,ECO_SDC=$(ECO1_BUILD)/final.sdc ECO_SPEF=$(ECO1_BUILD)/final.spef \
	  ECO_TIMING=$@ ECO_CELLS="$(ECO1_CELLS)" ECO_PATHS=$(ECO1_BUILD)/paths.txt,timing,$(ECO1_BUILD)/timing_final.log)

eco1-layout: $(ECO1_FINAL) $(ECO1_BUILD)/final.png $(ECO1_BUILD)/counts.txt $(ECO1_BUILD)/timing_start.tsv \
  $(ECO1_BUILD)/timing_final.tsv
	cat $(ECO1_BUILD)/counts.txt
	@echo "release 1.1:" && cat $(ECO1_BUILD)/timing_start.tsv
	@echo "with ECO 1:" && cat $(ECO1_BUILD)/timing_final.tsv

# the whole ECO: patched sources, their synthesis and netlist patch, then the layout
eco1:
	$(MAKE) eco1-patch
	$(MAKE) eco1-layout

# A patch that names a missing net must stop the patch stage, and a cell
# moved out of its region must fail the counts.
ECO1_BAD := $(ECO1_BUILD)/bad
eco1-bad:
	rm -rf $(ECO1_BAD) && mkdir -p $(ECO1_BAD)
	$(call eco1_env,$(ECO1_START)/5_2_route.odb,$(call eco1_patch_env,$(ROOT)/tests/cases/eco/bad_patch.json,$(ECO1_BAD))); \
	! $(call eco1_run,patch,$(ECO1_BAD)/patch.log)
	grep 'FLW-1002' $(ECO1_BAD)/patch.log
	! python3 scripts/eco_counts.py --start tests/cases/eco/start.def --final tests/cases/eco/moved.def \
	  $(ECO1_COUNT_LIMITS)
	@echo "the ECO stage rejected both bad cases, as it must"
