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
# Constraints of the release: constraints/ardmore_ecs, or constraints/ardmore_ecs_1g2 for the 1.2 GHz grade
VIEWS_CONSTRAINTS ?= constraints/$(TOP)
VIEWS_UNCHAINED ?=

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

# Parasitics, extracted by OpenROAD from the DEF as sign-off extracts them
# laypnr's own extraction of the same layout held 6% more capacitance than sign-off's, up to 64% more or less on
# one net, and took every via as 0 ohm (runs/views-1.rst), so the view and the models follow sign-off's.
$(VIEWS_SPEF): $(VIEWS_DEF) scripts/views/write_spef.tcl | $(VIEWS_LOGS)
	@VIEWS_LEFS="$(VIEWS_CELL_LEFS)" VIEWS_DEF=$(VIEWS_DEF) VIEWS_SPEF=$@ VIEWS_LIBS="$(call views_libs,SS)" \
	  VIEWS_ESTIMATE=$(VIEWS_ESTIMATE) VIEWS_RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules \
	  VIEWS_SET_RC=$(VIEWS_PLATFORM)/setRC.tcl $(VIEWS_OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) \
	  -exit scripts/views/write_spef.tcl > $(VIEWS_LOGS)/spef.log 2>&1; status=$$?; \
	grep -E '^views:|ERROR|^Error' $(VIEWS_LOGS)/spef.log; \
	[ $$status -eq 0 ] || { echo "views: write_spef.tcl failed, log in $(VIEWS_LOGS)/spef.log"; exit 1; }

# Timing model of each corner, in a session of its own
# With both corners loaded, the fast model takes the slow clock-to-output delays. The parent adds its own driver
# to every input, so the constraints are read without theirs.
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_CONSTRAINTS)_func.sdc scripts/views/write_liberty.tcl \
		| $(VIEWS_LOGS)
	@VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_LIBS="$(call views_libs,$(views_corner_$*))" \
	  VIEWS_SDC=$(VIEWS_CONSTRAINTS)_func.sdc VIEWS_CORNER=$* VIEWS_LIB=$@ SDC_NO_DRIVING_CELL=1 \
	  $(call views_session,write_liberty.tcl,lib_$*)

# Constraints of each mode, with both corners loaded
$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEWS_CONSTRAINTS)_%.sdc $(VIEWS_ODB) $(VIEWS_SPEF) scripts/views/write_sdc.tcl \
		| $(VIEWS_LOGS)
	@VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SLOW_LIBS="$(call views_libs,SS)" \
	  VIEWS_FAST_LIBS="$(call views_libs,FF)" VIEWS_SDC=$< VIEWS_SDC_OUT=$@ \
	  $(call views_session,write_sdc.tcl,sdc_$*)

# Checks of the written views
# Each check reads the views as the chip team will: the GDS in KLayout, the abstract and both models in OpenROAD,
# the models as two corners of one OpenSTA session, and the netlist with its parasitics, constraints and chains
# in OpenSTA. The others hold each view against what it was written from: the abstract against the GDS and the
# DEF, each model against flat timing of the netlist, the netlist against the RTL and the DEF, the chain file
# against the netlist and a shift in the simulator, and the SPEF against the netlist.
VIEWS_CHECK_LEF ?= $(VIEWS_LEF)
VIEWS_CHECK_LIB_SS ?= $(VIEWS_DIR)/$(TOP)_ss.lib
VIEWS_CHECK_LIB_FF ?= $(VIEWS_DIR)/$(TOP)_ff.lib
VIEWS_CHECK_CHAINS ?= $(VIEWS_SCAN_CHAINS)
VIEWS_CHECK_NETLIST ?= $(VIEWS_NETLIST)
VIEWS_CHECK_SPEF ?= $(VIEWS_SPEF)
VIEWS_FLOW_GDS := $(VIEWS_DEF:.def=.gds)
VIEWS_MACRO_LEFS := $(filter-out $(VIEWS_TECH_LEF),$(VIEWS_CELL_LEFS))

# Parasitics of the flat timing at each corner
# The kit's extraction rules hold one corner, so an extraction for each corner equals the SPEF view.
VIEWS_FLAT_SPEF_SS ?= $(VIEWS_SPEF)
VIEWS_FLAT_SPEF_FF ?= $(VIEWS_SPEF)

# Largest optimism of a model's arc against flat timing, in ps
# Interpolation in the models' tables gives up to 0.3 ps, and sign-off left 8.8 ps of hold slack.
VIEWS_MODEL_LIMIT ?= 2

