# Bench runs in Poppy

SHELL := /bin/bash

POPPY ?= poppy
POPPY_THREADS ?= 3
SIM_DIR := build/tb/poppy
# The runs of the Verilator bench (tb/bench.mk), so that a bench that adds a run gets it in both simulators
SIM_RUNS ?= $(BENCH_RUNS)
SIM_N2_RUNS ?= $(BENCH_N2_RUNS)
SIM_SEEDS ?= 1 2 3
SIM_PERIOD_NS ?= 1
SIM_SOURCES = $(sort $(wildcard rtl/*.sv)) tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv \
	tb/models/ICGx1_ASAP7_75t_L.sv
# ECS_PROBES adds the bench's probes into the block, which sign-off leaves out
POPPY_FLAGS := -I tb --timescale 1ns/1ps --threads $(POPPY_THREADS) -D ECS_PROBES

.PHONY: sim sim-n2 sim-reset-random sim-reset-x

$(SIM_DIR)/%.f: tb/%.sv $(SIM_SOURCES)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_SOURCES) $< > $@

# Run a top once per entry: $(1) top, $(2) run names, $(3) log prefix, $(4) options for each run.
# Poppy exits 1 on $$error or a failed assertion; the bench's own verdict is its last line.
define sim_runs
	@failed=0; \
	for run in $(2); do \
	  log=$(SIM_DIR)/$(3)$$run.log; \
	  $(POPPY) sim -f $(SIM_DIR)/$(1).f --top $(1) $(POPPY_FLAGS) $(4) +test=$$run \
	    +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^$$' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed=1; \
	  fi; \
	  printf 'sim: %-16s %s\n' $$run $$result; \
	  if [ $$result = FAIL ]; then grep -m 5 -i 'BENCH FAIL\|error' $$log | sed 's/^/    /'; fi; \
	done; \
	exit $$failed
endef

sim: $(SIM_DIR)/ardmore_ecs_tb.f
	$(call sim_runs,ardmore_ecs_tb,$(SIM_RUNS),,)

sim-n2: $(SIM_DIR)/ardmore_ecs_n2_tb.f
	$(call sim_runs,ardmore_ecs_n2_tb,$(SIM_N2_RUNS),n2_,)

# The reset run with the design started from random two-state values, one seed a run
sim-reset-random: $(SIM_DIR)/ardmore_ecs_tb.f
	@failed=0; \
	for seed in $(SIM_SEEDS); do \
	  log=$(SIM_DIR)/resets_random_$$seed.log; \
	  $(POPPY) sim -f $(SIM_DIR)/ardmore_ecs_tb.f --top ardmore_ecs_tb $(POPPY_FLAGS) --seed $$seed \
	    --two-state=random:$$seed --two-state-module ardmore_ecs +test=resets +seed=$$seed \
	    +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^$$' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed=1; \
	  fi; \
	  printf 'sim: resets from a random start, seed %-4s %s\n' $$seed $$result; \
	  if [ $$result = FAIL ]; then grep -m 5 -i 'BENCH FAIL\|error' $$log | sed 's/^/    /'; fi; \
	done; \
	exit $$failed

# The same runs from X: poppy starts every register and memory word unknown unless told otherwise, and the bench
# checks that no control output is unknown once reset has acted
SIM_X_RUNS ?= resets
sim-reset-x: $(SIM_DIR)/ardmore_ecs_tb.f
	@failed=0; \
	for seed in $(SIM_SEEDS); do \
	  for run in $(SIM_X_RUNS); do \
	    log=$(SIM_DIR)/$${run}_x_$$seed.log; \
	    start=$$(date +%s); \
	    $(POPPY) sim -f $(SIM_DIR)/ardmore_ecs_tb.f --top ardmore_ecs_tb $(POPPY_FLAGS) --seed $$seed +test=$$run \
	      +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    last=$$(grep -v '^$$' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	      result=pass; \
	    else \
	      result=FAIL; failed=1; \
	    fi; \
	    printf 'sim: %s from X, seed %-4s %s, %s s\n' $$run $$seed $$result $$(( $$(date +%s) - start )); \
	    if [ $$result = FAIL ]; then grep -m 5 -i 'BENCH FAIL\|error' $$log | sed 's/^/    /'; fi; \
	  done; \
	done; \
	exit $$failed
