# bfc_tile on asap7
export DESIGN_NAME = bfc_tile
export DESIGN_NICKNAME = bfc_tile
export PLATFORM = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
COMMON_DIR := $(abspath $(FLOW_DIR)/../common)
TILE_DIR := $(abspath $(FLOW_DIR))

# netlist and constraints come from the project's Makefile
export SYNTH_NETLIST_FILES = $(TILE_NETLIST)
export SDC_FILE = $(TILE_SDC)

# libraries at the slow and fast corners, RVT first and LVT for speed
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan, derived in doc/floorplan.rst
export DIE_AREA = 0 0 203.796 104.22
export CORE_AREA = 1.08 2.16 202.716 102.06
export SRAM_COLUMN_WIDTH = 17.28
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACEMENT_TCL = $(TILE_DIR)/macros.tcl
export FOOTPRINT_TCL = $(TILE_DIR)/pins.tcl
export PIN_LAYER = M5

# power grid
export PDN_TCL = $(TILE_DIR)/pdn.tcl
export PDN_M5_WIDTH = 0.216
export PDN_M5_SPACING = 0.072
export PDN_M5_PITCH = 10.8
export PDN_M5_OFFSET = 5.4
export PDN_M6_WIDTH = 0.288
export PDN_M6_SPACING = 0.096
export PDN_M6_PITCH = 5.4
export PDN_M6_OFFSET = 2.7

# scan
export POST_FLOORPLAN_TCL = $(TILE_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_DIR)/scan_stitch.tcl
export SCAN_SCRIPT = $(COMMON_DIR)/scan.tcl
export SCAN_CHAINS = 2

# placement and routing layers
export PLACE_DENSITY = 0.60
export POST_RESIZE_TCL = $(COMMON_DIR)/repair_place.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# clock tree, routing and the final stage
include $(TILE_DIR)/route.mk
