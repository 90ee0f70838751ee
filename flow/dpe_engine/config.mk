# Engine flow settings

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)

# Design
export DESIGN_NAME = dpe_engine
export DESIGN_NICKNAME = dpe_engine
export PLATFORM = asap7
export SDC_FILE ?= $(PROJECT_DIR)/constraints/dpe_engine.sdc

# Libraries and corners
# The flops and clock buffers take the first Vt named.
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER = WC
MACRO_NAMES = fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The first outline comes from the utilization and aspect below, and floorplan.tcl then sizes it
# again with the scan and repair allowance counted and places the macros and ports.
export CORE_UTILIZATION = 62
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 1.08
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 1 1

# Power grid
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pdn_post.tcl
# A memory bar via's M4 pad stops this far short of the bar's end (um)
export BAR_END_CLEARANCE = 0.02

# Placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/repair_timing.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Clock tree
# SLVT buffers keep the insertion near 255 ps at the slow corner, where RVT ones
# reached 360, and the tree gets no spacing rule, for which the macro channels
# have no tracks. The tool's own skew and slew options come from tools.mk as
# CTS_TOOL_ARGS. The SRAM clock pins come off the tree before it is built and
# go back on branches that lead the registers driving them by SRAM_CLOCK_LEAD
# (ps) at the fast corner, where SRAM hold binds.
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_post.tcl
# Leaf clock buffers this close to a macro's side go onto the VDD straps
# once routed (route_supply.tcl), in um
export CLOCK_STRAP_CHANNEL = 4
# The hold repair after those moves mends only what they broke: the flow's
# margin of 10 ps put in 2,060 hold buffers for 19 ends that missed
export SUPPLY_HOLD_MARGIN = 2
# Slew on the routed wires is repaired in the same stage, to this margin in %
export SUPPLY_SLEW_MARGIN = 10
export CTS_MAX_SKEW = 30
export CTS_MAX_SLEW = 60
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none $(CTS_TOOL_ARGS) \
  -buf_list "BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL"
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC_FILE = $(SDC_FILE)
export SRAM_CLOCK_LEAD = 30
export SRAM_CLOCK_SCENE = fast
export SRAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_SL

# Repair after the tree
# A slew margin of 31% repairs toward 110 ps under the 160 ps limit.
export HOLD_SLACK_MARGIN = 10
export HOLD_MEND_BUFFER = BUFx2_ASAP7_75t_R
export REPAIR_SLEW_MARGIN = 31

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/route_grt_post.tcl

# Slew repair on the final guides
# A margin of 40% repairs toward 96 ps, for the channel nets that detailed
# routing takes beyond their guides.
export ROUTE_SLEW_MARGIN = 40
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/route_post.tcl
