# Scan flush and reset checks of both levels, included by the Makefile
#
# No target here has a layout result as a prerequisite, so none of them can
# start a layout run: a missing netlist fails the check instead.

include $(ROOT)/tools/sim.mk

.PHONY: scan-flush scan-flush-lane scan-flush-top scan-flush-bad \
        reset-check reset-check-rtl reset-check-netlist reset-check-bad test-netlists

TESTS_BUILD = $(ROOT)/build/tests
COMMON_DIR  = $(ROOT)/tests/common
SCAN_DIR    = $(ROOT)/tests/scan
RESET_DIR   = $(ROOT)/tests/reset
SRAM_MODEL  = $(ROOT)/macros/$(SRAM).sv

# the routed netlists; a top that is not routed yet is checked from its stitched placement
LANE_NETLIST ?= $(ROOT)/build/rce_lane/final.v
TOP_ROUTED   := $(ROOT)/build/osorno_rce/final.v
TOP_PLACED   := $(ROOT)/build/osorno_rce/placed.def
TOP_NETLIST  ?= $(if $(wildcard $(TOP_ROUTED)),$(TOP_ROUTED),$(TESTS_BUILD)/osorno_rce_placed.v)
LANE_STITCH_REPORT = $(ROOT)/build/rce_lane/orfs/results/asap7/rce_lane/base/scan_chains.txt

# chain plan: clock port and chain numbers, as in the interface document
LANE_SCAN_PLAN := lclk:0,1,2,3 rclk:4
TOP_SCAN_PLAN  := lclk0:0,7,8,9,10 lclk1:1,12,13,14,15 lclk2:2,17,18,19,20 lclk3:3,22,23,24,25 \
                  aclk:4,5 rclk:6,11,16,21,26

CELL_MODELS = $(TESTS_BUILD)/cells.v

# netlists present, the top's from its placement if need be, and models of their cells
test-netlists:
	@test -f $(LANE_NETLIST) || { echo "FAIL: no lane netlist $(LANE_NETLIST)"; exit 1; }
	mkdir -p $(TESTS_BUILD)
ifeq ($(TOP_NETLIST),$(TESTS_BUILD)/osorno_rce_placed.v)
	@test -f $(TOP_PLACED) || { echo "FAIL: no top netlist, neither $(TOP_ROUTED) nor $(TOP_PLACED)"; exit 1; }
	@echo "NOTE: osorno_rce is not routed yet, so its checks run on the stitched placement $(TOP_PLACED)"
	export NETLIST_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(LANE_LEF)" NETLIST_DEF=$(TOP_PLACED) \
	  NETLIST_OUT=$(TOP_NETLIST); \
	$(PNR_EXE) -exit $(SCAN_DIR)/def_netlist.tcl > $(TESTS_BUILD)/osorno_rce_placed.log 2>&1 \
	  || { tail -n 20 $(TESTS_BUILD)/osorno_rce_placed.log; exit 1; }
endif
	python3 $(SCAN_DIR)/cell_models.py $(addprefix --lib ,$(slow_libs)) \
	  $(addprefix --netlist ,$(LANE_NETLIST) $(TOP_NETLIST) $(SCAN_DIR)/cases/bad_chains.v) -o $(CELL_MODELS)

# $(call scan_trace,OUT,TOP,NETLISTS,PLAN,EXTRA): chain table and testbench include
scan_trace = mkdir -p $(1) && python3 $(SCAN_DIR)/scan_chains.py $(addprefix --netlist ,$(3)) \
  --cells $(CELL_MODELS) --cells $(SRAM_MODEL) --top $(2) --chains "$(4)" \
  --report $(1)/chains.tsv --include $(1)/chains.svh $(5)

# $(call scan_sim,OUT,TESTBENCH,NETLISTS,INCLUDE_DIR): flush of every chain
scan_sim = printf '%s\n' +incdir+$(4) +incdir+$(SCAN_DIR) +incdir+$(COMMON_DIR) $(CELL_MODELS) \
  $(SCAN_DIR)/clock_gate.v $(SRAM_MODEL) $(3) $(SCAN_DIR)/$(2).sv > $(1)/flush.f; \
  $(call run_sim,$(1)/flush.f,$(2),$(1)/flush.log); status=$$?; \
  grep -E '^(PASS|FAIL|ERROR)' $(1)/flush.log | tee $(1)/flush.txt; \
  test $$status -eq 0 && grep -q '^PASS flush' $(1)/flush.log

