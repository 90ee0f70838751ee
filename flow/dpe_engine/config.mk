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

# Placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/repair_timing.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
