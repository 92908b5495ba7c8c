# Continuous integration targets, included by the Makefile

.PHONY: ci ci-lane-view

ci:
	bash scripts/ci.sh

# the lane's netlist as synthesized, timed at one corner for the top's early checks
VIEW_DIR ?= $(ROOT)/build/ci/lane_views
ci-lane-view:
	mkdir -p $(VIEW_DIR)
	VIEW_CORNER=$(VIEW_CORNER) VIEW_ROLE=$(VIEW_ROLE) PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEW_NETLIST=$(ROOT)/build/rce_lane/synth.v VIEW_SDC=$(ROOT)/constraints/rce_lane.sdc \
	  VIEW_OUT=$(VIEW_DIR)/rce_lane_$(VIEW_ROLE).lib \
	  $(PNR_EXE) -exit scripts/lane_views_unplaced.tcl > $(VIEW_DIR)/$(VIEW_ROLE).log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/$(VIEW_ROLE).log; exit 1; }
