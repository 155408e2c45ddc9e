# Hand-off views written by laypnr from the routed database

SHELL := /bin/bash

FLOW_HOME ?= /opt/orfs/flow
VIEWS_LAYPNR ?= laypnr
VIEWS_OPENROAD ?= openroad
VIEWS_STA ?= sta
VIEWS_KLAYOUT ?= klayout
VIEWS_THREADS ?= 4

# Routed database and the files the flow wrote beside it
VIEWS_ODB ?= build/pnr/results/6_final.odb
VIEWS_DEF ?= $(VIEWS_ODB:.odb=.def)
VIEWS_CHAINS ?= build/pnr/results/scan_chains.txt
VIEWS_ESTIMATE ?= 0
VIEWS_DIR ?= build/views
VIEWS_VT ?= LVT RVT

# Kit files
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_LIB_DIR := $(VIEWS_PLATFORM)/lib/NLDM
VIEWS_RAMS := fakeram7_256x256 fakeram_256x64
views_vt_tag = $(patsubst %VT,%,$(1))

# Cell libraries of one corner, SS or FF, with the macros' views last
# The dates are named, because SIMPLE_RVT_FF 211120 is a link to 250407, and a pattern would read it twice.
views_libs = $(foreach vt,$(VIEWS_VT),$(addprefix $(VIEWS_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib)) $(foreach ram,$(VIEWS_RAMS),$(VIEWS_LIB_DIR)/$(ram).lib)
views_corner_ss := SS
views_corner_ff := FF

VIEWS_TECH_LEF := $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_CELL_LEFS := $(VIEWS_TECH_LEF) \
	$(foreach vt,$(VIEWS_VT),$(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_$(call views_vt_tag,$(vt))_1x_220121a.lef) \
	$(foreach ram,$(VIEWS_RAMS),$(VIEWS_PLATFORM)/lef/$(ram).lef)
VIEWS_CELL_GDS := $(foreach vt,$(VIEWS_VT),$(VIEWS_PLATFORM)/gds/asap7sc7p5t_28_$(call views_vt_tag,$(vt))_220121a.gds)

# Views
VIEWS_GDS := $(VIEWS_DIR)/$(TOP).gds
VIEWS_LEF := $(VIEWS_DIR)/$(TOP).lef
VIEWS_LIBERTY := $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP)_ff.lib
VIEWS_NETLIST := $(VIEWS_DIR)/$(TOP).v
VIEWS_SCAN_CHAINS := $(VIEWS_DIR)/$(TOP)_scan_chains.txt
VIEWS_SPEF := $(VIEWS_DIR)/$(TOP).spef
VIEWS_SDC := $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc
VIEWS_ALL := $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_NETLIST) $(VIEWS_SCAN_CHAINS) $(VIEWS_SPEF) $(VIEWS_SDC)

VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_WORK := $(VIEWS_DIR)/work

.PHONY: views views-gds views-lef views-lib views-netlist views-spef views-sdc views-check views-check-bad
# Each session takes VIEWS_THREADS, so the views are written one at a time.
.NOTPARALLEL: views views-lib views-sdc

views: $(VIEWS_ALL)
	@$(MAKE) --no-print-directory views-check
	@ls -l $(VIEWS_ALL)

views-gds: $(VIEWS_GDS)
views-lef: $(VIEWS_LEF)
views-lib: $(VIEWS_LIBERTY)
views-netlist: $(VIEWS_NETLIST) $(VIEWS_SCAN_CHAINS)
views-spef: $(VIEWS_SPEF)
views-sdc: $(VIEWS_SDC)

$(VIEWS_LOGS) $(VIEWS_WORK):
	mkdir -p $@

# Run a script of scripts/views in one session: $(1) script, $(2) log name
views_session = $(VIEWS_LAYPNR) -no_init -threads $(VIEWS_THREADS) -exit scripts/views/$(1) \
	> $(VIEWS_LOGS)/$(2).log 2>&1; status=$$?; \
	grep -E '^views:|ERROR|^Error' $(VIEWS_LOGS)/$(2).log; \
	[ $$status -eq 0 ] || { echo "views: $(1) failed, log in $(VIEWS_LOGS)/$(2).log"; exit 1; }

