# Regional gating rule on the RTL, included by tests/tests.mk

.PHONY: gating-check gating-check-bad

GATING_DIR  = $(ROOT)/tests/gating
GATING_SRC ?= $(ROOT)
GATING_NAME ?= release
GATING_OUT  = $(TESTS_BUILD)/gating/$(GATING_NAME)
GATING_RUNS ?= workload latency taps resets clockstop aligned probe ring retune clears clears_aligned status
GATING_RUN_SECONDS ?= 600
# The bench runs at the design's lane period, as sign-off runs it. Without the
# plusarg it takes its default of 0.941 ns, release 1.2's period, which the
# gating check did up to release 2.0.
GATING_PERIOD_NS ?= $(shell python3 -c 'import json; print(json.load(open("$(ROOT)/designs/osorno_rce.json"))["clocks"][0]["period_ns"])')

# misses to accept, as run:region (none since the lane holds its error and
# capture staging enables low in reset)
GATING_KNOWN_MISSES ?=

GATING_CHECKERS = $(addprefix $(GATING_DIR)/,gating_rule.sv lane_gating.sv top_gating.sv gating_bind.sv)

# $(call gating_files,SOURCE_TREE,OUT): compile order of the bench with the checkers bound in
gating_files = $(call top_rtl_files,$(1)/rtl) $(SRAM_MODEL) $(2)/cells.v $(SCAN_DIR)/clock_gate.v \
  $(GATING_CHECKERS) $(1)/model/rce_model_pkg.sv $(1)/tb/osorno_rce_tb.sv

gating-check:
	@for folder in rtl model tb; do \
	  test -d $(GATING_SRC)/$$folder || { echo "FAIL: $(GATING_SRC) has no $$folder/"; exit 1; }; \
	done
	rm -rf $(GATING_OUT) && mkdir -p $(GATING_OUT)
	python3 $(SCAN_DIR)/cell_models.py $(addprefix --lib ,$(slow_libs)) \
	  $(addprefix --netlist ,$(wildcard $(GATING_SRC)/rtl/*/*.sv)) -o $(GATING_OUT)/cells.v
	printf '%s\n' $(call gating_files,$(GATING_SRC),$(GATING_OUT)) > $(GATING_OUT)/files.f
	@printf 'run\tstatus\tmilliseconds\n' > $(GATING_OUT)/runs.tsv
	@for run in $(GATING_RUNS); do \
	  start=$$(date +%s%N); \
	  timeout $(GATING_RUN_SECONDS) $(call run_sim_plusargs,$(GATING_OUT)/files.f,osorno_rce_tb,$(GATING_OUT)/$$run.log,+test=$$run +period_ns=$(GATING_PERIOD_NS)); \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  printf '%s\t%s\t%s\n' $$run $$status $$milliseconds >> $(GATING_OUT)/runs.tsv; \
	  echo "$$run: exit $$status after $$milliseconds ms"; \
	done
	python3 $(GATING_DIR)/gating_summary.py --dir $(GATING_OUT) --runs "$(GATING_RUNS)" \
	  --known-misses "$(GATING_KNOWN_MISSES)" --source $(GATING_SRC)

# Each lane mutant that breaks the rule, applied to a copy of the release
# sources, must fail the check with the property of its region.
GATING_BAD = $(TESTS_BUILD)/gating-bad
GATING_BAD_RUNS ?= workload
GATING_CASES = mutant108_dirty:lane.transfer_copy mutant111_error:lane.error

gating-check-bad:
	rm -rf $(GATING_BAD) && mkdir -p $(GATING_BAD)
	@for entry in $(GATING_CASES); do \
	  case=$${entry%%:*}; region=$${entry#*:}; \
	  mkdir -p $(GATING_BAD)/$$case && cp -r $(ROOT)/rtl $(ROOT)/model $(ROOT)/tb $(GATING_BAD)/$$case/ || exit 1; \
	  patch -p1 -d $(GATING_BAD)/$$case < $(GATING_DIR)/cases/$$case.patch || exit 1; \
	  if $(MAKE) --no-print-directory -C $(ROOT) gating-check GATING_SRC=$(GATING_BAD)/$$case GATING_NAME=bad-$$case \
	       GATING_RUNS="$(GATING_BAD_RUNS)" GATING_KNOWN_MISSES= > $(GATING_BAD)/$$case.log 2>&1; then \
	    echo "FAIL: $$case passed the gating check"; exit 1; \
	  fi; \
	  grep -q "GATING FAIL $$region " $(TESTS_BUILD)/gating/bad-$$case/*.log \
	    || { echo "FAIL: $$case did not fail $$region"; tail -n 20 $(GATING_BAD)/$$case.log; exit 1; }; \
	  echo "$$case: $$region failed"; \
	done
	@echo "the gating check rejected each mutant with the property of its region, as it must"
