# The ECO stage's rules, kept for the next ECO. They made ECO 1 on release
# 1.1's routed top (release 1.2, commit 53d45a2). ECO 1 now stands in the
# sources, so the Makefile no longer includes this file and its paths still
# name ECO 1: the next ECO takes it under its own name, with its patches in a
# folder of its own. The layout scripts are flow/eco/*.tcl, and the netlist
# patch and counts are scripts/eco_patch.py and scripts/eco_counts.py.
#
# ECO 1: views of the patched top and the project's own checks on it, included by the Makefile

.PHONY: eco1-views eco1-checks eco1-layout-checks eco1-measure eco1-tests eco1-gating eco1-proofs eco1-trunk-plan

ECO1_TESTS := $(ROOT)/build/tests_eco1

# The views are made by the top's own rules in a make whose level folder is the
# ECO's, with the finished files marked as made, so that no layout rule runs.
eco1-views: $(ECO1_FINAL)
	$(MAKE) LEVEL=osorno_rce BUILD=$(ECO1_BUILD) views

# clock tree, gating, threshold, channels, cell classes and flat timing of the patched top
eco1-measure: $(ECO1_FINAL)
	$(MAKE) measure-top flat-timing TOP_BUILD=$(ECO1_BUILD)

# No register was added, so the chains are the release's: the flush runs on the
# patched netlist, and the four-state reset check on the patched RTL and netlist.
eco1-tests: $(ECO1_FINAL) $(ECO1_BUILD)/src.done
	$(MAKE) -k scan-flush-top reset-check TESTS_BUILD=$(ECO1_TESTS) TOP_NETLIST=$(ECO1_BUILD)/final.v \
	  RESET_RTL=$(ECO1_SRC)/rtl

# the gating rule on the release sources and on the patched copy
eco1-gating: $(ECO1_BUILD)/src.done
	$(MAKE) gating-check GATING_SRC=$(ROOT) GATING_NAME=release GATING_KNOWN_MISSES="$(GATING_LANE_RESET_MISSES)"
	$(MAKE) gating-check GATING_SRC=$(ECO1_SRC) GATING_NAME=eco1 GATING_KNOWN_MISSES="$(GATING_LANE_RESET_MISSES)"

# the checks that must fail, then the routed ECO netlist against the patched RTL
eco1-proofs: $(ECO1_FINAL)
	$(MAKE) -k eco-patch-bad eco1-bad equivalence-eco1-bad equivalence-eco1-old equivalence-eco1

eco1-layout-checks: eco1-measure eco1-tests eco1-gating
eco1-checks: eco1-layout-checks eco1-proofs

# trunk plan of the patched top, whose trunk the ECO leaves as released
eco1-trunk-plan: $(ECO1_FINAL)
	$(MAKE) trunk-plan TOP_BUILD=$(ECO1_BUILD) TRUNK_DIR=$(ROOT)/build/trunk_plan_eco1