# GDS, streamed from the DEF with the cells' layouts
# The technology file names its LEFs relative to the DEF, so a run-time copy names them by absolute path, or
# the GDS loses its vias with only a warning. The SRAM macros have no layout in the kit and stay empty cells.
$(VIEWS_GDS): $(VIEWS_DEF) | $(VIEWS_LOGS) $(VIEWS_WORK)
	@sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(VIEWS_CELL_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $(VIEWS_PLATFORM)/KLayout/asap7.lyt > $(VIEWS_WORK)/gds.lyt
	@GDS_ALLOW_EMPTY='$(subst $() ,|,$(VIEWS_RAMS))' $(VIEWS_KLAYOUT) -zz -rd design_name=$(TOP) \
	  -rd in_def=$(abspath $(VIEWS_DEF)) -rd in_files="$(VIEWS_CELL_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(abspath $(VIEWS_WORK)/gds.lyt) -rd out_file=$(abspath $(VIEWS_WORK)/$(TOP).gds) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(VIEWS_LOGS)/gds.log 2>&1; status=$$?; \
	grep -E '^\[(WARNING|ERROR)\]|^ERROR' $(VIEWS_LOGS)/gds.log | head -20; \
	[ $$status -eq 0 ] || { echo "views: GDS merge failed, log in $(VIEWS_LOGS)/gds.log"; exit 1; }
	@mv $(VIEWS_WORK)/$(TOP).gds $@
	@echo "views: wrote $@ from $(VIEWS_DEF)"

# Abstract
$(VIEWS_LEF): $(VIEWS_ODB) scripts/views/write_abstract.tcl | $(VIEWS_LOGS)
	@VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@ $(call views_session,write_abstract.tcl,lef)

# Netlist without physical cells, and the scan chains that belong to it
$(VIEWS_NETLIST): $(VIEWS_ODB) scripts/views/write_netlist.tcl | $(VIEWS_LOGS)
	@VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST=$@ $(call views_session,write_netlist.tcl,netlist)

$(VIEWS_SCAN_CHAINS): $(VIEWS_CHAINS) $(VIEWS_ODB)
	@cp $(VIEWS_CHAINS) $@

# Parasitics
$(VIEWS_SPEF): $(VIEWS_ODB) scripts/views/write_spef.tcl | $(VIEWS_LOGS)
	@VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$@ VIEWS_LIBS="$(call views_libs,SS)" VIEWS_ESTIMATE=$(VIEWS_ESTIMATE) \
	  VIEWS_RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules VIEWS_SET_RC=$(VIEWS_PLATFORM)/setRC.tcl \
	  $(call views_session,write_spef.tcl,spef)

# Timing model of each corner, in a session of its own
# With both corners loaded, the fast model takes the slow clock-to-output delays. The parent adds its own driver
# to every input, so the constraints are read without theirs.
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_ODB) $(VIEWS_SPEF) constraints/$(TOP)_func.sdc scripts/views/write_liberty.tcl \
		| $(VIEWS_LOGS)
	@VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_LIBS="$(call views_libs,$(views_corner_$*))" \
	  VIEWS_SDC=constraints/$(TOP)_func.sdc VIEWS_CORNER=$* VIEWS_LIB=$@ SDC_NO_DRIVING_CELL=1 \
	  $(call views_session,write_liberty.tcl,lib_$*)

# Constraints of each mode, with both corners loaded
$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/$(TOP)_%.sdc $(VIEWS_ODB) $(VIEWS_SPEF) scripts/views/write_sdc.tcl \
		| $(VIEWS_LOGS)
	@VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SLOW_LIBS="$(call views_libs,SS)" \
	  VIEWS_FAST_LIBS="$(call views_libs,FF)" VIEWS_SDC=$< VIEWS_SDC_OUT=$@ \
	  $(call views_session,write_sdc.tcl,sdc_$*)

# Checks of the written views
# Each check reads the views as the chip team will: the GDS in KLayout, the abstract and both models in OpenROAD,
# the models as two corners of one OpenSTA session, and the netlist with its parasitics, constraints and chains
# in OpenSTA.
VIEWS_CHECK_LEF ?= $(VIEWS_LEF)
VIEWS_CHECK_LIB_SS ?= $(VIEWS_DIR)/$(TOP)_ss.lib
VIEWS_CHECK_LIB_FF ?= $(VIEWS_DIR)/$(TOP)_ff.lib
VIEWS_CHECK_CHAINS ?= $(VIEWS_SCAN_CHAINS)
VIEWS_FLOW_GDS := $(VIEWS_DEF:.def=.gds)

.PHONY: views-check-gds views-check-lef views-check-lib views-check-netlist

views-check: views-check-gds views-check-lef views-check-lib views-check-netlist
	@echo "views: every check passed"

# Run a check and show its verdicts: $(1) log name, then the command
views_check = > $(VIEWS_LOGS)/$(1).log 2>&1; status=$$?; grep -E '^(pass|FAIL|views):' $(VIEWS_LOGS)/$(1).log; \
	[ $$status -eq 0 ] || { echo "views: check $(1) failed, log in $(VIEWS_LOGS)/$(1).log"; exit 1; }