SCAN_OUT = $(TESTS_BUILD)/scan

scan-flush: scan-flush-lane scan-flush-top

scan-flush-lane: test-netlists
	$(call scan_trace,$(SCAN_OUT)/rce_lane,rce_lane,$(LANE_NETLIST),$(LANE_SCAN_PLAN),\
	  $(if $(wildcard $(LANE_STITCH_REPORT)),--stitch-report $(LANE_STITCH_REPORT)))
	$(call scan_sim,$(SCAN_OUT)/rce_lane,lane_flush_tb,$(LANE_NETLIST),$(SCAN_OUT)/rce_lane)

scan-flush-top: test-netlists
	@echo "top netlist: $(TOP_NETLIST)"
	$(call scan_trace,$(SCAN_OUT)/osorno_rce,osorno_rce,$(TOP_NETLIST) $(LANE_NETLIST),$(TOP_SCAN_PLAN))
	$(call scan_sim,$(SCAN_OUT)/osorno_rce,top_flush_tb,$(LANE_NETLIST) $(TOP_NETLIST),$(SCAN_OUT)/osorno_rce)

# Chain 2 of the lane, cut at its 100th flop, must fail the trace and, against
# the intact netlist's chain lengths, the flush. A small netlist with a chain
# across two clocks, a chain ending on a synchronizer's first stage, a lockup
# latch on another clock and a clock gate without scan_en must fail the trace
# on each count.
SCAN_BAD = $(TESTS_BUILD)/scan-bad
scan-flush-bad: test-netlists
	! { $(call scan_trace,$(SCAN_BAD)/rules,bad_chains,$(SCAN_DIR)/cases/bad_chains.v,clk_a:0 clk_b:1 clk_a:2); }
	grep -q 'chain 0 mixes clocks' $(SCAN_BAD)/rules/chains.tsv
	grep -q 'chain 2 mixes clocks' $(SCAN_BAD)/rules/chains.tsv
	grep -q "chain 1 ends on a synchronizer's first stage" $(SCAN_BAD)/rules/chains.tsv
	grep -q 'has no scan_en on its test enable' $(SCAN_BAD)/rules/chains.tsv
	python3 $(SCAN_DIR)/rewire_flop.py --netlist $(LANE_NETLIST) --cells $(CELL_MODELS) --top rce_lane \
	  --chain 2 --position 100 -o $(SCAN_BAD)/rce_lane_cut.v
	$(call scan_trace,$(SCAN_BAD)/intact,rce_lane,$(LANE_NETLIST),$(LANE_SCAN_PLAN))
	! { $(call scan_trace,$(SCAN_BAD)/cut,rce_lane,$(SCAN_BAD)/rce_lane_cut.v,$(LANE_SCAN_PLAN)); }
	grep -q 'chain 2: no chain links after' $(SCAN_BAD)/cut/chains.tsv
	! { $(call scan_sim,$(SCAN_BAD)/cut,lane_flush_tb,$(SCAN_BAD)/rce_lane_cut.v,$(SCAN_BAD)/intact); }
	grep -q 'FAIL chain 2: netlist length' $(SCAN_BAD)/cut/flush.log
	test $$(grep -c '^PASS chain' $(SCAN_BAD)/cut/flush.log) -eq 4
	@echo "the trace rejected each fault, and the flush the cut chain, as they must"

# $(call reset_sim,OUT,NAME,TESTBENCH,FILES[,PLUSARGS]): one reset run
reset_sim = mkdir -p $(1) && printf '%s\n' +incdir+$(RESET_DIR) +incdir+$(COMMON_DIR) $(4) $(SCAN_DIR)/clock_gate.v \
  $(RESET_DIR)/$(3).sv > $(1)/$(2).f; \
  $(call run_sim_plusargs,$(1)/$(2).f,$(3),$(1)/$(2).log,$(5)); status=$$?; \
  grep -E '^(PASS|FAIL|ERROR|idle lane)' $(1)/$(2).log | tee $(1)/$(2).txt; \
  test $$status -eq 0 && grep -q '^PASS' $(1)/$(2).log

