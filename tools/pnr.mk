# Layout through OpenROAD-flow-scripts, run by laypnr

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
# The layout tool's own shell, for scripts that read the flow's databases
PNR_SHELL = $(LAYPNR) -no_init -no_splash

PNR_DIR := build/pnr
PNR_FLOW_DIR ?= flow
PNR_LIMITS ?= signoff/ardmore_ecs.limits.toml
# Spare cells that a flow folder adds after the clock tree
PNR_SPARE_DEPS := $(wildcard $(PNR_FLOW_DIR)/spare_cells.tcl $(PNR_FLOW_DIR)/plan_spares.py) \
	$(if $(wildcard $(PNR_FLOW_DIR)/spare_cells.tcl),spares/mix.txt)
# Hold buffer sizing that a flow folder sources after repair
PNR_HOLD_SIZE_DEPS := $(wildcard $(PNR_FLOW_DIR)/hold_sizes.tcl)
PNR_RESULTS := $(PNR_DIR)/results
PNR_FINAL := $(PNR_DIR)/final
PNR_NETLIST ?= build/synth/ardmore_ecs.v
PNR_SDC ?= constraints/ardmore_ecs_flow.sdc
PNR_THREADS ?= 6

# Scan flops stay free for sizing. Flops with Q alone have no scan twin.
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*

PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(PNR_FLOW_DIR)/config.mk \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST)) \
	SDC_FILE=$(abspath $(PNR_SDC)) \
	WORK_HOME=$(abspath $(PNR_DIR)) \
	RESULTS_DIR=$(abspath $(PNR_RESULTS)) \
	LOG_DIR=$(abspath $(PNR_DIR)/logs) \
	REPORTS_DIR=$(abspath $(PNR_DIR)/reports) \
	OBJECTS_DIR=$(abspath $(PNR_DIR)/objects) \
	DONT_USE_CELLS='$(PNR_DONT_USE)' \
	HOLD_REPAIR_ARGS=-hold_missed_only \
	POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/post_route.tcl

PNR_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PNR_LEFS := $(PNR_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PNR_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PNR_LEF_DIR)/fakeram7_256x256.lef $(PNR_LEF_DIR)/fakeram_256x64.lef

.PHONY: floorplan place cts grt route final pnr-images pnr-routed-image floorplan-check

floorplan: $(PNR_RESULTS)/2_floorplan.def
place: floorplan $(PNR_RESULTS)/3_place.def $(PNR_RESULTS)/3_place.v
cts: place $(PNR_RESULTS)/4_cts.def
grt: cts $(PNR_RESULTS)/5_1_grt.def
route: grt $(PNR_RESULTS)/5_route.def
final: route $(PNR_FINAL)/6_final.def $(PNR_FINAL)/6_final.gds

# Stages, each started from the database of the one before
$(PNR_RESULTS)/1_synth.odb: $(PNR_NETLIST) $(PNR_SDC) $(PNR_FLOW_DIR)/config.mk
	mkdir -p $(PNR_RESULTS) $(PNR_DIR)/logs
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(PNR_SDC))" > $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) do-1_synth

$(PNR_RESULTS)/2_floorplan.odb: $(PNR_RESULTS)/1_synth.odb $(PNR_FLOW_DIR)/floorplan.tcl $(PNR_FLOW_DIR)/pins.tcl \
		$(PNR_FLOW_DIR)/fastroute.tcl $(PNR_FLOW_DIR)/macro_place.tcl $(PNR_FLOW_DIR)/pdn.tcl $(PNR_FLOW_DIR)/scan_swap.tcl
	$(PNR_FLOW) do-floorplan

$(PNR_RESULTS)/3_place.odb: $(PNR_RESULTS)/2_floorplan.odb $(PNR_FLOW_DIR)/scan_stitch.tcl \
		$(PNR_FLOW_DIR)/pre_detail_place.tcl $(PNR_FLOW_DIR)/report_place.tcl
	$(PNR_FLOW) do-place

$(PNR_RESULTS)/4_cts.odb: $(PNR_RESULTS)/3_place.odb $(PNR_FLOW_DIR)/pre_cts.tcl $(PNR_FLOW_DIR)/clock_taps.tcl \
		$(PNR_FLOW_DIR)/post_cts.tcl $(PNR_FLOW_DIR)/scan_restitch.tcl $(PNR_FLOW_DIR)/report_sram_hold.tcl $(PNR_FLOW_DIR)/report_hold_buffers.tcl \
		$(PNR_SPARE_DEPS) $(PNR_HOLD_SIZE_DEPS)
	$(PNR_FLOW) do-cts