# The GDS of the flow, where it lies beside the DEF, must match the one written here.
views-check-gds: | $(VIEWS_LOGS)
	@python3 scripts/views/check_gds.py --gds $(VIEWS_GDS) --def $(VIEWS_DEF) --top $(TOP) --empty $(VIEWS_RAMS) \
	  $(call views_check,check_gds)
	@if [ -f $(VIEWS_FLOW_GDS) ]; then \
	  if strmcmp $(VIEWS_GDS) $(VIEWS_FLOW_GDS) > $(VIEWS_LOGS)/check_gds_flow.log 2>&1; then \
	    echo "pass: the GDS equals $(VIEWS_FLOW_GDS)"; \
	  else \
	    echo "FAIL: the GDS differs from $(VIEWS_FLOW_GDS), log in $(VIEWS_LOGS)/check_gds_flow.log"; exit 1; \
	  fi; \
	else \
	  echo "views: $(VIEWS_FLOW_GDS) does not exist, so the GDS is not compared with the flow's"; \
	fi

views-check-lef: | $(VIEWS_LOGS) $(VIEWS_WORK)
	@VIEWS_TOP=$(TOP) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_CHECK_LEF) VIEWS_DEF=$(VIEWS_DEF) \
	  VIEWS_LIBERTY="$(VIEWS_CHECK_LIB_SS) $(VIEWS_CHECK_LIB_FF)" VIEWS_WORK=$(VIEWS_WORK) \
	  $(VIEWS_OPENROAD) -no_init -no_splash -exit scripts/views/check_abstract.tcl $(call views_check,check_lef)

# Any warning while the models are read, such as an arc that one corner lacks, fails the check.
views-check-lib: | $(VIEWS_LOGS) $(VIEWS_WORK)
	@VIEWS_TOP=$(TOP) VIEWS_LIB_SS=$(VIEWS_CHECK_LIB_SS) VIEWS_LIB_FF=$(VIEWS_CHECK_LIB_FF) VIEWS_WORK=$(VIEWS_WORK) \
	  $(VIEWS_STA) -no_init -exit scripts/views/check_models.tcl $(call views_check,check_lib)
	@! grep -E '^Warning' $(VIEWS_LOGS)/check_lib.log || { echo "FAIL: warnings while the models were read"; exit 1; }

views-check-netlist: | $(VIEWS_LOGS)
	@for mode in func shift; do \
	  VIEWS_TOP=$(TOP) VIEWS_SLOW_LIBS="$(call views_libs,SS)" VIEWS_FAST_LIBS="$(call views_libs,FF)" \
	    VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_$$mode.sdc \
	    VIEWS_SCAN_CHAINS=$(VIEWS_CHECK_CHAINS) VIEWS_RAMS="$(VIEWS_RAMS)" \
	    $(VIEWS_STA) -no_init -exit scripts/views/check_netlist.tcl $(call views_check,check_netlist_$$mode); \
	done

# Show that the checks fail on a fast model with the slow delays, on an abstract whose ground pin moved to M6,
# and on a chain file with one flop renamed
VIEWS_BAD := $(VIEWS_DIR)/bad

views-check-bad: | $(VIEWS_LOGS)
	@mkdir -p $(VIEWS_BAD)
	sed 's/^library ($(TOP)_ss)/library ($(TOP)_ff)/' $(VIEWS_DIR)/$(TOP)_ss.lib > $(VIEWS_BAD)/$(TOP)_ff.lib
	awk '/PIN VSS/ { ground = 1 } ground && /LAYER M7/ { sub("M7", "M6"); ground = 0 } { print }' \
	  $(VIEWS_LEF) > $(VIEWS_BAD)/$(TOP).lef
	awk '/^  / && !done { sub(/\$$_DFF_P_$$/, "_renamed"); done = 1 } { print }' \
	  $(VIEWS_SCAN_CHAINS) > $(VIEWS_BAD)/$(TOP)_scan_chains.txt
	@failed=0; \
	for case in lib:VIEWS_CHECK_LIB_FF=$(VIEWS_BAD)/$(TOP)_ff.lib lef:VIEWS_CHECK_LEF=$(VIEWS_BAD)/$(TOP).lef \
	    netlist:VIEWS_CHECK_CHAINS=$(VIEWS_BAD)/$(TOP)_scan_chains.txt; do \
	  check=$${case%%:*}; \
	  echo "views-check-bad: $$check with $${case#*=}"; \
	  if $(MAKE) --no-print-directory views-check-$$check $${case#*:} VIEWS_LOGS=$(VIEWS_BAD) \
	      > $(VIEWS_BAD)/$$check.out 2>&1; then \
	    echo "views-check-bad: $$check passed, but should have failed"; failed=1; \
	  elif grep '^FAIL' $(VIEWS_BAD)/$$check.out; then \
	    echo "views-check-bad: $$check failed as it should"; \
	  else \
	    echo "views-check-bad: $$check failed without a verdict of the check"; failed=1; \
	  fi; \
	done; \
	exit $$failed
