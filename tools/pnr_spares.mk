# Release 1.2: spare-cell clusters on the routed database of release 1.1, run by laypnr inside the flow

SPARES_PNR_DIR := build/spares/pnr
SPARES_RESULTS := $(SPARES_PNR_DIR)/results
SPARES_FINAL := $(SPARES_PNR_DIR)/final
SPARES_TIE_CELL ?= TIELOx1_ASAP7_75t_R
SPARES_TIE_INPUTS ?= 10
SPARES_ROUTE_ARGS ?=

SPARES_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) \
	SDC_FILE=$(abspath $(PNR_SDC)) \
	WORK_HOME=$(abspath $(SPARES_PNR_DIR)) \
	RESULTS_DIR=$(abspath $(SPARES_RESULTS)) \
	LOG_DIR=$(abspath $(SPARES_PNR_DIR)/logs) \
	REPORTS_DIR=$(abspath $(SPARES_PNR_DIR)/reports) \
	OBJECTS_DIR=$(abspath $(SPARES_PNR_DIR)/objects) \
	DONT_USE_CELLS='$(PNR_DONT_USE)'

.PHONY: spares spares-layout

spares: spares-layout $(SPARES_FINAL)/6_final.def $(SPARES_FINAL)/6_final.gds
spares-layout: $(SPARES_RESULTS)/6_1_fill.odb

# Settings of the stage, rewritten only when they change, so that a new setting runs it again
SPARES_SETTINGS := $(SPARES_PNR_DIR)/settings.txt
$(SPARES_SETTINGS): FORCE
	@mkdir -p $(dir $@)
	@echo "SPARES_TIE_CELL=$(SPARES_TIE_CELL) SPARES_TIE_INPUTS=$(SPARES_TIE_INPUTS) SPARES_ROUTE_ARGS=$(SPARES_ROUTE_ARGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The stage itself: clusters placed in free sites, inputs tied, tie nets routed, fill replaced
# Release 1.1's final DEF is made with its database, so the DEF stands for both.
$(SPARES_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.def spares/mix.txt spares/clusters.txt $(SPARES_SETTINGS) \
		spares/spares_layout.tcl eco/write_chains.tcl flow/config.mk flow/fastroute.tcl tools/pnr_spares.mk
	mkdir -p $(SPARES_RESULTS) $(SPARES_PNR_DIR)/logs $(SPARES_PNR_DIR)/reports
	cp $(ECO_RESULTS)/6_final.odb $(SPARES_RESULTS)/spares_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(SPARES_RESULTS)/spares_start.sdc
	SPARES_START=$(ECO_RESULTS)/6_final.odb SPARES_MIX=$(CURDIR)/spares/mix.txt \
	  SPARES_CLUSTERS=$(CURDIR)/spares/clusters.txt SPARES_TIE_CELL=$(SPARES_TIE_CELL) \
	  SPARES_TIE_INPUTS=$(SPARES_TIE_INPUTS) SPARES_CHAIN_TCL=$(CURDIR)/eco/write_chains.tcl \
	  SPARES_ROUTE_ARGS='$(SPARES_ROUTE_ARGS)' \
	  $(SPARES_FLOW) run RUN_SCRIPT=$(CURDIR)/spares/spares_layout.tcl RUN_LOG_NAME_STEM=6_0_spares > /dev/null
	@grep '^spares:' $(SPARES_PNR_DIR)/logs/6_0_spares.log
	@test -f $@

# Final report, netlist and GDS of the stage's database, copied to where sign-off reads them
$(SPARES_RESULTS)/6_final.def: $(SPARES_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/5_route.sdc $(SPARES_RESULTS)/5_route.sdc
	$(SPARES_FLOW) do-6_final.sdc do-6_report do-gds

$(SPARES_FINAL)/6_final.%: $(SPARES_RESULTS)/6_final.def
	mkdir -p $(SPARES_FINAL)
	cp $(SPARES_RESULTS)/6_final.$* $@
