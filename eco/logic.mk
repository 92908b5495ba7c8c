# The ECO stage's rules, kept for the next ECO. They made ECO 1 on release
# 1.1's routed top (release 1.2, commit 53d45a2). ECO 1 now stands in the
# sources, so the Makefile no longer includes this file and its paths still
# name ECO 1: the next ECO takes it under its own name, with its patches in a
# folder of its own. The layout scripts are flow/eco/*.tcl, and the netlist
# patch and counts are scripts/eco_patch.py and scripts/eco_counts.py.
#
# ECO 1, logic side: patched sources, their synthesis, the netlist patch and its proof

.PHONY: eco1-src eco1-synth eco1-patch eco-patch-bad equivalence-eco1 equivalence-eco1-bad equivalence-eco1-old

ECO1_BUILD   := $(ROOT)/build/eco1
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_PATCHES := $(wildcard $(addprefix eco/eco1/,rtl.patch model.patch tb.patch))
ECO1_TREES   := rtl model tb

# patched copy of the sources
# A patch that adds or drops an RTL file needs the file lists below changed, so
# the copy fails when its list of RTL files differs from the release's.
ECO1_SOURCES = $(sort $(shell find $(ECO1_TREES) -type f))
$(ECO1_BUILD)/src.inputs: FORCE
	@STAMP_SETTINGS="$(ECO1_PATCHES)" scripts/stamp_inputs.sh $@ $(ECO1_SOURCES) $(ECO1_PATCHES)

$(ECO1_BUILD)/src.done: $(ECO1_BUILD)/src.inputs
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_TREES) $(ECO1_SRC)/
	for file in $(ECO1_PATCHES); do \
	  echo "applying $$file"; patch -d $(ECO1_SRC) -p1 --batch --forward < $$file || exit 1; \
	done
	diff <(cd rtl && find . -name '*.sv' | sort) <(cd $(ECO1_SRC)/rtl && find . -name '*.sv' | sort) \
	  || { echo "the patches add or remove RTL files"; exit 1; }
	touch $@

eco1-src: $(ECO1_BUILD)/src.done

# the patched RTL, synthesized as the release's top
ECO1_RTL = $(addprefix build/eco1/src/,$(COMMON_RTL) $(LANE_RTL) $(TOP_RTL))
eco1-synth: $(ECO1_BUILD)/src.done
	$(MAKE) LEVEL=osorno_rce BUILD=$(ECO1_BUILD) RTL_FILES="$(ECO1_RTL)" $(ECO1_BUILD)/synth.v

# netlist patch of the routed top
ECO1_PATCH_DIR := $(ECO1_BUILD)/patch
ECO1_OLD       := $(ROOT)/build/osorno_rce/final.v
ECO1_OLD_DEF   := $(ROOT)/build/osorno_rce/final.def
ECO1_LIBS       = $(slow_libs) $(SRAM_LIB) $(LANE_LIB)
ECO1_BOXES     := $(SRAM) rce_lane

eco_patch = python3 scripts/eco_patch.py $(addprefix --lib ,$(ECO1_LIBS)) $(addprefix --box ,$(ECO1_BOXES)) \
  --top $(1) --old $(2) --new $(3) --out $(4)

# The routed database and the lane's views are stamped, not made
# prerequisites, so that no layout or view rule can start from here.
ECO1_PATCH_INPUTS = $(ECO1_OLD) $(ECO1_OLD_DEF) $(ECO1_BUILD)/synth.v $(ECO1_LIBS) scripts/eco_patch.py
$(ECO1_PATCH_DIR).inputs: FORCE
	@STAMP_SETTINGS="$(ECO1_BOXES)" scripts/stamp_inputs.sh $@ $(ECO1_PATCH_INPUTS)

$(ECO1_PATCH_DIR)/patch.json $(ECO1_PATCH_DIR)/patched.v &: $(ECO1_PATCH_DIR).inputs
	mkdir -p $(ECO1_PATCH_DIR)
	$(call eco_patch,osorno_rce,$(ECO1_OLD),$(ECO1_BUILD)/synth.v,$(ECO1_PATCH_DIR)) --def $(ECO1_OLD_DEF) \
	  | tee $(ECO1_PATCH_DIR)/summary.txt

# The same patch made on release 1.1's synthesized netlist gives the patched
# RTL's netlist that sign-off's equivalence compares the layout with. The
# patched RTL synthesized afresh has multipliers of another structure, whose
# equality with the release's the proof leaves undecided.
ECO1_SYNTH_PATCH_DIR := $(ECO1_BUILD)/patch_synth
ECO1_SYNTH_OLD       := $(ROOT)/build/osorno_rce/synth.v
$(ECO1_SYNTH_PATCH_DIR).inputs: FORCE
	@STAMP_SETTINGS="$(ECO1_BOXES)" scripts/stamp_inputs.sh $@ $(ECO1_SYNTH_OLD) $(ECO1_BUILD)/synth.v $(ECO1_LIBS) \
	  scripts/eco_patch.py

