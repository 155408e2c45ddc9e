# Release 1.1: the ECO on the routed database of release 1.0, run by laypnr inside the flow

ECO_PNR_DIR := build/eco/pnr
ECO_RESULTS := $(ECO_PNR_DIR)/results
ECO_FINAL := $(ECO_PNR_DIR)/final
ECO_CONES := $(ECO_PNR_DIR)/eco_cones.tcl
ECO_HOLD_MARGIN_PS ?= 20
ECO_TAP_BUFFER ?= BUFx2_ASAP7_75t_L
ECO_ROUTE_ARGS ?=

ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) \
	SDC_FILE=$(abspath $(PNR_SDC)) \
	WORK_HOME=$(abspath $(ECO_PNR_DIR)) \
	RESULTS_DIR=$(abspath $(ECO_RESULTS)) \
	LOG_DIR=$(abspath $(ECO_PNR_DIR)/logs) \
	REPORTS_DIR=$(abspath $(ECO_PNR_DIR)/reports) \
	OBJECTS_DIR=$(abspath $(ECO_PNR_DIR)/objects) \
	DONT_USE_CELLS='$(PNR_DONT_USE)'

.PHONY: eco eco-layout eco-cones

eco: eco-layout $(ECO_FINAL)/6_final.def $(ECO_FINAL)/6_final.gds
eco-layout: $(ECO_RESULTS)/6_1_fill.odb
eco-cones: $(ECO_CONES)

# Settings of the ECO run, rewritten only when they change, so that a new setting runs the ECO again
ECO_SETTINGS := $(ECO_PNR_DIR)/settings.txt
$(ECO_SETTINGS): FORCE
	@mkdir -p $(dir $@)
	@echo "ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_TAP_BUFFER=$(ECO_TAP_BUFFER) ECO_ROUTE_ARGS=$(ECO_ROUTE_ARGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# Cones of the changed registers in the patched RTL's netlist
$(ECO_CONES): $(ECO_NETLIST) eco/eco_cones.py eco/changed_registers.txt
	mkdir -p $(ECO_PNR_DIR)
	python3 eco/eco_cones.py --netlist $(ECO_NETLIST) --lef $(PNR_LEFS) --registers eco/changed_registers.txt \
	  --out $@ > $(ECO_PNR_DIR)/eco_cones.log 2>&1 || { cat $(ECO_PNR_DIR)/eco_cones.log; rm -f $@; exit 1; }
	cat $(ECO_PNR_DIR)/eco_cones.log

# The ECO itself: new cones in, dead gates out, new cells placed and their nets routed on the routed database
# Release 1.0's final DEF is made with its database, so the DEF stands for both.
$(ECO_RESULTS)/6_1_fill.odb: $(PNR_RESULTS)/6_final.def $(ECO_CONES) $(ECO_SETTINGS) eco/eco_layout.tcl \
		eco/write_chains.tcl flow/config.mk flow/fastroute.tcl tools/pnr_eco.mk
	mkdir -p $(ECO_RESULTS) $(ECO_PNR_DIR)/logs $(ECO_PNR_DIR)/reports
	cp $(PNR_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(PNR_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	ECO_START=$(PNR_RESULTS)/6_final.odb ECO_CONES=$(abspath $(ECO_CONES)) \
	  ECO_CHAIN_TCL=$(CURDIR)/eco/write_chains.tcl ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
	  ECO_TAP_BUFFER=$(ECO_TAP_BUFFER) \
	  ECO_ROUTE_ARGS='$(ECO_ROUTE_ARGS)' \
	  $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco_layout.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null
	@grep '^eco:' $(ECO_PNR_DIR)/logs/6_0_eco.log
	@test -f $@

# Final report, netlist and GDS of the ECO's database, copied to where sign-off reads them
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	cp $(PNR_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW) do-6_final.sdc do-6_report do-gds

$(ECO_FINAL)/6_final.%: $(ECO_RESULTS)/6_final.def
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.$* $@