# sources in compile order, from an RTL folder
lane_rtl_files = $(1)/common/rce_pkg.sv $(filter-out %/rce_pkg.sv,$(sort $(wildcard $(1)/common/*.sv))) \
  $(sort $(wildcard $(1)/lane/*.sv))
top_rtl_files = $(call lane_rtl_files,$(1)) $(1)/top/rls_pkg.sv $(filter-out %/rls_pkg.sv,$(sort $(wildcard $(1)/top/*.sv)))

# RESET_RTL: the RTL folder of the RTL runs, the release's unless an ECO's copy is given
RESET_RTL ?= $(ROOT)/rtl
RESET_OUT = $(TESTS_BUILD)/reset
RTL_CELL_MODELS = $(RESET_OUT)/rtl_cells.v
rtl_cell_models = mkdir -p $(RESET_OUT) && python3 $(SCAN_DIR)/cell_models.py $(addprefix --lib ,$(slow_libs)) \
  $(addprefix --netlist ,$(wildcard $(RESET_RTL)/*/*.sv)) -o $(RTL_CELL_MODELS)

reset-check: reset-check-rtl reset-check-netlist

# The top runs twice: with every clock running, and with one lane clock that
# never runs, whose stop detector must still come out of reset known.
IDLE_LANE := 3

reset-check-rtl:
	$(rtl_cell_models)
	$(call reset_sim,$(RESET_OUT),lane_rtl,lane_reset_tb,$(call lane_rtl_files,$(RESET_RTL)) $(RTL_CELL_MODELS))
	$(call reset_sim,$(RESET_OUT),top_rtl,top_reset_tb,$(call top_rtl_files,$(RESET_RTL)) $(SRAM_MODEL) $(RTL_CELL_MODELS))
	$(call reset_sim,$(RESET_OUT),top_rtl_idle,top_reset_tb,$(call top_rtl_files,$(RESET_RTL)) $(SRAM_MODEL) \
	  $(RTL_CELL_MODELS),+idle_lane=$(IDLE_LANE))

top_netlist_files = $(ROOT)/rtl/common/rce_pkg.sv $(CELL_MODELS) $(SRAM_MODEL) $(LANE_NETLIST) $(1)

reset-check-netlist: test-netlists
	@echo "top netlist: $(TOP_NETLIST)"
	$(call reset_sim,$(RESET_OUT),lane_netlist,lane_reset_tb,$(ROOT)/rtl/common/rce_pkg.sv $(CELL_MODELS) $(LANE_NETLIST))
	$(call reset_sim,$(RESET_OUT),top_netlist,top_reset_tb,$(call top_netlist_files,$(TOP_NETLIST)))
	$(call reset_sim,$(RESET_OUT),top_netlist_idle,top_reset_tb,$(call top_netlist_files,$(TOP_NETLIST)),+idle_lane=$(IDLE_LANE))

# $(call patched_rtl,DIR,PATCH): a copy of the RTL in DIR with the patch applied
patched_rtl = rm -rf $(1) && mkdir -p $(1) && cp -r $(ROOT)/rtl $(1)/rtl && patch -p1 -d $(1) < $(2)

# $(call patched_top_files,DIR): the top's RTL files in that copy
patched_top_files = $(patsubst $(ROOT)/rtl/%,$(1)/rtl/%,$(call top_rtl_files,$(ROOT)/rtl))

# The lane without the reset of cap_toggle must fail: the RTL in a patched copy,
# and the netlist with the toggle flop's D and its reset pin on its own output.
# The D alone would leave the asynchronous clear in place. The top's netlist
# must fail the idle lane's run once the top bit of that lane's stop detector
# divider has its reset pin on its own output.
RESET_BAD = $(TESTS_BUILD)/reset-bad
BAD_RTL = $(patsubst $(ROOT)/rtl/%,$(RESET_BAD)/rtl/%,$(call lane_rtl_files,$(ROOT)/rtl))
CAP_TOGGLE_FLOP = u_capture.cap_toggle$$_DFF_PN0_
IDLE_DIVIDER_FLOP = u_watch$(IDLE_LANE).divider[3]$$_DFF_PN0_
reset-check-bad: test-netlists
	$(rtl_cell_models)
	$(call patched_rtl,$(RESET_BAD),$(RESET_DIR)/cases/cap_toggle_reset.patch)
	! { $(call reset_sim,$(RESET_BAD),lane_rtl,lane_reset_tb,$(BAD_RTL) $(RTL_CELL_MODELS)); }
	grep -q 'cap_toggle is X' $(RESET_BAD)/lane_rtl.log
	grep -q '^ERROR.*FAIL rce_lane reset' $(RESET_BAD)/lane_rtl.log
	python3 $(SCAN_DIR)/rewire_flop.py --netlist $(LANE_NETLIST) --cells $(CELL_MODELS) --top rce_lane \
	  --instance '$(CAP_TOGGLE_FLOP)' --pin D -o $(RESET_BAD)/rce_lane_no_sync_reset.v
	python3 $(SCAN_DIR)/rewire_flop.py --netlist $(RESET_BAD)/rce_lane_no_sync_reset.v --cells $(CELL_MODELS) --top rce_lane \
	  --instance '$(CAP_TOGGLE_FLOP)' --pin RESETN -o $(RESET_BAD)/rce_lane_no_reset.v
	! { $(call reset_sim,$(RESET_BAD),lane_netlist,lane_reset_tb,$(ROOT)/rtl/common/rce_pkg.sv $(CELL_MODELS) \
	  $(RESET_BAD)/rce_lane_no_reset.v); }
	grep -q 'cap_toggle is X' $(RESET_BAD)/lane_netlist.log
	python3 $(SCAN_DIR)/rewire_flop.py --netlist $(TOP_NETLIST) --cells $(CELL_MODELS) --cells $(SRAM_MODEL) \
	  --cells $(LANE_NETLIST) --top osorno_rce --instance '$(IDLE_DIVIDER_FLOP)' --pin RESETN -o $(RESET_BAD)/osorno_rce_divider.v
	! { $(call reset_sim,$(RESET_BAD),top_netlist_idle,top_reset_tb,$(call top_netlist_files,$(RESET_BAD)/osorno_rce_divider.v),\
	  +idle_lane=$(IDLE_LANE)); }
	grep -q 'lane $(IDLE_LANE), whose clock never runs: fill_clear is x' $(RESET_BAD)/top_netlist_idle.log
	@echo "the reset check rejected the lane RTL and netlist without the cap_toggle reset, and the top's netlist with an idle lane's divider unreset, as it must"


# Stop detector of the top RTL at 0.888 ns (specification, section Stop
# detector): a lane clock stopped at each phase of its divider, its restart,
# and aclk resets with lane clocks stopped before and during them (design
# review E9).
.PHONY: stop-check stop-check-bad
STOP_DIR = $(ROOT)/tests/stop
STOP_OUT = $(TESTS_BUILD)/stop
STOP_BAD = $(TESTS_BUILD)/stop-bad

# $(call stop_sim,OUT,FILES): one run of the stop bench
stop_sim = mkdir -p $(1) && printf '%s\n' +incdir+$(COMMON_DIR) $(2) $(SCAN_DIR)/clock_gate.v $(STOP_DIR)/stop_tb.sv \
  > $(1)/stop_rtl.f; \
  $(call run_sim,$(1)/stop_rtl.f,stop_tb,$(1)/stop_rtl.log); status=$$?; \
  grep -E '^(PASS|FAIL|ERROR|a stopped|aclk reset|lane [0-9] after)' $(1)/stop_rtl.log | tee $(1)/stop_rtl.txt; \
  test $$status -eq 0 && grep -q '^PASS' $(1)/stop_rtl.log

# $(call stopped_reset_sim,OUT,FILES): one run of the capture count bench
stopped_reset_sim = mkdir -p $(1) && printf '%s\n' +incdir+$(COMMON_DIR) $(2) $(SCAN_DIR)/clock_gate.v \
  $(STOP_DIR)/stopped_reset_tb.sv > $(1)/stopped_reset.f; \
  $(call run_sim,$(1)/stopped_reset.f,stopped_reset_tb,$(1)/stopped_reset.log); status=$$?; \
  grep -E '^(PASS|FAIL|ERROR|lclk0)' $(1)/stopped_reset.log | tee $(1)/stopped_reset.txt; \
  test $$status -eq 0 && grep -q '^PASS' $(1)/stopped_reset.log

# STOP_RTL: the RTL folder of both runs. A lane reset while the lane clock is
# stopped, and a lane clock idle at power-up, must not count a capture that
# never arrived (specification, section Re-initialization). Both runs are
# made before the target fails.
STOP_RTL ?= $(ROOT)/rtl
stop-check:
	$(rtl_cell_models)
	status=0; \
	{ $(call stop_sim,$(STOP_OUT),$(call top_rtl_files,$(STOP_RTL)) $(SRAM_MODEL) $(RTL_CELL_MODELS)); } || status=1; \
	{ $(call stopped_reset_sim,$(STOP_OUT),$(call top_rtl_files,$(STOP_RTL)) $(SRAM_MODEL) $(RTL_CELL_MODELS)); } || status=1; \
	exit $$status

# $(call stop_bad,CASE): the bench on a copy of the RTL with the case's patch, which must fail
stop_bad = $(call patched_rtl,$(STOP_BAD)/$(1),$(STOP_DIR)/cases/$(1).patch) \
  && ! { $(call stop_sim,$(STOP_BAD)/$(1),$(call patched_top_files,$(STOP_BAD)/$(1)) $(SRAM_MODEL) $(RTL_CELL_MODELS)); } \
  && grep -q '^ERROR.*FAIL stop detector' $(STOP_BAD)/$(1)/stop_rtl.log

# Two detectors must fail: the one whose count an aclk reset clears, which
# misses a lane clock that stops around the reset, and the one reset to
# stopped, which raises fill_clear on running lanes. So must a lane whose
# capture toggle clears only on a clock edge, which counts one capture too
# many after a reset with its clock stopped.
TOGGLE_BAD = $(STOP_BAD)/cap_toggle_sync_clear
stop-check-bad:
	$(rtl_cell_models)
	$(call stop_bad,quiet_cleared_at_aclk_reset)
	grep -q 'lane 1, seen stopped: lane_alive is 1' $(STOP_BAD)/quiet_cleared_at_aclk_reset/stop_rtl.log
	grep -q 'lane 2 stopping 1.0 ns into it: not seen stopped before its restart' $(STOP_BAD)/quiet_cleared_at_aclk_reset/stop_rtl.log
	grep -q 'lane 2 after an aclk reset, 12.0 ns after arst_n rises: fill_clear is 0 on the first edge' \
	  $(STOP_BAD)/quiet_cleared_at_aclk_reset/stop_rtl.log
	$(call stop_bad,quiet_reset_stopped)
	grep -q 'running lane 0: fill_clear is 1' $(STOP_BAD)/quiet_reset_stopped/stop_rtl.log
	$(call patched_rtl,$(TOGGLE_BAD),$(STOP_DIR)/cases/cap_toggle_sync_clear.patch)
	! { $(call stopped_reset_sim,$(TOGGLE_BAD),$(call patched_top_files,$(TOGGLE_BAD)) $(SRAM_MODEL) $(RTL_CELL_MODELS)); }
	grep -q '^FAIL lclk0 first running .*grew by 4, 3 captures arrived' $(TOGGLE_BAD)/stopped_reset.log
	grep -q '^FAIL lclk0 stopped on edge 1 after an odd count.*grew by 6, 5 captures arrived' $(TOGGLE_BAD)/stopped_reset.log
	@echo "the stop check rejected the detector cleared by an aclk reset, the one reset to stopped and the toggle cleared on a clock edge, as it must"

# Coefficient hand-over of the top RTL at 0.888 ns (specification, sections
# Update timing and Clock crossings): lane clock stops after each edge of a
# send, restarts swept across a bank write and a send, sends while a lane is
# stopped, aclk and lane resets during a send, and a lane clock that first runs
# after the power-up reset, from X and from each of the 64 power-up states of
# its lane half.
.PHONY: handover-check handover-check-bad handover-check-bad-bank handover-check-bad-bridge
HANDOVER_DIR = $(ROOT)/tests/handover
HANDOVER_OUT = $(TESTS_BUILD)/handover
HANDOVER_BAD = $(TESTS_BUILD)/handover-bad
LATE_LANE := 3

# $(call handover_list,RTL_FILES,LIST): the bench's file list
handover_list = printf '%s\n' +incdir+$(COMMON_DIR) $(1) $(SRAM_MODEL) $(RTL_CELL_MODELS) $(SCAN_DIR)/clock_gate.v \
  $(HANDOVER_DIR)/handover_checks.sv $(HANDOVER_DIR)/handover_tb.sv > $(2)

# Every run is made before the target fails, and the late lane's runs are
# counted by outcome.
handover-check:
	$(rtl_cell_models)
	mkdir -p $(HANDOVER_OUT)
	$(call handover_list,$(call top_rtl_files,$(ROOT)/rtl),$(HANDOVER_OUT)/handover.f)
	status=0; \
	$(call run_sim,$(HANDOVER_OUT)/handover.f,handover_tb,$(HANDOVER_OUT)/handover.log) || status=1; \
	grep -E '^(PASS|FAIL|ERROR)|closest' $(HANDOVER_OUT)/handover.log | tee $(HANDOVER_OUT)/handover.txt; \
	grep -q '^PASS' $(HANDOVER_OUT)/handover.log || status=1; \
	for state in x $$(seq 0 63); do \
	  plusargs="+late_lane=$(LATE_LANE)"; test $$state = x || plusargs="$$plusargs +powerup=$$state"; \
	  $(call run_sim_plusargs,$(HANDOVER_OUT)/handover.f,handover_tb,$(HANDOVER_OUT)/late_$$state.log,$$plusargs) || status=1; \
	  grep -q '^PASS' $(HANDOVER_OUT)/late_$$state.log || status=1; \
	done; \
	cd $(HANDOVER_OUT) && echo "late lane $(LATE_LANE), 65 starts:" \
	  "$$(grep -l '^PASS' late_*.log | wc -l) pass," \
	  "$$(grep -l 'never sent' late_*.log | wc -l) load a held set never sent," \
	  "$$(grep -l 'uses tag [0x], the engine sent tag 1' late_*.log | wc -l) do not use the engine's zero set" \
	  | tee -a $(HANDOVER_OUT)/handover.txt; \
	exit $$status

handover-check-bad: handover-check-bad-bank handover-check-bad-bridge

# release 1.2's hand-over, in which the lane loads the bank register, must fail
handover-check-bad-bank:
	$(rtl_cell_models)
	$(call patched_rtl,$(HANDOVER_BAD),$(HANDOVER_DIR)/cases/bank_set_loaded.patch)
	$(call handover_list,$(call patched_top_files,$(HANDOVER_BAD)),$(HANDOVER_BAD)/handover.f)
	! { $(call run_sim,$(HANDOVER_BAD)/handover.f,handover_tb,$(HANDOVER_BAD)/handover.log); }
	grep -q 'restart 0.013 ns after the bank write, stopped after edge 5 of a send: .*load edge 0.013 ns after the held set changed' \
	  $(HANDOVER_BAD)/handover.log
	grep -q '2 sends while stopped after edge 5 of a send: .*with a load under way in the lane half' $(HANDOVER_BAD)/handover.log
	@echo "the hand-over check rejected a lane that loads the bank register, as it must"

# The bridge before design review H1 and H2 must fail the aclk reset after a
# flip to 1, and a late lane whose half powers up with both synchronizer
# stages at 1 (state 48) must keep its reset set.
HANDOVER_BAD_BRIDGE = $(TESTS_BUILD)/handover-bad-bridge
handover-check-bad-bridge:
	$(rtl_cell_models)
	$(call patched_rtl,$(HANDOVER_BAD_BRIDGE),$(HANDOVER_DIR)/cases/bridge_before_h1_h2.patch)
	$(call handover_list,$(call patched_top_files,$(HANDOVER_BAD_BRIDGE)),$(HANDOVER_BAD_BRIDGE)/handover.f)
	! { $(call run_sim,$(HANDOVER_BAD_BRIDGE)/handover.f,handover_tb,$(HANDOVER_BAD_BRIDGE)/handover.log); }
	grep -q 'lane stopped after edge 5 of a flip to 1, restart 0.30 ns after the held set changes: .*load edge 0.300 ns after the held set changed' \
	  $(HANDOVER_BAD_BRIDGE)/handover.log
	! { $(call run_sim_plusargs,$(HANDOVER_BAD_BRIDGE)/handover.f,handover_tb,$(HANDOVER_BAD_BRIDGE)/late_48.log,+late_lane=$(LATE_LANE) +powerup=48); }
	grep -q 'uses tag 0, the engine sent tag 1' $(HANDOVER_BAD_BRIDGE)/late_48.log
	@echo "the hand-over check rejected the bridge before H1 and H2, as it must"

include $(ROOT)/tests/gating/gating.mk



# The sign-off bench at other sizes of the design (specification, Sizes and
# Update timing). The RTL is copied under build/ with TAPS set in the copy of
# rce_pkg, and the taps run serves lane 0 alone, so that its model holds every
# set to the two words that a send on edge 17 of its update allows.
TAPS_OUT = $(TESTS_BUILD)/taps
TAPS_RTL ?= $(ROOT)/rtl
TAPS_SIZES ?= 6 4
TAPS_PERIOD_NS ?= $(GATING_PERIOD_NS)

.PHONY: taps-check $(addprefix taps-check-,$(TAPS_SIZES))

taps-check: $(addprefix taps-check-,$(TAPS_SIZES))

$(addprefix taps-check-,$(TAPS_SIZES)): taps-check-%:
	rm -rf $(TAPS_OUT)/$* && mkdir -p $(TAPS_OUT)/$* && cp -r $(TAPS_RTL) $(TAPS_OUT)/$*/rtl
	sed -i -E 's/(localparam int TAPS = )[0-9]+;/\1$*;/' $(TAPS_OUT)/$*/rtl/common/rce_pkg.sv
	grep -q 'localparam int TAPS = $*;' $(TAPS_OUT)/$*/rtl/common/rce_pkg.sv
	python3 $(SCAN_DIR)/cell_models.py $(addprefix --lib ,$(slow_libs)) \
	  $(addprefix --netlist ,$(wildcard $(TAPS_RTL)/*/*.sv)) -o $(TAPS_OUT)/$*/cells.v
	printf '%s\n' $(patsubst $(TAPS_RTL)/%,$(TAPS_OUT)/$*/rtl/%,$(call top_rtl_files,$(TAPS_RTL))) $(SRAM_MODEL) \
	  $(TAPS_OUT)/$*/cells.v $(SCAN_DIR)/clock_gate.v $(ROOT)/model/rce_model_pkg.sv $(ROOT)/tb/osorno_rce_tb.sv \
	  > $(TAPS_OUT)/$*/files.f
	$(call run_sim_plusargs,$(TAPS_OUT)/$*/files.f,osorno_rce_tb,$(TAPS_OUT)/$*/taps.log,\
	  +test=taps +exact_sends +period_ns=$(TAPS_PERIOD_NS)); \
	grep -m 8 -E '^(ERROR|MISMATCH)' $(TAPS_OUT)/$*/taps.log; \
	grep -E '^BENCH' $(TAPS_OUT)/$*/taps.log | tee $(TAPS_OUT)/$*/taps.txt; \
	grep -qx 'BENCH PASS' $(TAPS_OUT)/$*/taps.txt