.PHONY: views-check-gds views-check-lef views-check-lib views-check-netlist views-check-layout views-flat \
	views-check-models views-check-connectivity views-check-equiv views-check-chains views-check-shift \
	views-check-spef
.NOTPARALLEL: views-check

views-check: views-check-gds views-check-lef views-check-layout views-check-lib views-flat views-check-models \
		views-check-netlist views-check-connectivity views-check-equiv views-check-chains views-check-shift \
		views-check-spef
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

# Outline, pins, supply straps and obstructions of the abstract against the GDS and the DEF
views-check-layout: | $(VIEWS_LOGS)
	@python3 scripts/views/check_abstract_layout.py --lef $(VIEWS_CHECK_LEF) --def $(VIEWS_DEF) --gds $(VIEWS_GDS) \
	  --lyt $(VIEWS_PLATFORM)/KLayout/asap7.lyt --top $(TOP) $(call views_check,check_layout)

# Any warning while the models are read, such as an arc that one corner lacks, fails the check.
views-check-lib: | $(VIEWS_LOGS) $(VIEWS_WORK)
	@VIEWS_TOP=$(TOP) VIEWS_LIB_SS=$(VIEWS_CHECK_LIB_SS) VIEWS_LIB_FF=$(VIEWS_CHECK_LIB_FF) VIEWS_WORK=$(VIEWS_WORK) \
	  $(VIEWS_STA) -no_init -exit scripts/views/check_models.tcl $(call views_check,check_lib)
	@! grep -E '^Warning' $(VIEWS_LOGS)/check_lib.log || { echo "FAIL: warnings while the models were read"; exit 1; }

# Port timing of the flat netlist at each corner, one session a corner, both at once
views_flat = VIEWS_TOP=$(TOP) VIEWS_LIBS="$(call views_libs,$(views_corner_$(1)))" VIEWS_NETLIST=$(VIEWS_NETLIST) \
	VIEWS_SPEF=$(VIEWS_FLAT_SPEF_$(views_corner_$(1))) VIEWS_SDC=$(VIEWS_CONSTRAINTS)_func.sdc SDC_NO_DRIVING_CELL=1 \
	VIEWS_FLAT_TSV=$(VIEWS_WORK)/flat_$(1).tsv $(VIEWS_STA) -no_init -exit scripts/views/flat_ports.tcl \
	> $(VIEWS_LOGS)/flat_$(1).log 2>&1

views-flat: | $(VIEWS_LOGS) $(VIEWS_WORK)
	@rm -f $(VIEWS_WORK)/flat_ss.tsv $(VIEWS_WORK)/flat_ff.tsv
	@$(call views_flat,ss) & slow=$$!; $(call views_flat,ff) & fast=$$!; \
	wait $$slow; slow_status=$$?; wait $$fast; fast_status=$$?; \
	grep -h '^views:\|^Error' $(VIEWS_LOGS)/flat_ss.log $(VIEWS_LOGS)/flat_ff.log; \
	[ $$slow_status -eq 0 ] && [ $$fast_status -eq 0 ] || { echo "FAIL: flat timing, logs in $(VIEWS_LOGS)/flat_*.log"; exit 1; }

# Each model against flat timing of its corner
views-check-models: | $(VIEWS_LOGS)
	@failed=0; \
	for corner in ss ff; do \
	  lib=$$([ $$corner = ss ] && echo $(VIEWS_CHECK_LIB_SS) || echo $(VIEWS_CHECK_LIB_FF)); \
	  log=$(VIEWS_LOGS)/check_models_$$corner.log; \
	  python3 scripts/views/compare_models.py --lib $$lib --flat $(VIEWS_WORK)/flat_$$corner.tsv \
	    --sdc $(VIEWS_CONSTRAINTS)_func.sdc --corner $${corner^^} --limit $(VIEWS_MODEL_LIMIT) > $$log 2>&1 \
	    || { failed=1; echo "views: check check_models_$$corner failed, log in $$log"; }; \
	  grep -E '^(pass|FAIL|views):' $$log; \
	done; \
	exit $$failed

views-check-netlist: | $(VIEWS_LOGS)
	@for mode in func shift; do \
	  VIEWS_TOP=$(TOP) VIEWS_SLOW_LIBS="$(call views_libs,SS)" VIEWS_FAST_LIBS="$(call views_libs,FF)" \
	    VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_DIR)/$(TOP)_$$mode.sdc \
	    VIEWS_SCAN_CHAINS=$(VIEWS_CHECK_CHAINS) VIEWS_RAMS="$(VIEWS_RAMS)" VIEWS_UNCHAINED='$(VIEWS_UNCHAINED)' \
	    $(VIEWS_STA) -no_init -exit scripts/views/check_netlist.tcl $(call views_check,check_netlist_$$mode); \
	done

