# Ardmore-ECS 1.2 GHz grade: layout settings

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)..)

export DESIGN_NAME = ardmore_ecs
export PLATFORM = asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/1g2/synth/ardmore_ecs.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/ardmore_ecs_1g2_flow.sdc

# Libraries and corners
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
RAM_NAMES = fakeram7_256x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(RAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
DIE_WIDTH ?= 276.3
DIE_HEIGHT ?= 212.3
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
# wires are estimates, and to 15 ps on extracted wires after detailed routing.
# On the first full pass sign-off read the worst hold ends at FF 6.8 to 7.5 ps
# below the flow's own extraction, so the routed margin leaves the 6 ps that
# flat timing at the top may take (block specification, 1.2 GHz grade).
export HOLD_SLACK_MARGIN = 5
export HOLD_ROUTED_MARGIN = 15

# Setup is repaired to 10 ps in hand at every stage. The flow reads setup 11
# to 16 ps below sign-off, but the hold repair of the second pass put six hold
# buffers on the worst path between the clocks and left it 10.6 ps at sign-off
# with no margin in the flow, so the flow now keeps 10 ps that hold repair may
# not take.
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
