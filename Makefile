# Ardmore-ECS build

SHELL := /bin/bash
TOP := ardmore_ecs
NUM_ENGINES ?= 4

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SIM_MODELS := tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv

# Release 1.1 sources: the patches in eco/ applied to a copy, and its synthesized netlist
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := Makefile design.json rtl tb model tests tools constraints scripts
ECO_STAMP := build/eco/src.patched
ECO_RTL := $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/*.sv)))
ECO_SYNTH_DIR := build/eco/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

.PHONY: all help
all: synth

help:
	@echo "make synth | floorplan | place | grt | bench | bench-n2 | model-test | ci"

include $(sort $(wildcard tools/*.mk))
-include tb/bench.mk

# Reference model
.PHONY: model-test model-case
model-test:
	python3 tests/test_model.py
	python3 model/ecs_model.py check tests/cases/model_case.txt

model-case:
	python3 model/make_cases.py

# Lint at every engine count
.PHONY: lint
lint:
	@for engines in 2 3 4; do \
	  echo "lint: NUM_ENGINES = $$engines"; \
	  verilator --lint-only -Wall -GNUM_ENGINES=$$engines --top-module $(TOP) $(RTL_FILES) $(SIM_MODELS) || exit 1; \
	done
	TMPDIR=/tmp yosys -q -p "read_slang $(RTL_FILES) $(SIM_MODELS) --top $(TOP); hierarchy -top $(TOP); proc; check -assert"

# Continuous integration steps
SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_DIR := build/ci
.PHONY: ci ci-signoff-function ci-eco-signoff-function ci-eco-signoff-lock ci-spares-signoff-lock
.PHONY: ci-metal-signoff-function ci-metal-signoff-lock ci-place ci-equiv ci-early ci-floorplan-check

ci-signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/function

# Release 1.2: its configuration's lock and design checks
ci-spares-signoff-lock: $(ECO_STAMP)
	signoff run signoff/$(TOP)_spares.toml --only lock,design -j 8 --out $(CI_DIR)/spares_lock

# Release 1.1: the patched copy under the ECO's own configuration. CI runs only its lock and design checks, and
# make signoff runs the rest.
ci-eco-signoff-function: $(ECO_STAMP)
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/eco_function

ci-eco-signoff-lock: $(ECO_STAMP)
	signoff run signoff/$(TOP)_eco.toml --only lock,design -j 8 --out $(CI_DIR)/eco_lock

# Release 1.3: its patched copy under its own configuration. CI runs only its lock and design checks, and
# make signoff runs the rest.
ci-metal-signoff-lock: $(METAL_STAMP)
	signoff run signoff/$(TOP)_metal.toml --only lock,design -j 8 --out $(CI_DIR)/metal_lock

ci-metal-signoff-function: $(METAL_STAMP)
	signoff run signoff/$(TOP)_metal.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/metal_function

# Check the placed design: every mode's constraints on its netlist, then macros, placement and supplies
PLACED_DEF := build/pnr/results/3_place.def
PLACED_VERILOG := build/pnr/results/3_place.v
CHECK_VT := LVT RVT SLVT
.PHONY: place-check
place-check: place
	@for mode in func shift; do \
	  NETLIST=$(PLACED_VERILOG) TOP=$(TOP) VT="$(CHECK_VT)" SDC=$(CURDIR)/constraints/$(TOP)_$$mode.sdc \
	    sta -no_init -exit constraints/check_constraints.tcl > $(PNR_DIR)/check_$$mode.log 2>&1; \
	  status=$$?; grep -E "^check_constraints|^Warning|^Error" $(PNR_DIR)/check_$$mode.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	CHECK_LEFS="$(PNR_LEFS)" CHECK_DEF=$(PLACED_DEF) \
	  openroad -no_init -no_splash -exit scripts/check_placed.tcl 2>&1 | grep -v "^\[INFO"; exit $${PIPESTATUS[0]}

ci-place: place-check

ci-equiv: place
	$(MAKE) --no-print-directory equiv-placed

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early build/pnr/results/3_place.def --out $(CI_DIR)/early

ci-floorplan-check: place
	$(MAKE) --no-print-directory floorplan-check

ci:
	bash .ci/run

# SLVT share of the logic cells
VT_DEF ?= $(PLACED_DEF)
.PHONY: vt-share
vt-share:
	python3 scripts/check_vt_share.py $(VT_DEF)

# Full build to GDS, the hand-off views, sign-off and the project's own checks, for release 1.0, then for the
# ECO of release 1.1 on its layout, release 1.2's spare cells on release 1.1's layout, release 1.3's metal-only
# patch on release 1.2's layout, the 1.2 GHz grade of release 2.0 and the compact slot of release 3.0 from their own
# sources. SIGNOFF_ARGS passes --record or --release to release 1.0's sign-off run, ECO_SIGNOFF_ARGS to release
# 1.1's, SPARES_SIGNOFF_ARGS to release 1.2's, METAL_SIGNOFF_ARGS to release 1.3's, GRADE_SIGNOFF_ARGS to release
# 2.0's and COMPACT_SIGNOFF_ARGS to release 3.0's. Releases 1.0, 1.1 and 2.0 are signed off together, then 1.2,
# 1.3 and 3.0, on SIGNOFF_WAVE_JOBS threads each, each with its console in build/signoff/release-*.log, and the
# own checks of the six layouts follow.
FINAL_DEF := build/pnr/final/6_final.def
FINAL_NETLIST := build/pnr/results/6_final.v
FINAL_CHAINS := build/pnr/results/scan_chains.txt
SIGNOFF_WAVE_JOBS ?= 5
SIGNOFF_LOGS := build/signoff
.PHONY: signoff own-checks
signoff: final views eco eco-views spares spares-views metal metal-views grade-views compact-views
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_WAVE_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/release-1.0.log 2>&1 & \
	first=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_WAVE_JOBS) $(ECO_SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/release-1.1.log 2>&1 & \
	second=$$!; \
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_WAVE_JOBS) $(GRADE_SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/release-2.0.log 2>&1 & \
	third=$$!; \
	wait $$first || status=1; wait $$second || status=1; wait $$third || status=1; \
	signoff run $(SPARES_SIGNOFF_CONFIG) -j $(SIGNOFF_WAVE_JOBS) $(SPARES_SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/release-1.2.log 2>&1 & \
	first=$$!; \
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_WAVE_JOBS) $(METAL_SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/release-1.3.log 2>&1 & \
	second=$$!; \
	signoff run $(COMPACT_SIGNOFF_CONFIG) -j $(SIGNOFF_WAVE_JOBS) $(COMPACT_SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/release-3.0.log 2>&1 & \
	third=$$!; \
	wait $$first || status=1; wait $$second || status=1; wait $$third || status=1; \
	for release in 1.0 1.1 1.2 1.3 2.0 3.0; do echo "=== release $$release sign-off"; cat $(SIGNOFF_LOGS)/release-$$release.log; done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory spares-own-checks || status=1; \
	$(MAKE) --no-print-directory metal-own-checks || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	exit $$status

own-checks: final
	@failed=0; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_NETLIST) SCAN_CHAINS=$(FINAL_CHAINS) || failed=1; \
	$(MAKE) --no-print-directory reset-x || failed=1; \
	$(MAKE) --no-print-directory vt-share VT_DEF=$(FINAL_DEF) || failed=1; \
	$(MAKE) --no-print-directory floorplan-check || failed=1; \
	$(MAKE) --no-print-directory orientation-check || failed=1; \
	echo "own checks: $$([ $$failed -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$failed

# The block's abstract placed at N and FN on a chip's track grid (integration notes, Placing the block)
ORIENT_PLATFORM := $(FLOW_HOME)/platforms/asap7
ORIENT_ENV = ORIENT_TECH_LEF=$(ORIENT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  ORIENT_SITE_LEF=$(ORIENT_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  ORIENT_LIB=$(VIEWS_DIR)/$(TOP)_ss.lib ORIENT_TRACKS=$(ORIENT_PLATFORM)/openRoad/make_tracks.tcl
ORIENT_RUN = openroad -no_init -no_splash -threads 1 -exit scripts/check_orientation.tcl 2>&1 | grep -v '^\[INFO'
.PHONY: orientation-check orientation-check-bad
orientation-check: $(VIEWS_LEF) $(VIEWS_DIR)/$(TOP)_ss.lib
	@$(ORIENT_ENV) ORIENT_LEF=$(VIEWS_LEF) ORIENT_WORK=build/checks/orientation $(ORIENT_RUN); exit $${PIPESTATUS[0]}

# Each part of the check seen to fail: an FN origin that suits N, and an ingest pin moved to the east edge
orientation-check-bad: $(VIEWS_LEF) $(VIEWS_DIR)/$(TOP)_ss.lib
	@mkdir -p build/checks/orientation_bad
	@if $(ORIENT_ENV) ORIENT_LEF=$(VIEWS_LEF) ORIENT_WORK=build/checks/orientation_bad ORIENT_BAD=1 $(ORIENT_RUN); \
	  [ $${PIPESTATUS[0]} -eq 0 ]; then echo "orientation-check-bad: the FN origin that suits N passed"; exit 1; fi
	@python3 scripts/move_lef_pin.py $(VIEWS_LEF) 's_axis_tvalid' build/checks/orientation_bad/moved.lef
	@if $(ORIENT_ENV) ORIENT_LEF=build/checks/orientation_bad/moved.lef ORIENT_WORK=build/checks/orientation_bad $(ORIENT_RUN); \
	  [ $${PIPESTATUS[0]} -eq 0 ]; then echo "orientation-check-bad: the moved pin passed"; exit 1; fi
	@echo "orientation-check-bad: both bad inputs failed, as they should"

# Sign-off's DRC on further windows: one run of the drc check for each seed, each in its own folder,
# then the windows that the whole run and these runs drew, counted together. For release 1.1, give
# DRC_CONFIG=signoff/ardmore_ecs_eco.toml DRC_NAME=ardmore_ecs_eco, which also counts the ECO's changed cells
# that the windows hold. For release 1.2, give DRC_CONFIG=signoff/ardmore_ecs_spares.toml
# DRC_NAME=ardmore_ecs_spares DRC_CHANGED_DEFS="build/eco/pnr/final/6_final.def build/spares/pnr/final/6_final.def",
# which also names the spare clusters that no window holds. For release 1.3, give
# DRC_CONFIG=signoff/ardmore_ecs_metal.toml DRC_NAME=ardmore_ecs_metal DRC_CHANGED_DEFS= and
# DRC_WIRES="build/spares/pnr/final/6_final.def build/metal/pnr/final/6_final.def", which lists the windows that
# the patch's wires cross and those that no run drew.
DRC_SEEDS ?= 2 3 4 5 6
DRC_CONFIG ?= $(SIGNOFF_CONFIG)
DRC_NAME ?= $(TOP)
DRC_PREFIX = build/signoff/$(if $(filter $(TOP),$(DRC_NAME)),,$(DRC_NAME)_)drc_seed
DRC_CHANGED_DEFS ?= $(FINAL_DEF) $(ECO_FINAL_DEF)
DRC_CHANGED = $(if $(filter $(TOP),$(DRC_NAME)),,$(if $(DRC_CHANGED_DEFS),--changed $(DRC_CHANGED_DEFS)))
DRC_WIRES ?=
DRC_WIRES_ARGS = $(if $(DRC_WIRES),--wires $(DRC_WIRES))
DRC_SPARES ?=
DRC_SPARES_ARGS = $(if $(DRC_SPARES),--spares $(DRC_SPARES))
.PHONY: drc-seeds drc-seeds-run grade-drc-seeds
drc-seeds: final
	@$(MAKE) --no-print-directory drc-seeds-run

# Release 2.0: the grade's own configuration, with its spare clusters named
grade-drc-seeds: grade-final
	@$(MAKE) --no-print-directory drc-seeds-run DRC_CONFIG=$(GRADE_SIGNOFF_CONFIG) DRC_NAME=$(TOP)_1g2 \
	  DRC_CHANGED_DEFS= DRC_SPARES=$(GRADE_FINAL_DEF)

drc-seeds-run:
	@for seed in $(DRC_SEEDS); do \
	  out=$(DRC_PREFIX)$$seed; \
	  signoff run $(DRC_CONFIG) -j 8 --only drc --seed $$seed --out $$out > $$out.log 2>&1; \
	  grep -q '^PASS  drc' $$out.log || { echo "drc-seeds: seed $$seed did not pass, log in $$out.log"; exit 1; }; \
	  echo "drc-seeds: seed $$seed passed: $$(grep 'windows;' $$out.log | sed 's/^ *note: //')"; \
	done
	python3 scripts/drc_windows.py $(DRC_CHANGED) $(DRC_WIRES_ARGS) $(DRC_SPARES_ARGS) build/signoff/$(DRC_NAME) \
	  $(foreach seed,$(DRC_SEEDS),$(DRC_PREFIX)$(seed))

# Hold buffers of the routed design by the kind of path they serve, at FF
.PHONY: hold-classes
hold-classes: $(FINAL_DEF)
	HOLD_LEFS="$(PNR_LEFS)" HOLD_LIBS="$(call views_libs,FF)" HOLD_DEF=$(FINAL_DEF) \
	  HOLD_SDC=constraints/$(TOP)_flow.sdc HOLD_SPEF=build/pnr/results/6_final.spef HOLD_CHAINS=$(FINAL_CHAINS) \
	  openroad -no_init -no_splash -threads 4 -exit flow/report_hold_classes.tcl 2>&1 \
	  | grep -v '^\[INFO\|^\[WARNING STA-1212' | tee build/pnr/reports/hold_classes.rpt; exit $${PIPESTATUS[0]}

# Pictures committed under runs/images, from the routed layout and its global route
.PHONY: run-images
run-images: pnr-images pnr-routed-image
	magick build/pnr/images/grt_placement.png -resize 560x -colors 256 runs/images/placement.png
	magick build/pnr/images/grt_congestion_M6.png -resize 560x -colors 256 runs/images/grt_congestion_m6.png
	cp build/pnr/images/routed.png build/pnr/images/routed_crop.png runs/images/

# Release 1.1: the patches in eco/ applied to a copy of the sources
# The copy builds and tests itself with this Makefile, in its own build folder, while rtl/, tb/ and model/ stay
# those of release 1.0. Files whose content is unchanged keep their dates, so that a new bench patch does not
# make the ECO's synthesis and layout run again.
.PHONY: eco-src eco-model-test eco-lint eco-synth eco-bench eco-sim eco-reset-random eco-reset-x

eco-src: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCHES) $(shell find $(filter-out Makefile design.json,$(ECO_COPIED)) -type f) Makefile design.json
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -p1 -d $(ECO_SRC).new --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	rsync -rc --delete --exclude /build $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new
	touch $@

$(ECO_RTL): $(ECO_STAMP) ;

eco-model-test: $(ECO_STAMP)
	$(MAKE) --no-print-directory -C $(ECO_SRC) model-test

eco-lint: $(ECO_STAMP)
	$(MAKE) --no-print-directory -C $(ECO_SRC) lint

# Synthesize the patched RTL, in a make of its own that sets ECO_SYNTHESIS
eco-synth: $(ECO_NETLIST)

ifndef ECO_SYNTHESIS
$(ECO_NETLIST): $(ECO_RTL)
	$(MAKE) --no-print-directory synth ECO_SYNTHESIS=1 RTL_FILES="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH_DIR)
endif

eco-bench: $(ECO_STAMP)
	$(MAKE) --no-print-directory -C $(ECO_SRC) bench bench-n2

eco-sim: $(ECO_STAMP)
	$(MAKE) --no-print-directory -C $(ECO_SRC) sim sim-n2

eco-reset-random: $(ECO_STAMP)
	$(MAKE) --no-print-directory -C $(ECO_SRC) bench-reset-random sim-reset-random

eco-reset-x: $(ECO_STAMP)
	$(MAKE) --no-print-directory -C $(ECO_SRC) reset-x

# Release 1.3: release 1.1's patches and then those in metal/ applied to a copy of the sources, built and tested
# with this Makefile in the copy's own build folder, as for release 1.1
METAL_SRC := build/metal/src
METAL_PATCHES := $(ECO_PATCHES) $(sort $(wildcard metal/*.patch))
METAL_STAMP := build/metal/src.patched
METAL_RTL := $(addprefix $(METAL_SRC)/,$(sort $(wildcard rtl/*.sv)))
METAL_SYNTH_DIR := build/metal/synth
METAL_NETLIST := $(METAL_SYNTH_DIR)/$(TOP).v
.PHONY: metal-src metal-model-test metal-lint metal-synth metal-bench metal-sim metal-reset-x

metal-src: $(METAL_STAMP)

$(METAL_STAMP): $(METAL_PATCHES) $(shell find $(filter-out Makefile design.json,$(ECO_COPIED)) -type f) Makefile design.json
	rm -rf $(METAL_SRC).new
	mkdir -p $(METAL_SRC).new $(METAL_SRC)
	cp -r $(ECO_COPIED) $(METAL_SRC).new/
	@for patch in $(METAL_PATCHES); do \
	  echo "metal-src: applying $$patch"; \
	  patch -p1 -d $(METAL_SRC).new --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	rsync -rc --delete --exclude /build $(METAL_SRC).new/ $(METAL_SRC)/
	rm -rf $(METAL_SRC).new
	touch $@

$(METAL_RTL): $(METAL_STAMP) ;

metal-model-test: $(METAL_STAMP)
	$(MAKE) --no-print-directory -C $(METAL_SRC) model-test

metal-lint: $(METAL_STAMP)
	$(MAKE) --no-print-directory -C $(METAL_SRC) lint

# Synthesize the patched RTL, in a make of its own that sets METAL_SYNTHESIS
metal-synth: $(METAL_NETLIST)

ifndef METAL_SYNTHESIS
$(METAL_NETLIST): $(METAL_RTL)
	$(MAKE) --no-print-directory synth ECO_SYNTHESIS=1 METAL_SYNTHESIS=1 RTL_FILES="$(METAL_RTL)" \
	  SYNTH_DIR=$(METAL_SYNTH_DIR)
endif

metal-bench: $(METAL_STAMP)
	$(MAKE) --no-print-directory -C $(METAL_SRC) bench bench-n2

metal-sim: $(METAL_STAMP)
	$(MAKE) --no-print-directory -C $(METAL_SRC) sim sim-n2

metal-reset-x: $(METAL_STAMP)
	$(MAKE) --no-print-directory -C $(METAL_SRC) reset-x

# Release 1.1 layout: hand-off views and the project's own checks on the ECO's database
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_CHECK_DIR := build/eco/checks
ECO_VIEWS_DIR := build/eco/views
ECO_FINAL_DEF := build/eco/pnr/final/6_final.def
ECO_FINAL_NETLIST := build/eco/pnr/results/6_final.v
ECO_FINAL_CHAINS := build/eco/pnr/results/scan_chains.txt
ECO_VIEWS_ARGS = VIEWS_ODB=build/eco/pnr/results/6_final.odb VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_CHAINS=$(ECO_FINAL_CHAINS) \
	RTL_FILES="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH_DIR) ECO_SYNTHESIS=1
.PHONY: eco-views eco-own-checks

eco-views: eco
	$(MAKE) --no-print-directory views $(ECO_VIEWS_ARGS)

eco-own-checks: eco
	@failed=0; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL_NETLIST) SCAN_CHAINS=$(ECO_FINAL_CHAINS) \
	  CHECK_DIR=$(ECO_CHECK_DIR) || failed=1; \
	$(MAKE) --no-print-directory reset-x RESET_RTL="$(ECO_RTL)" RESET_SYNTH_NETLIST=$(ECO_NETLIST) \
	  CHECK_DIR=$(ECO_CHECK_DIR) || failed=1; \
	$(MAKE) --no-print-directory vt-share VT_DEF=$(ECO_FINAL_DEF) || failed=1; \
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_DEF=$(ECO_FINAL_DEF) FLOORPLAN_CHAINS=$(ECO_FINAL_CHAINS) \
	  || failed=1; \
	$(MAKE) --no-print-directory orientation-check $(ECO_VIEWS_ARGS) || failed=1; \
	$(MAKE) --no-print-directory release-compare || failed=1; \
	echo "release 1.1 own checks: $$([ $$failed -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$failed

# Views of release 1.1 against those of release 1.0: the abstract's outline and pins must stay, and no port
# outside AXI4-Lite may move by more than 3 ps (integration notes, section Changes in release 1.1)
RELEASE_COMPARE = python3 scripts/compare_releases.py --allowed 's_axil_*' --limit-ps 3.0 --transition-limit-ps 5.0 \
	--capacitance-limit-ff 0.5
RELEASE_BAD := build/checks/release_bad
.PHONY: release-compare release-compare-bad
release-compare:
	$(RELEASE_COMPARE) --old $(VIEWS_DIR) --new $(ECO_VIEWS_DIR)

# Each part of the check seen to fail: an ingest pin moved in the abstract, and an ingest arc 5 ps slower
release-compare-bad:
	rm -rf $(RELEASE_BAD)
	mkdir -p $(RELEASE_BAD)/pin $(RELEASE_BAD)/arc
	cp $(ECO_VIEWS_DIR)/$(TOP)* $(RELEASE_BAD)/pin/
	cp $(ECO_VIEWS_DIR)/$(TOP)* $(RELEASE_BAD)/arc/
	python3 scripts/move_lef_pin.py $(ECO_VIEWS_DIR)/$(TOP).lef 's_axis_tvalid' $(RELEASE_BAD)/pin/$(TOP).lef
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  start = text.index('pin(\"s_axis_tvalid\")'); end = text.index('values(', start) + 8; \
	  number = re.match(r'-?[0-9.]+', text[end:]).group(0); \
	  open(sys.argv[1], 'w').write(text[:end] + str(float(number) + 5.0) + text[end + len(number):])" \
	  $(RELEASE_BAD)/arc/$(TOP)_ss.lib
	@for case in pin arc; do \
	  if $(RELEASE_COMPARE) --old $(VIEWS_DIR) --new $(RELEASE_BAD)/$$case > $(RELEASE_BAD)/$$case.log 2>&1; then \
	    echo "release-compare-bad: the $$case case passed, but should have failed"; exit 1; \
	  fi; \
	  grep '^FAIL' $(RELEASE_BAD)/$$case.log; \
	done
	@echo "release-compare-bad: both bad inputs failed, as they should"

# Release 1.2: spare-cell clusters on release 1.1's layout, with its hand-off views and the project's own checks
# The clusters come from spares/plan_clusters.py, whose output spares/clusters.txt is committed; make spares-plan
# writes it again from release 1.1's final DEF.
SPARES_SIGNOFF_CONFIG := signoff/$(TOP)_spares.toml
SPARES_CHECK_DIR := build/spares/checks
SPARES_VIEWS_DIR := build/spares/views
SPARES_FINAL_DEF := build/spares/pnr/final/6_final.def
SPARES_FINAL_NETLIST := build/spares/pnr/results/6_final.v
SPARES_FINAL_CHAINS := build/spares/pnr/results/scan_chains.txt
SPARES_VIEWS_ARGS = VIEWS_ODB=build/spares/pnr/results/6_final.odb VIEWS_DIR=$(SPARES_VIEWS_DIR) \
	VIEWS_CHAINS=$(SPARES_FINAL_CHAINS) RTL_FILES="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH_DIR) ECO_SYNTHESIS=1 \
	VIEWS_UNCHAINED='spare_*' SCAN_UNCHAINED='spare_*'
.PHONY: spares-plan spares-views spares-own-checks

spares-plan: $(ECO_FINAL_DEF)
	python3 spares/plan_clusters.py --def $(ECO_FINAL_DEF) --lef $(PNR_LEF_DIR)/fakeram7_256x256.lef \
	  --lef $(PNR_LEF_DIR)/fakeram_256x64.lef $(foreach vt,L R SL,--lef $(PNR_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --out spares/clusters.txt

spares-views: spares
	$(MAKE) --no-print-directory views $(SPARES_VIEWS_ARGS)

spares-own-checks: spares
	@failed=0; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(SPARES_FINAL_NETLIST) SCAN_CHAINS=$(SPARES_FINAL_CHAINS) \
	  SCAN_UNCHAINED='spare_*' CHECK_DIR=$(SPARES_CHECK_DIR) || failed=1; \
	$(MAKE) --no-print-directory reset-x reset-x-placed RESET_RTL="$(ECO_RTL)" RESET_SYNTH_NETLIST=$(ECO_NETLIST) \
	  RESET_PLACED_NETLIST=$(SPARES_FINAL_NETLIST) CHECK_DIR=$(SPARES_CHECK_DIR) || failed=1; \
	$(MAKE) --no-print-directory vt-share VT_DEF=$(SPARES_FINAL_DEF) || failed=1; \
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_DEF=$(SPARES_FINAL_DEF) \
	  FLOORPLAN_CHAINS=$(SPARES_FINAL_CHAINS) FLOORPLAN_UNCHAINED='spare_*' || failed=1; \
	$(MAKE) --no-print-directory orientation-check $(SPARES_VIEWS_ARGS) || failed=1; \
	$(MAKE) --no-print-directory spares-reach || failed=1; \
	$(MAKE) --no-print-directory spares-release-compare || failed=1; \
	$(MAKE) --no-print-directory spares-netlist-compare || failed=1; \
	echo "release 1.2 own checks: $$([ $$failed -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$failed

# Views of release 1.2 against those of release 1.1: the abstract must stay, and the spares may move a port's
# timing only by the coupling of their wires, at most 5 ps (integration notes, section Release 1.2)
SPARES_RELEASE_COMPARE = python3 scripts/compare_releases.py --limit-ps 5.0 --transition-limit-ps 5.0 \
	--capacitance-limit-ff 0.5
.PHONY: spares-release-compare
spares-release-compare:
	$(SPARES_RELEASE_COMPARE) --old $(ECO_VIEWS_DIR) --new $(SPARES_VIEWS_DIR)

# Release 1.2: each register within reach of a cluster that holds the whole spare mix, each hold tie within
# its inputs and every spare input held (block specification, section Spare cells)
SPARES_BAD := build/checks/spares_bad
SPARES_REACH = python3 scripts/check_spares.py --mix spares/mix.txt --reach 40 --tie-inputs 10 \
	$(foreach vt,R L SL,--lef $(PNR_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
.PHONY: spares-reach spares-reach-bad spares-netlist-compare spares-netlist-compare-bad
spares-reach:
	$(SPARES_REACH) $(SPARES_FINAL_DEF)

# Each part of the check seen to fail: cluster C3, which registers depend on, taken out, and cluster W3
# without its full adder
spares-reach-bad:
	rm -rf $(SPARES_BAD)/reach
	mkdir -p $(SPARES_BAD)/reach
	python3 scripts/drop_cluster.py $(SPARES_FINAL_DEF) C3 $(SPARES_BAD)/reach/no_cluster.def
	python3 scripts/drop_cluster.py $(SPARES_FINAL_DEF) W3 $(SPARES_BAD)/reach/no_kind.def --kind FAx1
	@for case in no_cluster no_kind; do \
	  if $(SPARES_REACH) $(SPARES_BAD)/reach/$$case.def > $(SPARES_BAD)/reach/$$case.log 2>&1; then \
	    echo "spares-reach-bad: the $$case case passed, but should have failed"; exit 1; \
	  fi; \
	  grep '^FAIL' $(SPARES_BAD)/reach/$$case.log; \
	done
	@grep -q '^FAIL: [0-9]* registers are farther' $(SPARES_BAD)/reach/no_cluster.log || \
	  { echo "spares-reach-bad: the no_cluster case failed, but not on the reach"; exit 1; }
	@grep -q '^FAIL: cluster W3 is incomplete' $(SPARES_BAD)/reach/no_kind.log || \
	  { echo "spares-reach-bad: the no_kind case failed, but not on W3's mix"; exit 1; }
	@echo "spares-reach-bad: both bad inputs failed, as they should"

# Release 1.2's netlist view against release 1.1's: every instance and connection kept, and only spare
# cells and their hold nets added
SPARES_NETLIST_COMPARE = python3 scripts/compare_netlists.py --added 'spare_*'
spares-netlist-compare:
	$(SPARES_NETLIST_COMPARE) $(ECO_VIEWS_DIR)/$(TOP).v $(SPARES_VIEWS_DIR)/$(TOP).v

# Each part of the check seen to fail: a spare cell renamed out of the pattern, and an old cell's input
# moved to a hold net
spares-netlist-compare-bad:
	rm -rf $(SPARES_BAD)/netlist
	mkdir -p $(SPARES_BAD)/netlist
	python3 scripts/edit_netlist.py $(SPARES_VIEWS_DIR)/$(TOP).v $(SPARES_BAD)/netlist/renamed.v \
	  --rename spare_C1_NAND2x1_1 extra_C1_NAND2x1_1
	python3 scripts/edit_netlist.py $(SPARES_VIEWS_DIR)/$(TOP).v $(SPARES_BAD)/netlist/moved.v \
	  --move _05755_ A @spare_C1_hold_1/L
	@for case in renamed moved; do \
	  if $(SPARES_NETLIST_COMPARE) $(ECO_VIEWS_DIR)/$(TOP).v $(SPARES_BAD)/netlist/$$case.v \
	      > $(SPARES_BAD)/netlist/$$case.log 2>&1; then \
	    echo "spares-netlist-compare-bad: the $$case case passed, but should have failed"; exit 1; \
	  fi; \
	  grep '^FAIL' $(SPARES_BAD)/netlist/$$case.log; \
	done
	@grep -q '^FAIL: added instances that match no' $(SPARES_BAD)/netlist/renamed.log || \
	  { echo "spares-netlist-compare-bad: the renamed case failed, but not on the pattern"; exit 1; }
	@grep -q "^FAIL: old instances' pins moved" $(SPARES_BAD)/netlist/moved.log || \
	  { echo "spares-netlist-compare-bad: the moved case failed, but not on the moved pin"; exit 1; }
	@echo "spares-netlist-compare-bad: both bad inputs failed, as they should"

# Picture of the spare clusters on release 1.2's layout, committed under runs/images
.PHONY: spares-image
spares-image: $(SPARES_FINAL_DEF) spares/clusters.txt
	mkdir -p build/spares/images build/spares/logs
	LEF_FILES="$(PNR_LEFS)" DEF_FILE=$(SPARES_FINAL_DEF) CLUSTERS=spares/clusters.txt \
	  OUT_FILE=build/spares/images/spares.png \
	  $(PNR_KLAYOUT) -zz -r scripts/spare_picture.py \
	  > build/spares/logs/spare_picture.log 2>&1 || { tail -20 build/spares/logs/spare_picture.log; exit 1; }
	cat build/spares/logs/spare_picture.log
	magick build/spares/images/spares.png -resize 800x -colors 256 build/spares/images/spares_small.png
	cp build/spares/images/spares_small.png runs/images/spares.png

# Release 1.3: the free-list low flag made in metal on release 1.2's layout, with the spares of metal/patch.txt,
# its hand-off views and the project's own checks
METAL_SIGNOFF_CONFIG := signoff/$(TOP)_metal.toml
METAL_CHECK_DIR := build/metal/checks
METAL_VIEWS_DIR := build/metal/views
METAL_FINAL_DEF := build/metal/pnr/final/6_final.def
METAL_FINAL_NETLIST := build/metal/pnr/results/6_final.v
METAL_FINAL_CHAINS := build/metal/pnr/results/scan_chains.txt
METAL_VIEWS_ARGS = VIEWS_ODB=build/metal/pnr/results/6_final.odb VIEWS_DIR=$(METAL_VIEWS_DIR) \
	VIEWS_CHAINS=$(METAL_FINAL_CHAINS) RTL_FILES="$(METAL_RTL)" SYNTH_DIR=$(METAL_SYNTH_DIR) ECO_SYNTHESIS=1 \
	METAL_SYNTHESIS=1 VIEWS_UNCHAINED='spare_*' SCAN_UNCHAINED='spare_*'
.PHONY: metal-views metal-own-checks

metal-views: metal
	$(MAKE) --no-print-directory views $(METAL_VIEWS_ARGS)

metal-own-checks: metal
	@failed=0; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(METAL_FINAL_NETLIST) SCAN_CHAINS=$(METAL_FINAL_CHAINS) \
	  SCAN_UNCHAINED='spare_*' CHECK_DIR=$(METAL_CHECK_DIR) || failed=1; \
	$(MAKE) --no-print-directory reset-x reset-x-placed RESET_RTL="$(METAL_RTL)" RESET_SYNTH_NETLIST=$(METAL_NETLIST) \
	  RESET_PLACED_NETLIST=$(METAL_FINAL_NETLIST) CHECK_DIR=$(METAL_CHECK_DIR) || failed=1; \
	$(MAKE) --no-print-directory vt-share VT_DEF=$(METAL_FINAL_DEF) || failed=1; \
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_DEF=$(METAL_FINAL_DEF) \
	  FLOORPLAN_CHAINS=$(METAL_FINAL_CHAINS) FLOORPLAN_UNCHAINED='spare_*' || failed=1; \
	$(MAKE) --no-print-directory orientation-check $(METAL_VIEWS_ARGS) || failed=1; \
	$(MAKE) --no-print-directory metal-reach || failed=1; \
	$(MAKE) --no-print-directory metal-routes || failed=1; \
	$(MAKE) --no-print-directory metal-release-compare || failed=1; \
	$(MAKE) --no-print-directory metal-netlist-compare || failed=1; \
	echo "release 1.3 own checks: $$([ $$failed -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$failed

# Release 1.3: every register still within reach of a cluster with one unused spare of every kind, with the
# spares that the patch took counted as gone
METAL_BAD := build/checks/metal_bad
METAL_REACH = $(SPARES_REACH) --after-fix
.PHONY: metal-reach metal-reach-bad metal-routes metal-routes-bad metal-netlist-compare metal-netlist-compare-bad
.PHONY: metal-release-compare
metal-reach:
	$(METAL_REACH) $(METAL_FINAL_DEF)

# The check seen to fail: cluster W3's only AND3 taken as well, which leaves 331 registers without a cluster
# that holds the whole mix within reach
metal-reach-bad:
	rm -rf $(METAL_BAD)/reach
	mkdir -p $(METAL_BAD)/reach
	python3 scripts/drop_cluster.py $(METAL_FINAL_DEF) W3 $(METAL_BAD)/reach/no_kind.def --kind AND3x1
	@if $(METAL_REACH) $(METAL_BAD)/reach/no_kind.def > $(METAL_BAD)/reach/no_kind.log 2>&1; then \
	  echo "metal-reach-bad: the no_kind case passed, but should have failed"; exit 1; \
	fi
	@grep '^FAIL' $(METAL_BAD)/reach/no_kind.log
	@grep -q '^FAIL: cluster W3 has no unused AND3x1' $(METAL_BAD)/reach/no_kind.log || \
	  { echo "metal-reach-bad: the no_kind case failed, but not on W3's mix"; exit 1; }
	@grep -q '^FAIL: [0-9]* registers are farther' $(METAL_BAD)/reach/no_kind.log || \
	  { echo "metal-reach-bad: the no_kind case failed, but not on the reach"; exit 1; }
	@echo "metal-reach-bad: the bad input failed, as it should"

# Release 1.3's routing against release 1.2's: no cell, pin or supply wire changed, shapes only on the layers
# that the integration notes allow (section Fixes in metal), and at most as many nets moved aside as the sign-off
# goal allows beyond the 9 changed nets
METAL_LAYERS := M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6,V6,M7
METAL_MAX_MOVED ?= 3
METAL_ROUTES = python3 scripts/compare_routes.py --lef $(PNR_LEF_DIR)/asap7_tech_1x_201209.lef \
	--layers $(METAL_LAYERS) --max-moved $(METAL_MAX_MOVED)
metal-routes:
	$(METAL_ROUTES) $(SPARES_FINAL_DEF) $(METAL_FINAL_DEF)

# Each part of the check seen to fail: the allowed layers without M2, and a fill cell moved by one site
metal-routes-bad:
	rm -rf $(METAL_BAD)/routes
	mkdir -p $(METAL_BAD)/routes
	@if $(METAL_ROUTES:$(METAL_LAYERS)=$(subst M2$(comma),,$(METAL_LAYERS))) $(SPARES_FINAL_DEF) $(METAL_FINAL_DEF) \
	    > $(METAL_BAD)/routes/layers.log 2>&1; then \
	  echo "metal-routes-bad: the layers case passed, but should have failed"; exit 1; \
	fi
	@grep '^FAIL: shapes changed on layers outside' $(METAL_BAD)/routes/layers.log || \
	  { echo "metal-routes-bad: the layers case failed, but not on M2"; exit 1; }
	awk 'done == 0 && /^ *- FILLER/ { sub(/\( [0-9]+ /, "( 54 "); done = 1 } { print }' $(METAL_FINAL_DEF) \
	  > $(METAL_BAD)/routes/fill.def
	@if $(METAL_ROUTES) $(SPARES_FINAL_DEF) $(METAL_BAD)/routes/fill.def > $(METAL_BAD)/routes/fill.log 2>&1; then \
	  echo "metal-routes-bad: the fill case passed, but should have failed"; exit 1; \
	fi
	@grep '^FAIL: the COMPONENTS sections differ' $(METAL_BAD)/routes/fill.log || \
	  { echo "metal-routes-bad: the fill case failed, but not on the cells"; exit 1; }
	@echo "metal-routes-bad: both bad inputs failed, as they should"

# Views of release 1.3 against those of release 1.2: the abstract must stay, and the patch may move a port's
# timing only by the coupling of its wires (integration notes, section Release 1.3)
metal-release-compare:
	$(SPARES_RELEASE_COMPARE) --old $(SPARES_VIEWS_DIR) --new $(METAL_VIEWS_DIR)

# Release 1.3's netlist view against release 1.2's: the same instances, and only the pins that the patch names
# on other nets
METAL_NETLIST_COMPARE = python3 scripts/compare_netlists.py --patch metal/patch.txt
metal-netlist-compare:
	$(METAL_NETLIST_COMPARE) $(SPARES_VIEWS_DIR)/$(TOP).v $(METAL_VIEWS_DIR)/$(TOP).v

# Each part of the check seen to fail: an old cell's input moved to a patch net, and a spare input that the
# patch names left on its hold net
metal-netlist-compare-bad:
	rm -rf $(METAL_BAD)/netlist
	mkdir -p $(METAL_BAD)/netlist
	python3 scripts/edit_netlist.py $(METAL_VIEWS_DIR)/$(TOP).v $(METAL_BAD)/netlist/moved.v \
	  --move _05755_ A free_low_read
	python3 scripts/edit_netlist.py $(METAL_VIEWS_DIR)/$(TOP).v $(METAL_BAD)/netlist/held.v \
	  --move spare_W3_OR2x2_2 B spare_W3_hold_net_2
	@for case in moved held; do \
	  if $(METAL_NETLIST_COMPARE) $(SPARES_VIEWS_DIR)/$(TOP).v $(METAL_BAD)/netlist/$$case.v \
	      > $(METAL_BAD)/netlist/$$case.log 2>&1; then \
	    echo "metal-netlist-compare-bad: the $$case case passed, but should have failed"; exit 1; \
	  fi; \
	  grep '^FAIL' $(METAL_BAD)/netlist/$$case.log; \
	done
	@grep -q "^FAIL: old instances' pins moved" $(METAL_BAD)/netlist/moved.log || \
	  { echo "metal-netlist-compare-bad: the moved case failed, but not on the moved pin"; exit 1; }
	@grep -q "^FAIL: pins that the patch names" $(METAL_BAD)/netlist/held.log || \
	  { echo "metal-netlist-compare-bad: the held case failed, but not on the patch's pin"; exit 1; }
	@echo "metal-netlist-compare-bad: both bad inputs failed, as they should"

# Picture of release 1.3's patch on its layout, committed under runs/images
.PHONY: metal-image
metal-image: $(METAL_FINAL_DEF)
	mkdir -p build/metal/images build/metal/logs
	LEF_FILES="$(PNR_LEFS)" OLD_DEF=$(SPARES_FINAL_DEF) NEW_DEF=$(METAL_FINAL_DEF) \
	  OUT_FILE=build/metal/images/patch.png \
	  $(PNR_KLAYOUT) -zz -r scripts/patch_picture.py \
	  > build/metal/logs/patch_picture.log 2>&1 || { tail -20 build/metal/logs/patch_picture.log; exit 1; }
	cat build/metal/logs/patch_picture.log
	magick build/metal/images/patch.png -colors 256 build/metal/images/patch_small.png
	cp build/metal/images/patch_small.png runs/images/metal.png


# Release 2.0: the 1.2 GHz grade of release 1.3, built through the whole flow again from its own sources:
# rtl_1g2/ (release 1.3's RTL as whole files, with the grade's timing changes), constraints/ardmore_ecs_1g2_*.sdc,
# flow_1g2/ and design_1g2.json. Each step runs this Makefile's own rule for release 1.0 in a make of its own,
# with the grade's sources and build folder build/1g2. The bench is release 1.3's, built from its patched copy
# (make metal-src), run against the grade's RTL.
GRADE_DIR := build/1g2
GRADE_RTL := $(sort $(wildcard rtl_1g2/*.sv))
GRADE_SYNTH_VT ?= LVT RVT SLVT
GRADE_SIGNOFF_CONFIG := signoff/$(TOP)_1g2.toml
GRADE_FINAL_DEF := $(GRADE_DIR)/pnr/final/6_final.def
GRADE_FINAL_NETLIST := $(GRADE_DIR)/pnr/results/6_final.v
GRADE_FINAL_CHAINS := $(GRADE_DIR)/pnr/results/scan_chains.txt
GRADE_VARS = RTL_FILES="$(GRADE_RTL)" SYNTH_DIR=$(GRADE_DIR)/synth SYNTH_SDC=constraints/$(TOP)_1g2_func.sdc \
	SYNTH_VT="$(GRADE_SYNTH_VT)" EQ_DIR=$(GRADE_DIR)/eq PNR_DIR=$(GRADE_DIR)/pnr PNR_FLOW_DIR=flow_1g2 \
	PNR_NETLIST=$(GRADE_DIR)/synth/$(TOP).v PNR_SDC=constraints/$(TOP)_1g2_flow.sdc \
	PNR_LIMITS=signoff/$(TOP)_1g2.limits.toml PLACED_NETLIST=$(GRADE_DIR)/pnr/results/3_place.v \
	PLACED_DEF=$(GRADE_DIR)/pnr/results/3_place.def PLACED_VERILOG=$(GRADE_DIR)/pnr/results/3_place.v \
	CHECK_VT="LVT RVT SLVT" ECO_SYNTHESIS=1 METAL_SYNTHESIS=1 \
	SDC_CHECK_FILES="$(foreach mode,func shift flow,constraints/$(TOP)_1g2_$(mode).sdc)"
GRADE_STEPS := synth sdc-check equiv-synth floorplan place cts grt route final equiv-placed pnr-images \
	pnr-routed-image vt-share floorplan-check
.PHONY: $(addprefix grade-,$(GRADE_STEPS)) grade-bench grade-lint ci-grade-signoff-function ci-grade-early \
	ci-grade-signoff-lock

$(addprefix grade-,$(GRADE_STEPS)): grade-%:
	$(MAKE) --no-print-directory $* $(GRADE_VARS)

grade-lint:
	$(MAKE) --no-print-directory lint RTL_FILES="$(GRADE_RTL)"

# The locked bench of release 1.3 against the grade's RTL, at 4 and at 2 engines and the grade's period
grade-bench: $(METAL_STAMP)
	$(MAKE) --no-print-directory -C $(METAL_SRC) bench bench-n2 RTL_FILES="$(abspath $(GRADE_RTL))" \
	  BENCH_DIR=build/tb_1g2 BENCH_PERIOD_NS=0.833

ci-grade-signoff-lock:
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design -j 8 --out $(CI_DIR)/grade_lock

ci-grade-signoff-function: $(METAL_STAMP)
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/grade_function

# The grade's constraints and taps on its placed design
ci-grade-early: grade-place
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_DIR)/pnr/results/3_place.def --out $(CI_DIR)/grade_early

# Release 2.0's hand-off views and the project's own checks on its layout
GRADE_CHECK_DIR := $(GRADE_DIR)/checks
GRADE_VIEWS_DIR := $(GRADE_DIR)/views
GRADE_VIEWS_ARGS = $(GRADE_VARS) VIEWS_ODB=$(GRADE_DIR)/pnr/results/6_final.odb VIEWS_DIR=$(GRADE_VIEWS_DIR) \
	VIEWS_CHAINS=$(GRADE_FINAL_CHAINS) VIEWS_VT="LVT RVT SLVT" VIEWS_CONSTRAINTS=constraints/$(TOP)_1g2 \
	VIEWS_UNCHAINED='spare_*' SCAN_UNCHAINED='spare_*'
.PHONY: grade-views grade-own-checks

grade-views: grade-final
	$(MAKE) --no-print-directory views $(GRADE_VIEWS_ARGS)

grade-own-checks: grade-final
	@failed=0; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(GRADE_FINAL_NETLIST) SCAN_CHAINS=$(GRADE_FINAL_CHAINS) \
	  SCAN_UNCHAINED='spare_*' CHECK_DIR=$(GRADE_CHECK_DIR) || failed=1; \
	$(MAKE) --no-print-directory reset-x reset-x-placed RESET_RTL="$(GRADE_RTL)" \
	  RESET_SYNTH_NETLIST=$(GRADE_DIR)/synth/$(TOP).v RESET_PLACED_NETLIST=$(GRADE_FINAL_NETLIST) \
	  CHECK_DIR=$(GRADE_CHECK_DIR) || failed=1; \
	$(MAKE) --no-print-directory vt-share VT_DEF=$(GRADE_FINAL_DEF) || failed=1; \
	$(MAKE) --no-print-directory floorplan-check $(GRADE_VARS) FLOORPLAN_DEF=$(GRADE_FINAL_DEF) \
	  FLOORPLAN_CHAINS=$(GRADE_FINAL_CHAINS) FLOORPLAN_UNCHAINED='spare_*' || failed=1; \
	$(MAKE) --no-print-directory orientation-check $(GRADE_VIEWS_ARGS) || failed=1; \
	$(MAKE) --no-print-directory grade-spares-reach || failed=1; \
	$(MAKE) --no-print-directory grade-release-compare || failed=1; \
	$(MAKE) --no-print-directory grade-bench || failed=1; \
	echo "release 2.0 own checks: $$([ $$failed -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$failed

# Release 2.0's spare clusters, planned on the legalized placement and placed by the flow
# (flow_1g2/spare_cells.tcl), checked against the reach and mix of release 1.2
GRADE_SPARES_DEF ?= $(GRADE_FINAL_DEF)
GRADE_SPARES_BAD := $(GRADE_DIR)/checks/spares_bad
.PHONY: grade-spares-reach grade-spares-reach-bad
grade-spares-reach:
	$(SPARES_REACH) $(GRADE_SPARES_DEF)

# Each part of the check seen to fail: the cluster nearest to the most registers taken out, and the first
# cluster without its full adder. The cluster names come from the grade's own plan, so they are read from
# the check's table of the good layout.
grade-spares-reach-bad:
	rm -rf $(GRADE_SPARES_BAD)
	mkdir -p $(GRADE_SPARES_BAD)
	$(SPARES_REACH) $(GRADE_SPARES_DEF) > $(GRADE_SPARES_BAD)/good.log || \
	  { cat $(GRADE_SPARES_BAD)/good.log; echo "grade-spares-reach-bad: the good layout fails already"; exit 1; }
	@awk '/^spares-reach: clusters/ { table = 1; next } /^spares-reach: .nearest/ { table = 0 } \
	  table && $$1 != "name" { if (first == "") first = $$1; if ($$6 + 0 > most) { most = $$6 + 0; busiest = $$1 } } \
	  END { if (busiest == "" || first == "") exit 1; print busiest, first }' \
	  $(GRADE_SPARES_BAD)/good.log > $(GRADE_SPARES_BAD)/clusters.txt || \
	  { echo "grade-spares-reach-bad: no cluster table in $(GRADE_SPARES_BAD)/good.log"; exit 1; }
	read busiest first < $(GRADE_SPARES_BAD)/clusters.txt; \
	python3 scripts/drop_cluster.py $(GRADE_SPARES_DEF) $$busiest $(GRADE_SPARES_BAD)/no_cluster.def && \
	python3 scripts/drop_cluster.py $(GRADE_SPARES_DEF) $$first $(GRADE_SPARES_BAD)/no_kind.def --kind FAx1
	@for case in no_cluster no_kind; do \
	  if $(SPARES_REACH) $(GRADE_SPARES_BAD)/$$case.def > $(GRADE_SPARES_BAD)/$$case.log 2>&1; then \
	    echo "grade-spares-reach-bad: the $$case case passed, but should have failed"; exit 1; \
	  fi; \
	  grep '^FAIL' $(GRADE_SPARES_BAD)/$$case.log; \
	done
	@grep -q '^FAIL: [0-9]* registers are farther' $(GRADE_SPARES_BAD)/no_cluster.log || \
	  { echo "grade-spares-reach-bad: the no_cluster case failed, but not on the reach"; exit 1; }
	@grep -q "^FAIL: cluster $$(cut -d' ' -f2 $(GRADE_SPARES_BAD)/clusters.txt) is incomplete" \
	  $(GRADE_SPARES_BAD)/no_kind.log || \
	  { echo "grade-spares-reach-bad: the no_kind case failed, but not on the cluster's mix"; exit 1; }
	@echo "grade-spares-reach-bad: both bad inputs failed, as they should"

# Hold buffers of the grade's routed design by the kind of path they serve, at FF
.PHONY: grade-hold-classes
grade-hold-classes: VIEWS_VT = LVT RVT SLVT
grade-hold-classes: $(GRADE_FINAL_DEF)
	HOLD_LEFS="$(PNR_LEFS)" HOLD_LIBS="$(call views_libs,FF)" HOLD_DEF=$(GRADE_FINAL_DEF) HOLD_SDC=constraints/$(TOP)_1g2_flow.sdc \
	  HOLD_SPEF=$(GRADE_DIR)/pnr/results/6_final.spef HOLD_CHAINS=$(GRADE_FINAL_CHAINS) \
	  openroad -no_init -no_splash -threads 4 -exit flow_1g2/report_hold_classes.tcl 2>&1 \
	  | grep -v '^\[INFO\|^\[WARNING STA-1212' | tee $(GRADE_DIR)/pnr/reports/hold_classes.rpt; exit $${PIPESTATUS[0]}

# The flow's timing of the grade's routed design against sign-off's, on sign-off's worst endpoints of each
# mode, corner and check. Both read the same netlist and constraints, the flow with its own extraction and
# sign-off with its own libraries and SPEF of each corner from the run in GRADE_CORRELATION_RUN.
GRADE_CORRELATION_RUN ?= build/signoff/$(TOP)_1g2
GRADE_CORRELATION_DIR := $(GRADE_DIR)/timing/correlation
GRADE_CORRELATION_BELOW_PS ?= 200
grade_corner_libs = $(wildcard $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))) \
	$(ASAP7_LIB_DIR)/fakeram7_256x256.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib
GRADE_CORRELATION_CASES := func:SS:max func:SS:min func:FF:min func:FF:max shift:SS:max shift:FF:min
.PHONY: grade-correlation
grade-correlation: $(GRADE_FINAL_DEF)
	@mkdir -p $(GRADE_CORRELATION_DIR)
	@failed=0; \
	for case in $(GRADE_CORRELATION_CASES); do \
	  IFS=: read mode corner delay <<< "$$case"; \
	  libs="$$([ $$corner = SS ] && echo '$(call grade_corner_libs,SS)' || echo '$(call grade_corner_libs,FF)')"; \
	  base=$(GRADE_CORRELATION_DIR)/$${mode}_$${corner}_$${delay}; \
	  CLASS_LIBS="$$libs" CLASS_LEFS="$(PNR_LEFS)" CLASS_DEF=$(GRADE_FINAL_DEF) \
	    CLASS_SPEF=$(GRADE_DIR)/pnr/results/6_final.spef CLASS_SDC=constraints/$(TOP)_1g2_$$mode.sdc \
	    CLASS_DELAY=$$delay CLASS_BELOW_PS=$(GRADE_CORRELATION_BELOW_PS) CLASS_LIST=$$base.flow.tsv \
	    openroad -no_init -no_splash -threads 2 -exit scripts/endpoint_classes.tcl > $$base.flow.log 2>&1 & \
	  signoff_libs=$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' \
	    $(GRADE_CORRELATION_RUN)/timing/$$mode/$$corner/sta.tcl | tr -d '"'); \
	  [ -n "$$signoff_libs" ] || { echo "grade-correlation: no libraries in sign-off's $$mode $$corner session"; exit 1; }; \
	  CLASS_LIBS="$$signoff_libs" CLASS_ODB=$(GRADE_CORRELATION_RUN)/layout/final.odb \
	    CLASS_SPEF=$(GRADE_CORRELATION_RUN)/parasitics/$$corner.spef CLASS_SDC=constraints/$(TOP)_1g2_$$mode.sdc \
	    CLASS_DELAY=$$delay CLASS_BELOW_PS=$(GRADE_CORRELATION_BELOW_PS) CLASS_LIST=$$base.signoff.tsv \
	    openroad -no_init -no_splash -threads 2 -exit scripts/endpoint_classes.tcl > $$base.signoff.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || failed=1; done; \
	[ $$failed -eq 0 ] || { echo "grade-correlation: a timing session failed, logs in $(GRADE_CORRELATION_DIR)"; exit 1; }
	python3 scripts/correlate_timing.py --below $(GRADE_CORRELATION_BELOW_PS) \
	  $(foreach case,$(GRADE_CORRELATION_CASES),--case $(subst :,_,$(case)) \
	  $(GRADE_CORRELATION_DIR)/$(subst :,_,$(case)).flow.tsv $(GRADE_CORRELATION_DIR)/$(subst :,_,$(case)).signoff.tsv) \
	  | tee $(GRADE_CORRELATION_DIR)/correlation.txt

# Release 2.0's views against release 1.3's: the abstract's outline and pins must be equal, so that either grade
# drops into the chip's slot; what changed in the models and constraints is listed
GRADE_RELEASE_COMPARE = python3 scripts/compare_releases.py --abstract-only
GRADE_BAD := $(GRADE_DIR)/checks/release_bad
.PHONY: grade-release-compare grade-release-compare-bad
grade-release-compare:
	$(GRADE_RELEASE_COMPARE) --old $(METAL_VIEWS_DIR) --new $(GRADE_VIEWS_DIR)

# The check seen to fail: an ingest pin moved in the grade's abstract
grade-release-compare-bad:
	rm -rf $(GRADE_BAD)
	mkdir -p $(GRADE_BAD)
	cp $(GRADE_VIEWS_DIR)/$(TOP)* $(GRADE_BAD)/
	python3 scripts/move_lef_pin.py $(GRADE_VIEWS_DIR)/$(TOP).lef 's_axis_tvalid' $(GRADE_BAD)/$(TOP).lef
	@if $(GRADE_RELEASE_COMPARE) --old $(METAL_VIEWS_DIR) --new $(GRADE_BAD) > $(GRADE_BAD)/pin.log 2>&1; then \
	  echo "grade-release-compare-bad: the moved pin passed, but should have failed"; exit 1; \
	fi
	@grep '^FAIL' $(GRADE_BAD)/pin.log
	@grep -q '^FAIL: LEF pins changed' $(GRADE_BAD)/pin.log || \
	  { echo "grade-release-compare-bad: the case failed, but not on the pin"; exit 1; }
	@echo "grade-release-compare-bad: the moved pin failed, as it should"

# Pictures of release 2.0, committed under runs/images: the placement with the five worst setup paths of the
# sign-off run in GRADE_CORRELATION_RUN, and the congestion map of the global route
GRADE_IMAGES := $(GRADE_DIR)/images
.PHONY: grade-images
grade-images: $(GRADE_FINAL_DEF) grade-pnr-images
	@mkdir -p $(GRADE_IMAGES)
	signoff_libs=$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' \
	  $(GRADE_CORRELATION_RUN)/timing/func/SS/sta.tcl | tr -d '"'); \
	[ -n "$$signoff_libs" ] || { echo "grade-images: no libraries in sign-off's func SS session"; exit 1; }; \
	CLASS_LIBS="$$signoff_libs" CLASS_ODB=$(GRADE_CORRELATION_RUN)/layout/final.odb \
	  CLASS_SPEF=$(GRADE_CORRELATION_RUN)/parasitics/SS.spef CLASS_SDC=constraints/$(TOP)_1g2_func.sdc \
	  CLASS_BELOW_PS=$(GRADE_CORRELATION_BELOW_PS) CLASS_LIST=$(GRADE_IMAGES)/worst_setup.tsv \
	  CLASS_PATHS=$(GRADE_IMAGES)/worst_paths.tsv CLASS_PATH_COUNT=5 \
	  openroad -no_init -no_splash -threads 4 -exit scripts/endpoint_classes.tcl > $(GRADE_IMAGES)/worst_setup.log 2>&1 \
	  || { tail -20 $(GRADE_IMAGES)/worst_setup.log; exit 1; }
	LEF_FILES="$(PNR_LEFS)" DEF_FILE=$(GRADE_FINAL_DEF) PATHS=$(GRADE_IMAGES)/worst_paths.tsv \
	  OUT_FILE=$(GRADE_IMAGES)/paths.png TITLE="Release 2.0 at 1.2 GHz: five worst setup paths at SS" \
	  $(PNR_KLAYOUT) -zz -r scripts/path_picture.py > $(GRADE_IMAGES)/paths.log 2>&1 \
	  || { tail -20 $(GRADE_IMAGES)/paths.log; exit 1; }
	cat $(GRADE_IMAGES)/paths.log
	magick $(GRADE_IMAGES)/paths.png -resize 800x -colors 256 runs/images/grade_paths.png
	magick $(GRADE_DIR)/pnr/images/grt_congestion.png -resize 700x -colors 256 runs/images/grade_congestion.png

# Release 2.0's power by corner and threshold voltage, with the activity and the parasitics of each corner of
# the sign-off run in GRADE_CORRELATION_RUN (its TT figures equal sign-off's own)
GRADE_POWER_DIR := $(GRADE_DIR)/power
.PHONY: grade-power
grade-power:
	@mkdir -p $(GRADE_POWER_DIR)
	@failed=0; \
	for corner in SS TT FF; do \
	  POWER_RUN=$(GRADE_CORRELATION_RUN) POWER_CORNER=$$corner POWER_TABLE=$(GRADE_POWER_DIR)/$$corner.tsv \
	    openroad -no_init -no_splash -threads 2 -exit scripts/power_corner.tcl > $(GRADE_POWER_DIR)/$$corner.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || failed=1; done; \
	[ $$failed -eq 0 ] || { echo "grade-power: a corner failed, logs in $(GRADE_POWER_DIR)"; exit 1; }
	@for corner in SS TT FF; do \
	  echo "grade-power: $$corner"; python3 scripts/power_by_vt.py $(GRADE_POWER_DIR)/$$corner.tsv || exit 1; \
	done | tee $(GRADE_POWER_DIR)/power.txt

# Release 2.0's port timing against release 1.3's at each corner, by interface, from each views check's flat timing
.PHONY: grade-port-compare
grade-port-compare:
	@for corner in ss ff; do \
	  echo "grade-port-compare: $$corner"; \
	  python3 scripts/compare_ports.py --old $(METAL_VIEWS_DIR)/work/flat_$$corner.tsv \
	    --new $(GRADE_VIEWS_DIR)/work/flat_$$corner.tsv || exit 1; \
	done

# Release 3.0: release 1.3's function at the 1.0 GHz targets in the compact slot of 254.172 x 196.2 um. It is
# synthesized from release 1.3's own RTL, the patched copy that make metal-src writes (no third copy of the RTL),
# with release 1.0's constraints, and laid out with flow_compact/ and design_compact.json in build/compact. Each
# step runs this Makefile's own rule for release 1.0 in a make of its own, as for release 2.0.
COMPACT_DIR ?= build/compact
COMPACT_SIGNOFF_CONFIG := signoff/$(TOP)_compact.toml
COMPACT_FINAL_DEF = $(COMPACT_DIR)/pnr/final/6_final.def
COMPACT_FINAL_NETLIST = $(COMPACT_DIR)/pnr/results/6_final.v
COMPACT_FINAL_CHAINS = $(COMPACT_DIR)/pnr/results/scan_chains.txt
# The layout repeats exactly only at one thread count, and release 3.0 was closed at 8
COMPACT_PNR_THREADS ?= 8
COMPACT_VARS = RTL_FILES="$(METAL_RTL)" SYNTH_DIR=build/compact/synth SYNTH_SDC=constraints/$(TOP)_func.sdc \
	PNR_THREADS=$(COMPACT_PNR_THREADS) \
	SYNTH_VT="LVT RVT" EQ_DIR=$(COMPACT_DIR)/eq PNR_DIR=$(COMPACT_DIR)/pnr PNR_FLOW_DIR=flow_compact \
	PNR_NETLIST=build/compact/synth/$(TOP).v PNR_SDC=constraints/$(TOP)_flow.sdc \
	PNR_LIMITS=signoff/$(TOP)_compact.limits.toml PLACED_NETLIST=$(COMPACT_DIR)/pnr/results/3_place.v \
	PLACED_DEF=$(COMPACT_DIR)/pnr/results/3_place.def PLACED_VERILOG=$(COMPACT_DIR)/pnr/results/3_place.v \
	CHECK_VT="LVT RVT" ECO_SYNTHESIS=1 METAL_SYNTHESIS=1
COMPACT_STEPS := synth sdc-check equiv-synth floorplan place place-check cts grt route final equiv-placed pnr-images \
	pnr-routed-image vt-share floorplan-check
.PHONY: $(addprefix compact-,$(COMPACT_STEPS))

$(addprefix compact-,$(COMPACT_STEPS)): compact-%: $(METAL_STAMP)
	$(MAKE) --no-print-directory $* $(COMPACT_VARS)
# Release 3.0's hand-off views and the project's own checks on its layout
COMPACT_CHECK_DIR := $(COMPACT_DIR)/checks
COMPACT_VIEWS_DIR := $(COMPACT_DIR)/views
COMPACT_VIEWS_ARGS = $(COMPACT_VARS) VIEWS_ODB=$(COMPACT_DIR)/pnr/results/6_final.odb VIEWS_DIR=$(COMPACT_VIEWS_DIR) \
	VIEWS_CHAINS=$(COMPACT_FINAL_CHAINS) VIEWS_VT="LVT RVT" VIEWS_CONSTRAINTS=constraints/$(TOP) \
	VIEWS_UNCHAINED='spare_*' SCAN_UNCHAINED='spare_*'
.PHONY: compact-views compact-own-checks

compact-views: compact-final
	$(MAKE) --no-print-directory views $(COMPACT_VIEWS_ARGS)

compact-own-checks: compact-final
	@failed=0; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(COMPACT_FINAL_NETLIST) SCAN_CHAINS=$(COMPACT_FINAL_CHAINS) \
	  SCAN_UNCHAINED='spare_*' CHECK_DIR=$(COMPACT_CHECK_DIR) || failed=1; \
	$(MAKE) --no-print-directory reset-x reset-x-placed RESET_RTL="$(METAL_RTL)" \
	  RESET_SYNTH_NETLIST=$(COMPACT_DIR)/synth/$(TOP).v RESET_PLACED_NETLIST=$(COMPACT_FINAL_NETLIST) \
	  CHECK_DIR=$(COMPACT_CHECK_DIR) || failed=1; \
	$(MAKE) --no-print-directory vt-share VT_DEF=$(COMPACT_FINAL_DEF) || failed=1; \
	$(MAKE) --no-print-directory floorplan-check $(COMPACT_VARS) FLOORPLAN_DEF=$(COMPACT_FINAL_DEF) \
	  FLOORPLAN_CHAINS=$(COMPACT_FINAL_CHAINS) FLOORPLAN_UNCHAINED='spare_*' || failed=1; \
	$(MAKE) --no-print-directory orientation-check $(COMPACT_VIEWS_ARGS) || failed=1; \
	$(MAKE) --no-print-directory compact-spares-reach || failed=1; \
	$(MAKE) --no-print-directory compact-release-compare || failed=1; \
	$(MAKE) --no-print-directory compact-bench || failed=1; \
	echo "release 3.0 own checks: $$([ $$failed -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$failed

# Release 3.0's spare clusters, planned on the legalized placement and placed by the flow
# (flow_compact/spare_cells.tcl), checked against the reach and mix of release 1.2
COMPACT_SPARES_DEF ?= $(COMPACT_FINAL_DEF)
COMPACT_SPARES_BAD := $(COMPACT_DIR)/checks/spares_bad
.PHONY: compact-spares-reach compact-spares-reach-bad
compact-spares-reach:
	$(SPARES_REACH) $(COMPACT_SPARES_DEF)

# Each part of the check seen to fail: the cluster nearest to the most registers taken out, and the first
# cluster without its full adder. The cluster names come from the compact layout's own plan, so they are read from
# the check's table of the good layout.
compact-spares-reach-bad:
	rm -rf $(COMPACT_SPARES_BAD)
	mkdir -p $(COMPACT_SPARES_BAD)
	$(SPARES_REACH) $(COMPACT_SPARES_DEF) > $(COMPACT_SPARES_BAD)/good.log || \
	  { cat $(COMPACT_SPARES_BAD)/good.log; echo "compact-spares-reach-bad: the good layout fails already"; exit 1; }
	@awk '/^spares-reach: clusters/ { table = 1; next } /^spares-reach: .nearest/ { table = 0 } \
	  table && $$1 != "name" { if (first == "") first = $$1; if ($$6 + 0 > most) { most = $$6 + 0; busiest = $$1 } } \
	  END { if (busiest == "" || first == "") exit 1; print busiest, first }' \
	  $(COMPACT_SPARES_BAD)/good.log > $(COMPACT_SPARES_BAD)/clusters.txt || \
	  { echo "compact-spares-reach-bad: no cluster table in $(COMPACT_SPARES_BAD)/good.log"; exit 1; }
	read busiest first < $(COMPACT_SPARES_BAD)/clusters.txt; \
	python3 scripts/drop_cluster.py $(COMPACT_SPARES_DEF) $$busiest $(COMPACT_SPARES_BAD)/no_cluster.def && \
	python3 scripts/drop_cluster.py $(COMPACT_SPARES_DEF) $$first $(COMPACT_SPARES_BAD)/no_kind.def --kind FAx1
	@for case in no_cluster no_kind; do \
	  if $(SPARES_REACH) $(COMPACT_SPARES_BAD)/$$case.def > $(COMPACT_SPARES_BAD)/$$case.log 2>&1; then \
	    echo "compact-spares-reach-bad: the $$case case passed, but should have failed"; exit 1; \
	  fi; \
	  grep '^FAIL' $(COMPACT_SPARES_BAD)/$$case.log; \
	done
	@grep -q '^FAIL: [0-9]* registers are farther' $(COMPACT_SPARES_BAD)/no_cluster.log || \
	  { echo "compact-spares-reach-bad: the no_cluster case failed, but not on the reach"; exit 1; }
	@grep -q "^FAIL: cluster $$(cut -d' ' -f2 $(COMPACT_SPARES_BAD)/clusters.txt) is incomplete" \
	  $(COMPACT_SPARES_BAD)/no_kind.log || \
	  { echo "compact-spares-reach-bad: the no_kind case failed, but not on the cluster's mix"; exit 1; }
	@echo "compact-spares-reach-bad: both bad inputs failed, as they should"

# Hold buffers of the compact layout's routed design by the kind of path they serve, at FF
.PHONY: compact-hold-classes
compact-hold-classes: VIEWS_VT = LVT RVT
compact-hold-classes: $(COMPACT_FINAL_DEF)
	HOLD_LEFS="$(PNR_LEFS)" HOLD_LIBS="$(call views_libs,FF)" HOLD_DEF=$(COMPACT_FINAL_DEF) HOLD_SDC=constraints/$(TOP)_flow.sdc \
	  HOLD_SPEF=$(COMPACT_DIR)/pnr/results/6_final.spef HOLD_CHAINS=$(COMPACT_FINAL_CHAINS) \
	  openroad -no_init -no_splash -threads 4 -exit flow_compact/report_hold_classes.tcl 2>&1 \
	  | grep -v '^\[INFO\|^\[WARNING STA-1212' | tee $(COMPACT_DIR)/pnr/reports/hold_classes.rpt; exit $${PIPESTATUS[0]}

# The flow's timing of the compact layout's routed design against sign-off's, on sign-off's worst endpoints of each
# mode, corner and check. Both read the same netlist and constraints, the flow with its own extraction and
# sign-off with its own libraries and SPEF of each corner from the run in COMPACT_CORRELATION_RUN.
COMPACT_CORRELATION_RUN ?= build/signoff/$(TOP)_compact
COMPACT_CORRELATION_DIR := $(COMPACT_DIR)/timing/correlation
COMPACT_CORRELATION_BELOW_PS ?= 200
compact_corner_libs = $(wildcard $(foreach vt,LVT RVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))) \
	$(ASAP7_LIB_DIR)/fakeram7_256x256.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib
COMPACT_CORRELATION_CASES := func:SS:max func:SS:min func:FF:min func:FF:max shift:SS:max shift:FF:min
.PHONY: compact-correlation
compact-correlation: $(COMPACT_FINAL_DEF)
	@mkdir -p $(COMPACT_CORRELATION_DIR)
	@failed=0; \
	for case in $(COMPACT_CORRELATION_CASES); do \
	  IFS=: read mode corner delay <<< "$$case"; \
	  libs="$$([ $$corner = SS ] && echo '$(call compact_corner_libs,SS)' || echo '$(call compact_corner_libs,FF)')"; \
	  base=$(COMPACT_CORRELATION_DIR)/$${mode}_$${corner}_$${delay}; \
	  CLASS_LIBS="$$libs" CLASS_LEFS="$(PNR_LEFS)" CLASS_DEF=$(COMPACT_FINAL_DEF) \
	    CLASS_SPEF=$(COMPACT_DIR)/pnr/results/6_final.spef CLASS_SDC=constraints/$(TOP)_$$mode.sdc \
	    CLASS_DELAY=$$delay CLASS_BELOW_PS=$(COMPACT_CORRELATION_BELOW_PS) CLASS_LIST=$$base.flow.tsv \
	    openroad -no_init -no_splash -threads 2 -exit scripts/endpoint_classes.tcl > $$base.flow.log 2>&1 & \
	  signoff_libs=$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' \
	    $(COMPACT_CORRELATION_RUN)/timing/$$mode/$$corner/sta.tcl | tr -d '"'); \
	  [ -n "$$signoff_libs" ] || { echo "compact-correlation: no libraries in sign-off's $$mode $$corner session"; exit 1; }; \
	  CLASS_LIBS="$$signoff_libs" CLASS_ODB=$(COMPACT_CORRELATION_RUN)/layout/final.odb \
	    CLASS_SPEF=$(COMPACT_CORRELATION_RUN)/parasitics/$$corner.spef CLASS_SDC=constraints/$(TOP)_$$mode.sdc \
	    CLASS_DELAY=$$delay CLASS_BELOW_PS=$(COMPACT_CORRELATION_BELOW_PS) CLASS_LIST=$$base.signoff.tsv \
	    openroad -no_init -no_splash -threads 2 -exit scripts/endpoint_classes.tcl > $$base.signoff.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || failed=1; done; \
	[ $$failed -eq 0 ] || { echo "compact-correlation: a timing session failed, logs in $(COMPACT_CORRELATION_DIR)"; exit 1; }
	python3 scripts/correlate_timing.py --below $(COMPACT_CORRELATION_BELOW_PS) \
	  $(foreach case,$(COMPACT_CORRELATION_CASES),--case $(subst :,_,$(case)) \
	  $(COMPACT_CORRELATION_DIR)/$(subst :,_,$(case)).flow.tsv $(COMPACT_CORRELATION_DIR)/$(subst :,_,$(case)).signoff.tsv) \
	  | tee $(COMPACT_CORRELATION_DIR)/correlation.txt

# Release 3.0's abstract against release 1.3's: the outline and the pin positions change with the slot, the pins,
# their layers and edges and the order of the east groups must not
COMPACT_RELEASE_COMPARE = python3 scripts/compare_outline.py
COMPACT_BAD := $(COMPACT_DIR)/checks/release_bad
.PHONY: compact-release-compare compact-release-compare-bad
compact-release-compare:
	$(COMPACT_RELEASE_COMPARE) --old $(METAL_VIEWS_DIR)/$(TOP).lef --new $(COMPACT_VIEWS_DIR)/$(TOP).lef

# The check seen to fail: an ingest pin moved to the east edge of the compact layout's abstract
compact-release-compare-bad:
	rm -rf $(COMPACT_BAD)
	mkdir -p $(COMPACT_BAD)
	python3 scripts/move_lef_pin.py $(COMPACT_VIEWS_DIR)/$(TOP).lef 's_axis_tvalid' $(COMPACT_BAD)/$(TOP).lef
	@if $(COMPACT_RELEASE_COMPARE) --old $(METAL_VIEWS_DIR)/$(TOP).lef --new $(COMPACT_BAD)/$(TOP).lef \
	    > $(COMPACT_BAD)/pin.log 2>&1; then \
	  echo "compact-release-compare-bad: the moved pin passed, but should have failed"; exit 1; \
	fi
	@grep '^FAIL' $(COMPACT_BAD)/pin.log
	@grep -q '^FAIL: 1 pins changed edge, such as s_axis_tvalid' $(COMPACT_BAD)/pin.log || \
	  { echo "compact-release-compare-bad: the case failed, but not on the pin"; exit 1; }
	@echo "compact-release-compare-bad: the moved pin failed, as it should"

# Pictures of release 3.0, committed under runs/images: the placement with the five worst setup paths of the
# sign-off run in COMPACT_CORRELATION_RUN, and the congestion map of the global route
COMPACT_IMAGES := $(COMPACT_DIR)/images
.PHONY: compact-images
compact-images: $(COMPACT_FINAL_DEF) compact-pnr-images
	@mkdir -p $(COMPACT_IMAGES)
	signoff_libs=$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' \
	  $(COMPACT_CORRELATION_RUN)/timing/func/SS/sta.tcl | tr -d '"'); \
	[ -n "$$signoff_libs" ] || { echo "compact-images: no libraries in sign-off's func SS session"; exit 1; }; \
	CLASS_LIBS="$$signoff_libs" CLASS_ODB=$(COMPACT_CORRELATION_RUN)/layout/final.odb \
	  CLASS_SPEF=$(COMPACT_CORRELATION_RUN)/parasitics/SS.spef CLASS_SDC=constraints/$(TOP)_func.sdc \
	  CLASS_BELOW_PS=$(COMPACT_CORRELATION_BELOW_PS) CLASS_LIST=$(COMPACT_IMAGES)/worst_setup.tsv \
	  CLASS_PATHS=$(COMPACT_IMAGES)/worst_paths.tsv CLASS_PATH_COUNT=5 \
	  openroad -no_init -no_splash -threads 4 -exit scripts/endpoint_classes.tcl > $(COMPACT_IMAGES)/worst_setup.log 2>&1 \
	  || { tail -20 $(COMPACT_IMAGES)/worst_setup.log; exit 1; }
	LEF_FILES="$(PNR_LEFS)" DEF_FILE=$(COMPACT_FINAL_DEF) PATHS=$(COMPACT_IMAGES)/worst_paths.tsv \
	  OUT_FILE=$(COMPACT_IMAGES)/paths.png TITLE="Release 3.0 in the compact slot: five worst setup paths at SS" \
	  $(PNR_KLAYOUT) -zz -r scripts/path_picture.py > $(COMPACT_IMAGES)/paths.log 2>&1 \
	  || { tail -20 $(COMPACT_IMAGES)/paths.log; exit 1; }
	cat $(COMPACT_IMAGES)/paths.log
	magick $(COMPACT_IMAGES)/paths.png -resize 800x -colors 256 runs/images/compact_paths.png
	magick $(COMPACT_DIR)/pnr/images/grt_congestion.png -resize 700x -colors 256 runs/images/compact_congestion.png

# Release 3.0's power by corner and threshold voltage, with the activity and the parasitics of each corner of
# the sign-off run in COMPACT_CORRELATION_RUN (its TT figures equal sign-off's own)
COMPACT_POWER_DIR := $(COMPACT_DIR)/power
.PHONY: compact-power
compact-power:
	@mkdir -p $(COMPACT_POWER_DIR)
	@failed=0; \
	for corner in SS TT FF; do \
	  POWER_RUN=$(COMPACT_CORRELATION_RUN) POWER_CORNER=$$corner POWER_TABLE=$(COMPACT_POWER_DIR)/$$corner.tsv \
	    openroad -no_init -no_splash -threads 2 -exit scripts/power_corner.tcl > $(COMPACT_POWER_DIR)/$$corner.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || failed=1; done; \
	[ $$failed -eq 0 ] || { echo "compact-power: a corner failed, logs in $(COMPACT_POWER_DIR)"; exit 1; }
	@for corner in SS TT FF; do \
	  echo "compact-power: $$corner"; python3 scripts/power_by_vt.py $(COMPACT_POWER_DIR)/$$corner.tsv || exit 1; \
	done | tee $(COMPACT_POWER_DIR)/power.txt

# Release 3.0's port timing against release 1.3's at each corner, by interface, from each views check's flat timing
.PHONY: compact-port-compare
compact-port-compare:
	@for corner in ss ff; do \
	  echo "compact-port-compare: $$corner"; \
	  python3 scripts/compare_ports.py --old $(METAL_VIEWS_DIR)/work/flat_$$corner.tsv \
	    --new $(COMPACT_VIEWS_DIR)/work/flat_$$corner.tsv || exit 1; \
	done


# The locked bench of release 1.3 against the RTL that release 3.0 builds from, at 4 and at 2 engines
.PHONY: compact-bench ci-compact-signoff-function ci-compact-early compact-lint
compact-bench: $(METAL_STAMP)
	$(MAKE) --no-print-directory -C $(METAL_SRC) bench bench-n2 RTL_FILES="$(abspath $(METAL_RTL))" \
	  BENCH_DIR=build/tb_compact

compact-lint: $(METAL_STAMP)
	$(MAKE) --no-print-directory lint RTL_FILES="$(METAL_RTL)"

ci-compact-signoff-function: $(METAL_STAMP)
	signoff run $(COMPACT_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/compact_function

# Release 3.0's constraints and taps on its placed design
ci-compact-early: compact-place
	signoff run $(COMPACT_SIGNOFF_CONFIG) --early $(COMPACT_DIR)/pnr/results/3_place.def --out $(CI_DIR)/compact_early

# Release 3.0's scan shift through the chains of its placed netlist, and the reset check on its RTL and
# synthesized netlist
.PHONY: compact-scan-shift compact-reset-x
compact-scan-shift: compact-place
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(COMPACT_DIR)/pnr/results/3_place.v \
	  SCAN_CHAINS=$(COMPACT_DIR)/pnr/results/scan_chains_place.txt CHECK_DIR=$(COMPACT_CHECK_DIR)

compact-reset-x: compact-synth
	$(MAKE) --no-print-directory reset-x RESET_RTL="$(METAL_RTL)" RESET_SYNTH_NETLIST=$(COMPACT_DIR)/synth/$(TOP).v \
	  CHECK_DIR=$(COMPACT_CHECK_DIR)

# The floorplan check takes each level's targets from its flow folder. Seen to fail, on copies of the placed
# designs, so that no other level's flow rebuilds them: release 1.0's placed design
# with release 3.0's targets, release 3.0's with release 1.0's, and release 3.0's with 600 cells of a channel
# packed into the 10 um in front of a bank's pins.
FLOORPLAN_BAD := $(COMPACT_DIR)/checks/floorplan_bad
.PHONY: compact-floorplan-check-bad
compact-floorplan-check-bad: $(PLACED_DEF)
	$(MAKE) --no-print-directory compact-place
	@rm -rf $(FLOORPLAN_BAD)
	@mkdir -p $(FLOORPLAN_BAD)
	PACK_LEFS="$(PNR_LEFS)" PACK_DEF=$(COMPACT_DIR)/pnr/results/3_place.def PACK_COUNT=600 \
	  PACK_OUT=$(FLOORPLAN_BAD)/packed.def \
	  $(OPENROAD) -no_init -no_splash -exit scripts/pack_bins.tcl > $(FLOORPLAN_BAD)/packed_def.log 2>&1 \
	  || { tail -5 $(FLOORPLAN_BAD)/packed_def.log; exit 1; }
	@cp $(PLACED_DEF) $(FLOORPLAN_BAD)/release_1_0.def
	@cp $(COMPACT_DIR)/pnr/results/3_place.def $(FLOORPLAN_BAD)/release_3_0.def
	@for case in "release_1_0_with_3_0 $(FLOORPLAN_BAD)/release_1_0.def build/pnr/results/scan_chains_place.txt flow_compact" \
	    "release_3_0_with_1_0 $(FLOORPLAN_BAD)/release_3_0.def $(COMPACT_DIR)/pnr/results/scan_chains_place.txt flow" \
	    "packed $(FLOORPLAN_BAD)/packed.def $(COMPACT_DIR)/pnr/results/scan_chains_place.txt flow_compact"; do \
	  set -- $$case; \
	  if $(MAKE) --no-print-directory floorplan-check FLOORPLAN_DEF=$$2 FLOORPLAN_CHAINS=$$3 PNR_FLOW_DIR=$$4 \
	      > $(FLOORPLAN_BAD)/$$1.log 2>&1; then \
	    echo "compact-floorplan-check-bad: the $$1 case passed, but should have failed"; exit 1; \
	  fi; \
	  echo "compact-floorplan-check-bad: $$1"; grep '^FAIL' $(FLOORPLAN_BAD)/$$1.log; \
	done
	@grep -q '^FAIL: utilization' $(FLOORPLAN_BAD)/release_1_0_with_3_0.log && \
	  grep -q '^FAIL: die' $(FLOORPLAN_BAD)/release_1_0_with_3_0.log || \
	  { echo "compact-floorplan-check-bad: release 1.0 failed, but not on the die and utilization"; exit 1; }
	@grep -q '^FAIL: utilization' $(FLOORPLAN_BAD)/release_3_0_with_1_0.log && \
	  grep -q '^FAIL: channel' $(FLOORPLAN_BAD)/release_3_0_with_1_0.log || \
	  { echo "compact-floorplan-check-bad: release 3.0 failed, but not on the utilization and channels"; exit 1; }
	@grep -q "^FAIL: peak cell density .* in front of the banks' pins" $(FLOORPLAN_BAD)/packed.log || \
	  { echo "compact-floorplan-check-bad: the packed case failed, but not on the bin density"; exit 1; }
	@echo "compact-floorplan-check-bad: every bad case failed, as it should"

# The arrangement study (block specification, Release 3.0): each arrangement of flow_compact/floorplan.tcl through
# placement and global route in build/compact_study/<arrangement>, with its figures
COMPACT_ARRANGEMENTS ?= A B C D E
COMPACT_STUDY_DIR := build/compact_study
compact_study_libs = $(wildcard $(foreach vt,LVT RVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
	$(ASAP7_LIB_DIR)/fakeram7_256x256.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib
.PHONY: compact-study
compact-study:
	@for arrangement in $(COMPACT_ARRANGEMENTS); do \
	  $(MAKE) --no-print-directory compact-grt COMPACT_DIR=$(COMPACT_STUDY_DIR)/$$arrangement \
	    COMPACT_ARRANGEMENT=$$arrangement > $(COMPACT_STUDY_DIR)/$$arrangement.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	[ $$failed -eq 0 ] || { echo "compact-study: an arrangement's flow failed, logs in $(COMPACT_STUDY_DIR)"; exit 1; }
	@for arrangement in $(COMPACT_ARRANGEMENTS); do \
	  dir=$(COMPACT_STUDY_DIR)/$$arrangement/pnr; \
	  echo "== arrangement $$arrangement"; \
	  grep -E 'GRT-0018' $$dir/logs/5_1_grt.log | tail -1; \
	  awk '/Routing the repaired nets/ { last = 1; next } last && /GRT-9010/ { print; over = 1 } \
	    END { if (!over) print "global route after repair: no gcell edge over the adjusted capacity" }' \
	    $$dir/logs/5_1_grt.log; \
	  grep -E '^(tns|worst slack)' $$dir/logs/5_1_grt.log | tail -3 | sed 's/^/flow after repair: /'; \
	  for stage in "placement 3_place" "global_route 5_1_grt"; do \
	    set -- $$stage; \
	    STUDY_LIBS="$(compact_study_libs)" STUDY_SDC=constraints/$(TOP)_flow.sdc \
	      STUDY_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl STUDY_ODB=$$dir/results/$$2.odb STUDY_STAGE=$$1 \
	      $(PNR_SHELL) -threads 2 -exit scripts/compact_study.tcl 2>&1 \
	      | grep -v '^\[\|^read \|STA-1122\|generated-by' || exit 1; \
	  done; \
	  $(MAKE) --no-print-directory compact-pnr-images COMPACT_DIR=$(COMPACT_STUDY_DIR)/$$arrangement \
	    | tail -n 5 || exit 1; \
	done | tee $(COMPACT_STUDY_DIR)/study.txt

# Repair buffers of the compact layout by net class
.PHONY: compact-buffer-classes
compact-buffer-classes: $(COMPACT_FINAL_DEF)
	BUFFERS_ODB=$(COMPACT_DIR)/pnr/results/6_final.odb $(PNR_SHELL) -exit scripts/buffer_classes.tcl 2>&1 \
	  | grep -v '^\[INFO\|generated-by' | tee $(COMPACT_DIR)/pnr/reports/buffer_classes.rpt; exit $${PIPESTATUS[0]}

# DRC draws of the compact layout beyond sign-off's own, with its spare clusters named
.PHONY: compact-drc-seeds
compact-drc-seeds: compact-final
	@$(MAKE) --no-print-directory drc-seeds-run DRC_CONFIG=$(COMPACT_SIGNOFF_CONFIG) DRC_NAME=$(TOP)_compact \
	  DRC_CHANGED_DEFS= DRC_SPARES=$(COMPACT_FINAL_DEF)
