# Scan shift and reset checks in Poppy

SHELL := /bin/bash

FLOW_HOME ?= /opt/orfs/flow
POPPY ?= poppy
CHECK_DIR := build/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT_S ?= 600
CHECK_MODELS ?= tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(CHECK_DIR)/cells.v

.PHONY: scan-shift scan-shift-bad reset-x reset-x-rtl reset-x-netlist reset-x-placed reset-x-bad

# Cell models in every Vt, with the project's own clock gate
$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(CHECK_DIR)
	python3 scripts/cell_models.py --out $@ --skip ICGx1_ASAP7_75t_L \
	  $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v

# Scan shift through every chain of the placed netlist
SCAN_NETLIST ?= build/pnr/results/3_place.v
SCAN_CHAINS ?= build/pnr/results/scan_chains_place.txt
SCAN_UNCHAINED ?=
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_SIMULATOR := $(POPPY) sim --top scan_shift_tb -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS)

# Run the scan shift check: $(1) netlist, $(2) chain file, $(3) work folder
scan_shift = python3 scripts/scan_shift.py --netlist $(1) --chains $(2) --work $(3) \
	--bench tests/scan_shift/scan_shift_tb.sv --models $(CELL_MODELS) $(CHECK_MODELS) \
	--simulator "$(SCAN_SIMULATOR)" --timeout $(CHECK_TIMEOUT_S) $(foreach pattern,$(SCAN_UNCHAINED),--unchained '$(pattern)')

scan-shift: $(SCAN_NETLIST) $(CELL_MODELS)
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_DIR)/placed)

# Show that a cut chain and a swapped pair of flops both fail
scan-shift-bad: $(SCAN_NETLIST) $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)/cut $(SCAN_DIR)/swap
	python3 scripts/scan_break.py --cut 5 --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --out-netlist $(SCAN_DIR)/cut/bad_netlist.v --out-chains $(SCAN_DIR)/cut/bad_chains.txt
	python3 scripts/scan_break.py --swap 3:9 --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --out-netlist $(SCAN_DIR)/swap/bad_netlist.v --out-chains $(SCAN_DIR)/swap/bad_chains.txt
	@failed=0; \
	for fault in cut swap; do \
	  echo "scan-shift-bad: $$fault"; \
	  $(call scan_shift,$(SCAN_DIR)/$$fault/bad_netlist.v,$(SCAN_DIR)/$$fault/bad_chains.txt,$(SCAN_DIR)/$$fault/run) \
	    | tee $(SCAN_DIR)/$$fault/check.log; \
	  if [ $${PIPESTATUS[0]} -eq 0 ]; then \
	    echo "scan-shift-bad: $$fault passed, but should have failed"; failed=1; \
	  elif ! grep -q 'testbench verdict FAIL' $(SCAN_DIR)/$$fault/check.log; then \
	    echo "scan-shift-bad: $$fault failed without a verdict of the testbench"; failed=1; \
	  else \
	    echo "scan-shift-bad: $$fault failed as it should"; \
	  fi; \
	done; \
	exit $$failed

# Reset from an unknown state, on the RTL and on the netlists
RESET_DIR := $(CHECK_DIR)/reset
RESET_RTL ?= $(sort $(wildcard rtl/*.sv))
RESET_SYNTH_NETLIST ?= build/synth/ardmore_ecs.v
RESET_PLACED_NETLIST ?= build/pnr/results/3_place.v
RESET_BENCH := tests/reset_x/ardmore_ecs_reset_tb.sv
RESET_SIMULATOR := $(POPPY) sim --top ardmore_ecs_reset_tb --timescale 1ns/1ps --threads $(CHECK_THREADS)

# Run the reset bench: $(1) run name, $(2) design files, $(3) extra options.
# A run passes on exit 0 with RESET X PASS as the bench's last line.
define reset_x
	@mkdir -p $(RESET_DIR)/$(1)
	@echo "reset-x: $(1), log in $(RESET_DIR)/$(1)/simulation.log"
	@start=$$SECONDS; \
	timeout $(CHECK_TIMEOUT_S) $(RESET_SIMULATOR) $(3) $(2) $(CHECK_MODELS) $(RESET_BENCH) \
	  > $(RESET_DIR)/$(1)/simulation.log 2>&1; \
	status=$$?; \
	grep '^reset_x:\|ERROR' $(RESET_DIR)/$(1)/simulation.log | head -30; \
	last=$$(grep -v '^$$' $(RESET_DIR)/$(1)/simulation.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$last" = "RESET X PASS" ]; then \
	  echo "RESET X PASS ($(1), $$((SECONDS - start)) s)"; \
	else \
	  echo "RESET X FAIL ($(1), exit $$status, $$((SECONDS - start)) s)"; exit 1; \
	fi
endef

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	$(call reset_x,rtl,$(RESET_RTL),)

reset-x-netlist: $(RESET_SYNTH_NETLIST) $(CELL_MODELS)
	@mkdir -p $(RESET_DIR)/netlist
	cp $(RESET_SYNTH_NETLIST) $(RESET_DIR)/netlist/netlist.v
	$(call reset_x,netlist,$(CELL_MODELS) $(RESET_DIR)/netlist/netlist.v,-nospecify)

reset-x-placed: $(RESET_PLACED_NETLIST) $(CELL_MODELS)
	@mkdir -p $(RESET_DIR)/placed
	cp $(RESET_PLACED_NETLIST) $(RESET_DIR)/placed/netlist.v
	$(call reset_x,placed,$(CELL_MODELS) $(RESET_DIR)/placed/netlist.v,-nospecify)

# Show that the check fails on a copy of the RTL with the reset of the ingest's slot 0 valid taken out
reset-x-bad:
	rm -rf $(RESET_DIR)/bad_rtl
	mkdir -p $(RESET_DIR)/bad_rtl
	cp $(RESET_RTL) $(RESET_DIR)/bad_rtl/
	sed -i "/^ *slot0_valid <= 1'b0;$$/d" $(RESET_DIR)/bad_rtl/ecs_ingest.sv
	@if diff -q rtl/ecs_ingest.sv $(RESET_DIR)/bad_rtl/ecs_ingest.sv > /dev/null; then \
	  echo "reset-x-bad: the reset line was not found"; exit 1; \
	fi
	@if $(MAKE) --no-print-directory reset-x-rtl RESET_RTL="$(addprefix $(RESET_DIR)/bad_rtl/,$(notdir $(RESET_RTL)))" \
	    RESET_DIR=$(RESET_DIR)/bad; then \
	  echo "reset-x-bad: the copy passed, but should have failed"; exit 1; \
	elif ! grep -q '^RESET X FAIL$$' $(RESET_DIR)/bad/rtl/simulation.log; then \
	  echo "reset-x-bad: the copy failed without a verdict of the testbench"; exit 1; \
	else \
	  echo "reset-x-bad: the copy failed as it should"; \
	fi