$(ECO1_BUILD)/synth_patched.v: $(ECO1_SYNTH_PATCH_DIR).inputs
	mkdir -p $(ECO1_SYNTH_PATCH_DIR)
	$(call eco_patch,osorno_rce,$(ECO1_SYNTH_OLD),$(ECO1_BUILD)/synth.v,$(ECO1_SYNTH_PATCH_DIR)) \
	  | tee $(ECO1_SYNTH_PATCH_DIR)/summary.txt
	cp $(ECO1_SYNTH_PATCH_DIR)/patched.v $@

eco1-patch: eco1-synth
	$(MAKE) $(ECO1_PATCH_DIR)/patch.json $(ECO1_BUILD)/synth_patched.v

# The script must refuse a new netlist with one register renamed, and a
# netlist with a combinational loop.
ECO1_BAD_DIR := $(ECO1_BUILD)/patch_bad
eco-patch-bad:
	rm -rf $(ECO1_BAD_DIR) && mkdir -p $(ECO1_BAD_DIR)
	sed 's/\\u_engine\.pending\[2\]\$$_DFF_P_ /\\u_engine.pending_renamed[2]$$_DFF_P_ /' $(ECO1_BUILD)/synth.v \
	  > $(ECO1_BAD_DIR)/renamed.v
	! cmp -s $(ECO1_BUILD)/synth.v $(ECO1_BAD_DIR)/renamed.v
	! $(call eco_patch,osorno_rce,$(ECO1_OLD),$(ECO1_BAD_DIR)/renamed.v,$(ECO1_BAD_DIR)/renamed) \
	  > $(ECO1_BAD_DIR)/renamed.log 2>&1
	grep 'no namesake.*pending_renamed' $(ECO1_BAD_DIR)/renamed.log
	! $(call eco_patch,eco_loop,$(CASES)/eco_loop_old.v,$(CASES)/eco_loop_new.v,$(ECO1_BAD_DIR)/loop) \
	  > $(ECO1_BAD_DIR)/loop.log 2>&1
	grep 'combinational loop' $(ECO1_BAD_DIR)/loop.log
	@echo "the patch script refused both bad cases, as it must"

# the patched netlist against the patched RTL
ECO1_NETLIST         ?= $(ECO1_BUILD)/final.v
ECO1_EQUIVALENCE_DIR  = $(or $(realpath $(ROOT)/build),$(ROOT)/build)/eco1/equivalence
ECO1_RTL_FILES        = $(ECO1_RTL)
# The checker takes its hints from the patched RTL's synthesis stages.
ECO1_EQUIVALENCE_STAGES ?= $(ECO1_BUILD)/synth
equivalence-eco1:
	$(call top_equivalence_job,$(ECO1_EQUIVALENCE_DIR),$(ECO1_NETLIST),$(ECO1_RTL_FILES),$(ECO1_EQUIVALENCE_STAGES))
	$(call run_equivalence,$(ECO1_EQUIVALENCE_DIR),job.yaml,$(ECO1_EQUIVALENCE_DIR)/equivalence.log)

equivalence-eco1-bad:
	mkdir -p $(ECO1_BUILD)/bad
	python3 scripts/invert_register_input.py $(ECO1_NETLIST) '$(TOP_BAD_REGISTER)' > $(ECO1_BUILD)/bad/final.v
	$(call top_equivalence_job,$(ECO1_EQUIVALENCE_DIR)_bad,$(ECO1_BUILD)/bad/final.v,$(ECO1_RTL_FILES),$(ECO1_EQUIVALENCE_STAGES))
	$(call run_equivalence_expect_difference,$(ECO1_EQUIVALENCE_DIR)_bad,job.yaml,$(ECO1_EQUIVALENCE_DIR)_bad/equivalence.log)
	@echo "the ECO's equivalence job found the inverted register input, as it must"

# The change must be real: the patched netlist differs from the release RTL,
# and the release netlist from the patched RTL.
equivalence-eco1-old:
	$(call top_equivalence_job,$(ECO1_EQUIVALENCE_DIR)_release_rtl,$(ECO1_NETLIST))
	$(call run_equivalence_expect_difference,$(ECO1_EQUIVALENCE_DIR)_release_rtl,job.yaml,$(ECO1_EQUIVALENCE_DIR)_release_rtl/equivalence.log)
	$(call top_equivalence_job,$(ECO1_EQUIVALENCE_DIR)_release_netlist,$(ECO1_OLD),$(ECO1_RTL_FILES),$(ECO1_EQUIVALENCE_STAGES))
	$(call run_equivalence_expect_difference,$(ECO1_EQUIVALENCE_DIR)_release_netlist,job.yaml,$(ECO1_EQUIVALENCE_DIR)_release_netlist/equivalence.log)
	@echo "the patched RTL and the release RTL differ in function, as they must"