# Netlist against the routed DEF, leaving out the cells without signal pins
views-check-connectivity: | $(VIEWS_LOGS)
	@python3 scripts/views/check_connectivity.py --netlist $(VIEWS_CHECK_NETLIST) --def $(VIEWS_DEF) \
	  --lefs $(VIEWS_MACRO_LEFS) $(call views_check,check_connectivity)

# Netlist against the RTL by eqcheck, in function with scan_en at 0, as equiv-placed proves the placed netlist
views-check-equiv: | $(VIEWS_LOGS) $(VIEWS_WORK)
	@$(MAKE) --no-print-directory equiv-placed PLACED_NETLIST=$(VIEWS_CHECK_NETLIST) EQ_DIR=$(VIEWS_WORK)/eq \
	  > $(VIEWS_LOGS)/check_equiv.log 2>&1; status=$$?; \
	verdict=$$(grep -o 'Verdict: [A-Z_-]* (exit [0-9]*)' $(VIEWS_LOGS)/check_equiv.log | tail -1); \
	if [ $$status -eq 0 ] && [[ "$$verdict" == "Verdict: EQUIVALENT"* ]]; then \
	  echo "pass: $(VIEWS_CHECK_NETLIST) equals the RTL with scan_en at 0 (eqcheck $$verdict)"; \
	else \
	  echo "FAIL: $(VIEWS_CHECK_NETLIST) against the RTL: $${verdict:-no verdict}, log in $(VIEWS_LOGS)/check_equiv.log"; \
	  exit 1; \
	fi

# Chains traced through the netlist, and shifted through it in the simulator
views-check-chains: | $(VIEWS_LOGS)
	@python3 scripts/views/check_chains.py --netlist $(VIEWS_CHECK_NETLIST) --chains $(VIEWS_CHECK_CHAINS) \
	  $(foreach pattern,$(VIEWS_UNCHAINED),--unchained '$(pattern)') $(call views_check,check_chains)

views-check-shift: $(CELL_MODELS) | $(VIEWS_LOGS) $(VIEWS_WORK)
	@$(call scan_shift,$(VIEWS_CHECK_NETLIST),$(VIEWS_CHECK_CHAINS),$(VIEWS_WORK)/scan) \
	  > $(VIEWS_LOGS)/check_shift.log 2>&1; status=$$?; \
	verdict=$$(grep '^SCAN SHIFT' $(VIEWS_LOGS)/check_shift.log | tail -1); \
	if [ $$status -eq 0 ] && [[ "$$verdict" == "SCAN SHIFT PASS"* ]]; then \
	  echo "pass: the simulator shifts through $(VIEWS_CHECK_NETLIST) as $(VIEWS_CHECK_CHAINS) gives ($$verdict)"; \
	else \
	  echo "FAIL: shift through $(VIEWS_CHECK_NETLIST) as $(VIEWS_CHECK_CHAINS) gives: $${verdict:-no verdict}, log in $(VIEWS_LOGS)/check_shift.log"; \
	  exit 1; \
	fi

# Parasitics of every net that has a load
views-check-spef: | $(VIEWS_LOGS)
	@python3 scripts/views/check_spef.py --netlist $(VIEWS_NETLIST) --spef $(VIEWS_CHECK_SPEF) \
	  --lefs $(VIEWS_MACRO_LEFS) --list $(VIEWS_LOGS)/unannotated_nets.txt $(call views_check,check_spef)

# Show that the checks fail on a bad copy of each view
# The cases: a fast model with the slow delays, an abstract whose ground pin moved to M6, a chain file with one
# flop renamed, an abstract with one signal pin moved along its edge, a fast model with one hold requirement
# 25 ps shorter, a netlist with one input moved to another net, a netlist with one XOR made an XNOR, a chain file
# with two neighbouring flops swapped, and a SPEF without the first net's parasitics. The model case compares with
# the flat timing of the last views-flat, and must fail on the hold arcs.
VIEWS_BAD := $(VIEWS_DIR)/bad

