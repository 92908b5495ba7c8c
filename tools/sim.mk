# Simulator command lines for the checks in tests/; included by tests/tests.mk

SIM_EXE     ?= poppy
SIM_THREADS ?= 4

# $(call run_sim,FILE_LIST,TOP,LOG): one four-state run from X, which exits 1 on $error
run_sim = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(3) 2>&1

# $(call run_sim_plusargs,FILE_LIST,TOP,LOG,PLUSARGS): the same run with plusargs for the testbench
run_sim_plusargs = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  $(4) > $(3) 2>&1
