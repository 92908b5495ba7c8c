# Metal-only ECO of a routed level, with its spare cells alone; included by the Makefile
#
#   make metal-eco LEVEL=rce_lane METAL_ECO_CHANGE=FILE   the change applied, into build/metal_eco/rce_lane/final.*
#   make metal-eco-bad LEVEL=rce_lane                      the stage and the layer comparison on bad input
#
# The change file holds one edit a line: "net NAME" adds a net, "connect
# INSTANCE/PIN NET" moves a pin onto a net, and "disconnect INSTANCE/PIN"
# leaves a spare's pin open. Only spare cells' pins may change, and any other
# cell may only move a connected input to another net.

.PHONY: metal-eco metal-eco-bad metal-eco-finish-steps

METAL_ECO_BUILD   = $(ROOT)/build/metal_eco/$(LEVEL)
METAL_ECO_CHANGE ?=
METAL_ECO_THREADS := 8
METAL_ECO_SPARES  := spare_*

# The start is the level's routed database before filler cells, in its own
# build. The stock finish then fills, extracts and streams out the result as
# it did the base, and the layer comparison shows that the fill came back
# the same. Base files are named by their real paths, which no layout rule
# names, so that this stage never rebuilds the base.
METAL_ECO_BASE    = $(realpath $(BUILD))
METAL_ECO_START   = $(METAL_ECO_BASE)/orfs/results/asap7/$(LEVEL)/base
METAL_ECO_ORFS    = $(METAL_ECO_BUILD)/orfs
METAL_ECO_RESULTS = $(METAL_ECO_ORFS)/results/asap7/$(LEVEL)/base
METAL_ECO_LYP     = $(PLATFORM_DIR)/KLayout/asap7.lyp

# layer reserves of the level's routing settings
metal_eco_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/$(LEVEL)/route.mk)
METAL_ECO_GAP_LAYERS  = $(call metal_eco_setting,GRT_GAP_LAYERS)
METAL_ECO_GAP_RESERVE = $(call metal_eco_setting,GRT_GAP_RESERVE)

# $(call metal_eco_route,CHANGE,FOLDER): the stage in one layout session
metal_eco_route = mkdir -p $(2)/reports; \
  export FLOW_DIR=$(FLOW_DIR) METAL_ODB=$(METAL_ECO_START)/5_2_route.odb METAL_CHANGE=$(1) \
  METAL_SPARES="$(METAL_ECO_SPARES)" MAX_ROUTING_LAYER=$(ROUTING_TOP) \
  $(if $(METAL_ECO_GAP_LAYERS),GRT_GAP_LAYERS=$(METAL_ECO_GAP_LAYERS) GRT_GAP_RESERVE=$(METAL_ECO_GAP_RESERVE)) \
  REPORTS_DIR=$(2)/reports METAL_NETS=$(2)/routed_nets.txt METAL_OUT=$(2)/routed.odb; \
  $(PNR_EXE) -threads $(METAL_ECO_THREADS) -exit $(FLOW_DIR)/eco/metal.tcl > $(2)/route.log 2>&1

$(METAL_ECO_BUILD)/route.inputs: FORCE
	@test -n "$(METAL_ECO_CHANGE)" || { echo "give the change as METAL_ECO_CHANGE=FILE"; exit 1; }
	@test -n "$(METAL_ECO_BASE)" || { echo "no routed $(LEVEL) in build/$(LEVEL)"; exit 1; }
	@STAMP_SETTINGS="$(LEVEL) $(METAL_ECO_SPARES) $(ROUTING_TOP) $(METAL_ECO_GAP_LAYERS) $(METAL_ECO_GAP_RESERVE) $(METAL_ECO_THREADS)" scripts/stamp_inputs.sh $@ \
	  $(METAL_ECO_CHANGE) $(METAL_ECO_START)/5_2_route.odb flow/eco/metal.tcl flow/common/reroute_violations.tcl

$(METAL_ECO_BUILD)/routed.odb: $(METAL_ECO_BUILD)/route.inputs
	cp $(METAL_ECO_CHANGE) $(METAL_ECO_BUILD)/change.txt
	$(call metal_eco_route,$(METAL_ECO_BUILD)/change.txt,$(METAL_ECO_BUILD)) || { tail -n 30 $(METAL_ECO_BUILD)/route.log; exit 1; }
	grep -E 'FLW-11(16|20)|DRT-0199' $(METAL_ECO_BUILD)/route.log | tail -n 20

