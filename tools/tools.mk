# Tool names and their own commands and options; included by the root Makefile

SYNTH_EXE    ?= gatesyn
PNR_EXE      ?= /usr/local/bin/laypnr
EQCHECK_EXE  ?= eqcheck
SIM_EXE      ?= poppy

# synthesis: tools/synth.tcl reads the SYNTH_* variables from the environment
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl
SYNTH_EFFORT ?= medium

define run_synth
	SYNTH_THREADS=$(NUM_CORES) $(SYNTH_EXE) --run-record $(1)/synth_record.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
	  || { tail -n 30 $(1)/synth.log; exit 1; }
endef

# equivalence: the reference is the RTL as written, the netlist comes from the layout
define run_equivalence_reference
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) $(foreach box,$(3),--blackbox $(box)) \
	  $(foreach port,$(4),--remove-port $(port)) --findings $(5).findings -o $(5) $(6) > $(5).log 2>&1 \
	  || { tail -n 30 $(5).log; exit 1; }
endef

define run_equivalence
	cd $(1) && $(EQCHECK_EXE) --config $(2) > $(3) 2>&1; status=$$?; tail -n 5 $(3); exit $$status
endef

# a job on a bad netlist passes only if the checker finds a difference (exit 1)
define run_equivalence_expect_difference
	cd $(1) && $(EQCHECK_EXE) --config $(2) > $(3) 2>&1; status=$$?; tail -n 5 $(3); test $$status -eq 1
endef

define write_equivalence_job
	python3 $(TOOLS_DIR)/equivalence_job.py $(1) > $(2)
endef

# place and route: the stock flow on laypnr, with its repair after detailed routing
# and its own repair settings after the floorplan. laypnr's guide says that
# repair_timing pads ends that meet hold narrowly at a margin of 0 and that a
# margin just under 0 stops it. On the lane it changed two cells of 2,470 (run
# hold-1), and the tree stage still ends about 4 ps past the constraints on the
# port paths.
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE) ROUTED_REPAIR_TCL=$(TOOLS_DIR)/routed_repair.tcl \
  REPAIR_SETTINGS_TCL=$(TOOLS_DIR)/repair_settings.tcl HOLD_SLACK_MARGIN=-0.01

tool-versions:
	@$(SYNTH_EXE) --version 2>&1 | head -n 1
	@$(PNR_EXE) -version 2>&1 | head -n 1
	@$(EQCHECK_EXE) --version 2>&1 | head -n 1
	@$(SIM_EXE) --version 2>&1 | head -n 1