views-check-bad: | $(VIEWS_LOGS)
	@mkdir -p $(VIEWS_BAD)
	sed 's/^library ($(TOP)_ss)/library ($(TOP)_ff)/' $(VIEWS_DIR)/$(TOP)_ss.lib > $(VIEWS_BAD)/$(TOP)_ff.lib
	awk '/PIN VSS/ { ground = 1 } ground && /LAYER M7/ { sub("M7", "M6"); ground = 0 } { print }' \
	  $(VIEWS_LEF) > $(VIEWS_BAD)/$(TOP).lef
	awk '/^  / && !done { sub(/\$$_DFF_P_$$/, "_renamed"); done = 1 } { print }' \
	  $(VIEWS_SCAN_CHAINS) > $(VIEWS_BAD)/$(TOP)_scan_chains.txt
	awk '/PIN m_credit_enable/ { pin = 1 } pin && /^ *RECT/ { $$3 += 0.144; $$5 += 0.144; $$0 = "        " $$0; pin = 0 } \
	  { print }' $(VIEWS_LEF) > $(VIEWS_BAD)/$(TOP)_moved.lef
	awk '/timing_type : hold_rising/ && !done { hold = 1 } hold && /values\("/ { match($$0, /-?[0-9.]+/); \
	  $$0 = substr($$0, 1, RSTART - 1) (substr($$0, RSTART, RLENGTH) - 25) substr($$0, RSTART + RLENGTH); hold = 0; done = 1 } \
	  { print }' $(VIEWS_DIR)/$(TOP)_ff.lib > $(VIEWS_BAD)/$(TOP)_ff_hold.lib
	awk '!done && /\.A\(_[0-9]+_\)/ { sub(/\.A\(_[0-9]+_\)/, ".A(_00001_)"); done = 1 } { print }' \
	  $(VIEWS_NETLIST) > $(VIEWS_BAD)/$(TOP)_rewired.v
	awk '!done && /^ XOR2x2_ASAP7_75t_R / { sub("XOR2x2", "XNOR2x2"); done = 1 } { print }' \
	  $(VIEWS_NETLIST) > $(VIEWS_BAD)/$(TOP)_xnor.v
	awk '/^chain 3 / { chain = 1 } chain && /^  / && ++flop == 10 { held = $$0; next } \
	  chain && held != "" { print; print held; held = ""; chain = 0; next } { print }' \
	  $(VIEWS_SCAN_CHAINS) > $(VIEWS_BAD)/$(TOP)_swapped_chains.txt
	awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip { print }' \
	  $(VIEWS_SPEF) > $(VIEWS_BAD)/$(TOP).spef
	@failed=0; \
	for case in lib:VIEWS_CHECK_LIB_FF=$(VIEWS_BAD)/$(TOP)_ff.lib lef:VIEWS_CHECK_LEF=$(VIEWS_BAD)/$(TOP).lef \
	    netlist:VIEWS_CHECK_CHAINS=$(VIEWS_BAD)/$(TOP)_scan_chains.txt \
	    layout:VIEWS_CHECK_LEF=$(VIEWS_BAD)/$(TOP)_moved.lef models:VIEWS_CHECK_LIB_FF=$(VIEWS_BAD)/$(TOP)_ff_hold.lib \
	    connectivity:VIEWS_CHECK_NETLIST=$(VIEWS_BAD)/$(TOP)_rewired.v equiv:VIEWS_CHECK_NETLIST=$(VIEWS_BAD)/$(TOP)_xnor.v \
	    chains:VIEWS_CHECK_CHAINS=$(VIEWS_BAD)/$(TOP)_swapped_chains.txt \
	    shift:VIEWS_CHECK_CHAINS=$(VIEWS_BAD)/$(TOP)_swapped_chains.txt spef:VIEWS_CHECK_SPEF=$(VIEWS_BAD)/$(TOP).spef; do \
	  check=$${case%%:*}; \
	  echo "views-check-bad: $$check with $${case#*=}"; \
	  if $(MAKE) --no-print-directory views-check-$$check $${case#*:} VIEWS_LOGS=$(VIEWS_BAD) \
	      > $(VIEWS_BAD)/$$check.out 2>&1; then \
	    echo "views-check-bad: $$check passed, but should have failed"; failed=1; \
	  elif grep "$$([ $$check = models ] && echo '^FAIL: FF hold' || echo '^FAIL')" $(VIEWS_BAD)/$$check.out; then \
	    echo "views-check-bad: $$check failed as it should"; \
	  else \
	    echo "views-check-bad: $$check failed without a verdict of the check"; failed=1; \
	  fi; \
	done; \
	exit $$failed
