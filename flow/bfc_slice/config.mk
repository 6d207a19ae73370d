# bfc_slice on asap7
export DESIGN_NAME = bfc_slice
export DESIGN_NICKNAME = bfc_slice
export PLATFORM = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
COMMON_DIR := $(abspath $(FLOW_DIR)/../common)
SLICE_DIR := $(abspath $(FLOW_DIR))
SENSOR_VIEWS := $(abspath $(FLOW_DIR)/../../views)

# netlist, constraints and the tile's views come from the project's Makefile
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE = $(SLICE_SDC)

# libraries at the slow and fast corners, with the views of the tile and sensor
# The repairs may take SLVT cells, which the specification allows on up to a
# quarter of the cells: with them the placed slack of slice-route-9's netlist
# went from -94.3 to -58.6 ps, on 17% of the cells (runs/slice-route-13).
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(TILE_VIEWS)/bfc_tile.lef $(SENSOR_VIEWS)/thermal_sensor.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/bfc_tile_ss.lib $(SENSOR_VIEWS)/thermal_sensor_ss.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/bfc_tile_ss.lib $(SENSOR_VIEWS)/thermal_sensor_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/bfc_tile_ff.lib $(SENSOR_VIEWS)/thermal_sensor_ff.lib

# floorplan, derived in doc/floorplan.rst: twice as wide as tall, with a
# spine of 216 um between the two rows of tiles (runs/slice-route-18)
export DIE_AREA = 0 0 853.524 428.76
export CORE_AREA = 2.16 2.16 851.364 426.6
export TILE_CHANNEL = 11.34
export SENSOR_SOUTH = 16
export SENSOR_HALO = 4
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 4
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export FOOTPRINT_TCL = $(SLICE_DIR)/pins.tcl

# power grid
export PDN_TCL = $(SLICE_DIR)/pdn.tcl
export POST_PDN_TCL = $(SLICE_DIR)/keepout.tcl
export PDN_M5_WIDTH = 0.12
export PDN_M5_SPACING = 0.072
export PDN_M5_PITCH = 5.4
export PDN_M5_OFFSET = 2.7
export PDN_M6_WIDTH = 0.288
export PDN_M6_SPACING = 0.096
export PDN_M6_PITCH = 10.8
export PDN_M6_OFFSET = 5.4
export PDN_M7_WIDTH = 0.544
export PDN_M7_SPACING = 0.544
export PDN_M7_PITCH = 10.8
export PDN_M7_OFFSET = 2.7
# M8 and M9 carry only the supply: straps of 2.0 um, the widest that the
# kit's deck allows, with 1.0 um between them (runs/slice-route-14). At 1.6 um
# every 10.8 um the sign-off read 5.7% of drop at the tiles.
export PDN_TOP_WIDTH = 2.0
export PDN_TOP_PITCH = 6.0
export PDN_TOP_OFFSET = 2.7

# scan
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_DIR)/scan_stitch.tcl
export SCAN_SCRIPT = $(COMMON_DIR)/scan.tcl

# placement and routing layers
export POST_GLOBAL_PLACE_TCL = $(SLICE_DIR)/place_registers.tcl
export POST_RESIZE_TCL = $(SLICE_DIR)/repair_place.tcl
export PLACE_DENSITY = 0.32
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
include $(SLICE_DIR)/route.mk