# filler cells, extraction, views and GDS as the level's own finish makes them
METAL_ECO_FINAL := $(addprefix $(METAL_ECO_BUILD)/final.,def gds v sdc spef odb)
$(METAL_ECO_FINAL) &: $(METAL_ECO_BUILD)/routed.odb
	rm -rf $(METAL_ECO_ORFS) && mkdir -p $(METAL_ECO_RESULTS)
	cp $(METAL_ECO_BUILD)/routed.odb $(METAL_ECO_RESULTS)/5_2_route.odb
	cp $(METAL_ECO_START)/5_1_grt.sdc $(METAL_ECO_RESULTS)/5_1_grt.sdc
	$(MAKE) LEVEL=$(LEVEL) ORFS_WORK=$(METAL_ECO_ORFS) metal-eco-finish-steps > $(METAL_ECO_BUILD)/finish.log 2>&1 \
	  || { tail -n 40 $(METAL_ECO_BUILD)/finish.log; exit 1; }
	for kind in def v sdc spef odb; do cp $(METAL_ECO_RESULTS)/6_final.$$kind $(METAL_ECO_BUILD)/final.$$kind; done
	klayout -zz -r scripts/gds_without_dates.py -rd in_gds=$(METAL_ECO_RESULTS)/6_final.gds -rd out_gds=$(METAL_ECO_BUILD)/final.gds \
	  > $(METAL_ECO_BUILD)/final_gds.log 2>&1 || { tail -n 20 $(METAL_ECO_BUILD)/final_gds.log; exit 1; }

metal-eco-finish-steps:
	$(ORFS_STAGE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# every GDS layer of the result against the base's
$(METAL_ECO_BUILD)/layers.txt: $(METAL_ECO_BUILD)/final.gds $(METAL_ECO_BASE)/final.gds scripts/compare_layers.py
	klayout -zz -r scripts/compare_layers.py -rd base=$(METAL_ECO_BASE)/final.gds -rd changed=$< \
	  -rd lyp=$(METAL_ECO_LYP) > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

metal-eco: $(METAL_ECO_FINAL) $(METAL_ECO_BUILD)/layers.txt
	cat $(METAL_ECO_BUILD)/layers.txt

# The stage must refuse a new cell, a swapped master, a moved output of a
# cell that is not a spare and a spare input left open, each with its own
# message, and the comparison must fail on a copy of the base with one M1
# shape moved.
METAL_ECO_BAD       = $(METAL_ECO_BUILD)/bad
METAL_ECO_BAD_CASES := new_cell:1111 swap:1111 output:1108 open_input:1113
metal-eco-bad:
	@test -n "$(METAL_ECO_BASE)" || { echo "no routed $(LEVEL) in build/$(LEVEL)"; exit 1; }
	rm -rf $(METAL_ECO_BAD) && mkdir -p $(METAL_ECO_BAD)
	for entry in $(METAL_ECO_BAD_CASES); do \
	  case=$${entry%:*}; \
	  ! ( $(call metal_eco_route,$(ROOT)/tests/cases/metal_eco/$$case.txt,$(METAL_ECO_BAD)/$$case) ) || exit 1; \
	  grep "FLW-$${entry#*:}" $(METAL_ECO_BAD)/$$case/route.log || exit 1; \
	done
	klayout -zz -r scripts/move_shape.py -rd in_gds=$(METAL_ECO_BASE)/final.gds -rd out_gds=$(METAL_ECO_BAD)/moved.gds \
	  -rd layer=19/0 -rd dx_nm=36
	! klayout -zz -r scripts/compare_layers.py -rd base=$(METAL_ECO_BASE)/final.gds -rd changed=$(METAL_ECO_BAD)/moved.gds \
	  -rd lyp=$(METAL_ECO_LYP) > $(METAL_ECO_BAD)/layers.txt 2>&1
	cat $(METAL_ECO_BAD)/layers.txt
	@echo "the stage and the comparison rejected every bad case, as they must"
