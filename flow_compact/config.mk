# Ardmore-ECS release 3.0, the compact slot: layout settings

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)..)

export DESIGN_NAME = ardmore_ecs
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/compact/synth/ardmore_ecs.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/ardmore_ecs_flow.sdc

# Libraries and corners
export ASAP7_USE_VT ?= LVT RVT
export CORNER = WC
export CORNERS = slow fast
RAM_NAMES = fakeram7_256x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan: the chip's slot, and the arrangement that the study chose
# (floorplan.tcl)
export COMPACT_ARRANGEMENT ?= D

# Targets of the project's floorplan check for this level (block
# specification, Release 3.0): the slot, the utilization that follows from
# it, the bands and channels of arrangement D, and the peak cell density in
# 10 um bins along the channels and in front of the banks' pins
FLOORPLAN_DIE = 254.172 196.2
FLOORPLAN_UTILIZATION = 58 66
FLOORPLAN_BANDS = 22.0 26.0
FLOORPLAN_CHANNEL = 35.0
FLOORPLAN_BIN_DENSITY = 50
DIE_WIDTH ?= 254.172
DIE_HEIGHT ?= 196.2
CORE_INSET = 1.08
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(shell awk 'BEGIN { print $(CORE_INSET), $(CORE_INSET), \
  $(DIE_WIDTH) - $(CORE_INSET), $(DIE_HEIGHT) - $(CORE_INSET) }')
export FOOTPRINT_TCL = $(FLOW_DIR)pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl

# Macros, taps and grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)pdn.tcl

# Placement, with the cell density of the engine channels kept under 55%
export PLACE_DENSITY ?= 0.55
# Timing-driven global placement buffers nets on its estimate at an early
# iteration and, by default, keeps those buffers: 3,500 of the first full-size
# placement's 4,700 repair buffers (arrangement study, trial C_keep0). With
# none kept, the repair after the clock tree buffered only what the final
# placement needed (1,215 at global route) and setup still met there.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)report_place.tcl

# Clock tree
# The tree is built of LVT buffers, which take its insertion delay at SS from
# about 410 to 310 ps, and its skew is bounded so that the port registers stay
# near the mean arrival. The SRAM clock pins are taken off the tree before it
# is built and hung on it afterwards.
export PRE_CTS_TCL = $(FLOW_DIR)pre_cts.tcl
export CTS_ARGS = -max_skew 30 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Port budgets count from the mean clock arrival, so the constraints are read
# again once the tree is built and repair follows that.
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_DIR)post_cts.tcl

# Hold is repaired to 5 ps after the tree and on global routes, where the
# wires are estimates, and to 12 ps on extracted wires after detailed routing.
# Sign-off read the worst hold ends at FF up to 4.3 ps (first pass, 15 ps
# margin) and 5.9 ps (second pass, 11 ps) below the flow's own extraction,
# and flat timing at the top may read a block's hold up to 6 ps worse, so the
# routed margin is 6 + 5.9 ps, rounded up (block specification, Release 3.0).
# Setup is repaired to 10 ps in hand at every stage; the flow reads setup at
# SS 5 to 18 ps below sign-off.
export HOLD_SLACK_MARGIN = 5
export HOLD_ROUTED_MARGIN = 12
export SETUP_SLACK_MARGIN = 10
export SETUP_ROUTED_MARGIN = 10
export FLOW_HOOK_DIR = $(FLOW_DIR)
export HOLD_REPAIR_ARGS ?=

# Global route
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)fastroute.tcl

# Repair on global routes runs in post_grt.tcl, where hold buffers go only to
# the ends that miss hold
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)post_grt.tcl
