# Top flow settings

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
ENGINE_VIEWS ?= $(PROJECT_DIR)/build/dpe_engine/views

# Design
export DESIGN_NAME = dpe_top
export DESIGN_NICKNAME = dpe_top
export PLATFORM = asap7
export SDC_FILE ?= $(PROJECT_DIR)/constraints/dpe_top.flow.sdc
# The layout constraints read the functional mode's from here
export LEVEL_CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
# The shift mode, which the routed repair times beside the functional one
export LEVEL_SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/dpe_top.shift.sdc

# Libraries and corners
# The engine is a hardened block, read as its abstract and its timing view at each corner.
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(ENGINE_VIEWS)/dpe_engine.lef
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/dpe_engine_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_VIEWS)/dpe_engine_fast.lib
export ADDITIONAL_LIBS = $(ENGINE_VIEWS)/dpe_engine_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The first outline is a placeholder. floorplan.tcl sizes the die from the engine abstract,
# places the engines, the NoC stage regions and the ports. The row halo of 5 um clears the 10 um
# channels between engines of rows.
export CORE_UTILIZATION = 30
export CORE_ASPECT_RATIO = 0.4
export CORE_MARGIN = 1.08
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 1 1

# Power grid
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/bumps.tcl

# Placement
export PLACE_DENSITY = 0.6
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/link_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/repair_timing.tcl

# Routing
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Reports
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report.tcl

# Clock tree
# The engines are sinks of core_clk with their own insertion delay counted.
# The tree is built as in the engine, and the tool's own skew and slew options
# come from tools.mk as CTS_TOOL_ARGS. The trunk gets a buffer at least every
# 100 um, because one spine net of 283 um between tree buffers reached its
# loads at 195 ps after routing.
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_pre.tcl
# The forwarded clock's port buffer, placed below its port before the tree
export FORWARD_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export POST_CTS_TCL = $(LEVEL_DIR)/cts_post.tcl
export CTS_MAX_SKEW = 30
export CTS_MAX_SLEW = 60
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -distance_between_buffers 100 $(CTS_TOOL_ARGS) \
  -buf_list "BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL"
export SKIP_CTS_REPAIR_TIMING = 1
export LEVEL_SDC_FILE = $(SDC_FILE)

# Repair after the tree
# A slew margin of 31% repairs toward 110 ps under the 160 ps limit.
export HOLD_SLACK_MARGIN = 10
export HOLD_MEND_BUFFER = BUFx2_ASAP7_75t_R
export REPAIR_SLEW_MARGIN = 31

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/route_post.tcl

# Repair after routing
# route_repair.tcl runs on the routed database with its extracted wires and
# the slew and hold margins above. Setup is repaired toward 20 ps and taken
# from 10 ps, because sign-off read a routed top 2.6 ps slower than this
# extraction did. A clock gate whose enable still misses gets the delay cell
# in front of its clock pin.
export ROUTE_REPAIR_SETUP_MARGIN = 20
export ROUTE_REPAIR_SETUP_FLOOR = 10
export ROUTE_REPAIR_GATE_DELAY_CELL = BUFx2_ASAP7_75t_R
# The delay that one such cell adds at SS, in ps, which the gate's registers
# must be able to give up
export ROUTE_REPAIR_GATE_DELAY_PS = 28
# The cells from which each engine's clock pin takes its delay buffer, and
# the gap at SS, in ps, that it may keep without one. On an engine pin of
# the route of 2dbe1e5 they added 15.6 ps (BUFx12f, SLVT) to 55.2 ps (BUFx2,
# RVT) at SS.
export ROUTE_REPAIR_ENGINE_DELAY_CELLS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL \
  BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L \
  BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export ROUTE_REPAIR_ENGINE_CLOCK_TOLERANCE_PS = 5

# GDS
export ADDITIONAL_GDS = $(ENGINE_VIEWS)/dpe_engine.gds
