# Synthesis with gatesyn and equivalence checks with eqcheck

FLOW_HOME ?= /opt/orfs/flow
SYNTH_DIR ?= build/synth
EQ_DIR ?= build/eq
SYNTH_VT ?= LVT RVT
SYNTH_THREADS ?= 4
SYNTH_SDC ?= constraints/ardmore_ecs_func.sdc
SDC_CHECK_FILES ?= constraints/ardmore_ecs_func.sdc constraints/ardmore_ecs_shift.sdc constraints/ardmore_ecs_flow.sdc
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
PLACED_NETLIST ?= build/pnr/results/3_place.v
EQ_VT ?= LVT RVT SLVT
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 3600

# Slow-corner libraries, cells first and macros last
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_libs = $(foreach vt,$(1),$(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
	$(ASAP7_LIB_DIR)/fakeram7_256x256.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib
liberty_list = $(subst ' ','$(comma) ',$(strip $(foreach lib,$(1),'$(lib)')))
comma := ,

.PHONY: synth equiv-synth equiv-placed sdc-check

# Synthesize
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(TOP), log in $(SYNTH_DIR)/synth.log"
	rm -rf $(SYNTH_DIR)/stages
	TOP=$(TOP) NUM_ENGINES=$(NUM_ENGINES) FLOW_HOME=$(FLOW_HOME) SYNTH_DIR=$(SYNTH_DIR) \
	  SYNTH_VT="$(SYNTH_VT)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=$(SYNTH_SDC) SYNTH_RTL="$(RTL_FILES)" \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# Check both modes' constraints and the flow's on the netlist
sdc-check: $(SYNTH_NETLIST)
	@for sdc in $(SDC_CHECK_FILES); do \
	  NETLIST=$(SYNTH_NETLIST) TOP=$(TOP) VT="$(SYNTH_VT)" SDC=$(CURDIR)/$$sdc FLOW_HOME=$(FLOW_HOME) \
	    sta -no_init -exit constraints/check_constraints.tcl > $(SYNTH_DIR)/$$(basename $$sdc .sdc)_check.log 2>&1; \
	  status=$$?; grep -E "^check_constraints|^Warning|^Error" $(SYNTH_DIR)/$$(basename $$sdc .sdc)_check.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# Prove the synthesized netlist equal to the RTL
# eqcheck refuses paths through symbolic links, so it runs in the real folder with its inputs one level below.
equiv-synth: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)/synth
	mkdir -p $(EQ_DIR)/synth/in
	gatesyn ref --top $(TOP) -G NUM_ENGINES=$(NUM_ENGINES) $(addprefix --lib ,$(call asap7_libs,$(SYNTH_VT))) \
	  --findings $(EQ_DIR)/synth/in/ref.findings -o $(EQ_DIR)/synth/in/ref.v $(RTL_FILES) > $(EQ_DIR)/synth/ref.log 2>&1
	cp $(SYNTH_NETLIST) $(EQ_DIR)/synth/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/synth/in/st
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	  -e "s|@LIBERTY@|$(call liberty_list,$(call asap7_libs,$(SYNTH_VT)))|" tools/eqcheck/synth.yaml > $(EQ_DIR)/synth/job.yaml
	@echo "equiv-synth: $(SYNTH_NETLIST) against the RTL"
	cd $$(realpath $(EQ_DIR)/synth) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -E "Verdict|error" eqcheck.out; echo "equiv-synth: exit $$status"; exit $$status

# Prove the placed netlist equal to the RTL, in function with scan_en at 0
# Scan outputs are compared by neither design, and cells without function are taken off the copy.
equiv-placed: $(PLACED_NETLIST) | $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)/placed
	mkdir -p $(EQ_DIR)/placed/in
	gatesyn ref --top $(TOP) -G NUM_ENGINES=$(NUM_ENGINES) $(addprefix --lib ,$(call asap7_libs,$(EQ_VT))) \
	  --remove-port scan_out --findings $(EQ_DIR)/placed/in/ref.findings -o $(EQ_DIR)/placed/in/ref.v \
	  $(RTL_FILES) > $(EQ_DIR)/placed/ref.log 2>&1
	python3 tools/eqcheck/strip_netlist.py $(PLACED_NETLIST) $(EQ_DIR)/placed/in/net.v --remove-port scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/placed/in/st
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	  -e "s|@LIBERTY@|$(call liberty_list,$(call asap7_libs,$(EQ_VT)))|" tools/eqcheck/placed.yaml > $(EQ_DIR)/placed/job.yaml
	@echo "equiv-placed: $(PLACED_NETLIST) against the RTL"
	cd $$(realpath $(EQ_DIR)/placed) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -E "Verdict|error" eqcheck.out; echo "equiv-placed: exit $$status"; exit $$status