$(PNR_RESULTS)/5_1_grt.odb: $(PNR_RESULTS)/4_cts.odb $(PNR_FLOW_DIR)/fastroute.tcl $(PNR_FLOW_DIR)/post_grt.tcl $(PNR_FLOW_DIR)/report_route.tcl \
		$(PNR_FLOW_DIR)/report_hold_buffers.tcl $(PNR_HOLD_SIZE_DEPS)
	rm -f $(PNR_DIR)/reports/congestion*.rpt
	$(PNR_FLOW) do-5_1_grt

# Detailed routing starts only from a global route that the repair left
# without overflow (no GRT-9010 after its last incremental route)
$(PNR_RESULTS)/5_route.odb: $(PNR_RESULTS)/5_1_grt.odb tools/post_route.tcl
	awk '/Routing the repaired nets/ { last = 1 } last && /GRT-9010/ { print; bad = 1 } \
	  END { exit bad }' $(PNR_DIR)/logs/5_1_grt.log
	$(PNR_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final report, netlist and GDS, copied to where sign-off reads them
$(PNR_RESULTS)/6_final.def: $(PNR_RESULTS)/5_route.odb
	$(PNR_FLOW) do-finish do-gds

$(PNR_FINAL)/6_final.%: $(PNR_RESULTS)/6_final.def
	mkdir -p $(PNR_FINAL)
	cp $(PNR_RESULTS)/6_final.$* $@

# DEF and netlist of a stage
$(PNR_RESULTS)/%.def: $(PNR_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl > $(PNR_DIR)/logs/$*_def.log

$(PNR_RESULTS)/3_place.v: $(PNR_RESULTS)/3_place.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(LAYPNR) -no_init -exit $(FLOW_HOME)/scripts/write_verilog.tcl \
	  > $(PNR_DIR)/logs/3_place_verilog.log

# Pictures of the routed layout, drawn by KLayout from the final DEF
PNR_KLAYOUT ?= klayout

pnr-routed-image: $(PNR_FINAL)/6_final.def
	mkdir -p $(PNR_DIR)/images $(PNR_DIR)/logs
	LEF_FILES="$(PNR_LEFS)" DEF_FILE=$< IMAGE_FILE=$(PNR_DIR)/images/routed.png \
	  CROP_FILE=$(PNR_DIR)/images/routed_crop.png \
	  $(PNR_KLAYOUT) -zz -r scripts/routed_pictures.py \
	  > $(PNR_DIR)/logs/routed_image.log 2>&1 || { tail -20 $(PNR_DIR)/logs/routed_image.log; exit 1; }
	cat $(PNR_DIR)/logs/routed_image.log

# Pictures and congestion by region, drawn by OpenROAD from the DEF
pnr-images: $(PNR_RESULTS)/5_1_grt.def
	LEF_FILES="$(PNR_LEFS)" DEF_FILE=$< IMAGE_NAME=grt IMAGE_DIR=$(PNR_DIR)/images \
	  QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit $(PNR_FLOW_DIR)/save_images.tcl \
	  > $(PNR_DIR)/logs/images.log 2>&1 || { tail -20 $(PNR_DIR)/logs/images.log; exit 1; }
	cat $(PNR_DIR)/images/grt_congestion.rpt

# Floorplan and scan targets on the placed design, or on another layout given by FLOORPLAN_DEF
FLOORPLAN_DEF ?= $(PNR_RESULTS)/3_place.def
FLOORPLAN_CHAINS ?= $(PNR_RESULTS)/scan_chains_place.txt
floorplan-check: $(FLOORPLAN_DEF)
	CHECK_LEFS="$(PNR_LEFS)" CHECK_DEF=$< CHECK_UNCHAINED='$(FLOORPLAN_UNCHAINED)' \
	  CHECK_CHAINS=$(FLOORPLAN_CHAINS) CHECK_CONFIG=$(PNR_FLOW_DIR)/config.mk \
	  CHECK_LIMITS=$(PNR_LIMITS) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
