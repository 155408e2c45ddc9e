# Release 1.3: the metal-only patch on the routed database of release 1.2, run by laypnr inside the flow

METAL_PNR_DIR := build/metal/pnr
METAL_RESULTS := $(METAL_PNR_DIR)/results
METAL_FINAL := $(METAL_PNR_DIR)/final
METAL_ROUTE_ARGS ?=

# Release 1.2's results, named here since its make include is read after this one
METAL_START_DIR := build/spares/pnr/results

METAL_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(METAL_NETLIST)) \
	SDC_FILE=$(abspath $(PNR_SDC)) \
	WORK_HOME=$(abspath $(METAL_PNR_DIR)) \
	RESULTS_DIR=$(abspath $(METAL_RESULTS)) \
	LOG_DIR=$(abspath $(METAL_PNR_DIR)/logs) \
	REPORTS_DIR=$(abspath $(METAL_PNR_DIR)/reports) \
	OBJECTS_DIR=$(abspath $(METAL_PNR_DIR)/objects) \
	DONT_USE_CELLS='$(PNR_DONT_USE)'

.PHONY: metal metal-layout

metal: metal-layout $(METAL_FINAL)/6_final.def $(METAL_FINAL)/6_final.gds
metal-layout: $(METAL_RESULTS)/6_1_fill.odb

# Settings of the stage, rewritten only when they change, so that a new setting runs it again
METAL_SETTINGS := $(METAL_PNR_DIR)/settings.txt
$(METAL_SETTINGS): FORCE
	@mkdir -p $(dir $@)
	@echo "METAL_ROUTE_ARGS=$(METAL_ROUTE_ARGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The stage itself: spares rewired by the gate patch, the changed nets routed, nothing else touched
# Release 1.2's final DEF is made with its database, so the DEF stands for both.
$(METAL_RESULTS)/6_1_fill.odb: $(METAL_START_DIR)/6_final.def metal/patch.txt $(METAL_SETTINGS) \
		metal/metal_layout.tcl eco/write_chains.tcl flow/config.mk flow/fastroute.tcl tools/pnr_metal.mk
	mkdir -p $(METAL_RESULTS) $(METAL_PNR_DIR)/logs $(METAL_PNR_DIR)/reports
	cp $(METAL_START_DIR)/6_final.odb $(METAL_RESULTS)/metal_start.odb
	cp $(METAL_START_DIR)/6_final.sdc $(METAL_RESULTS)/metal_start.sdc
	METAL_START=$(METAL_START_DIR)/6_final.odb METAL_PATCH=$(CURDIR)/metal/patch.txt \
	  METAL_CHAIN_TCL=$(CURDIR)/eco/write_chains.tcl METAL_ROUTE_ARGS='$(METAL_ROUTE_ARGS)' \
	  $(METAL_FLOW) run RUN_SCRIPT=$(CURDIR)/metal/metal_layout.tcl RUN_LOG_NAME_STEM=6_0_metal > /dev/null
	@grep '^metal:' $(METAL_PNR_DIR)/logs/6_0_metal.log
	@test -f $@

# Final report, netlist and GDS of the stage's database, copied to where sign-off reads them
$(METAL_RESULTS)/6_final.def: $(METAL_RESULTS)/6_1_fill.odb
	cp $(METAL_START_DIR)/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	$(METAL_FLOW) do-6_final.sdc do-6_report do-gds

$(METAL_FINAL)/6_final.%: $(METAL_RESULTS)/6_final.def
	mkdir -p $(METAL_FINAL)
	cp $(METAL_RESULTS)/6_final.$* $@
