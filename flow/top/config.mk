# sgu_top flow configuration

export DESIGN_NAME = sgu_top
export DESIGN_NICKNAME = sgu_top
export PLATFORM = asap7

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# Inputs that the make fragment can point elsewhere
TOP_RTL ?= $(PROJECT_DIR)/rtl/top
SLICE_LEF ?= $(PROJECT_DIR)/build/top/abstract/sgu_slice.lef
SLICE_LIB ?= $(PROJECT_DIR)/build/top/abstract/sgu_slice_ss.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) $(sort $(wildcard $(TOP_RTL)/*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/sgu_top_func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_BLACKBOXES = sgu_slice

# Macros: the reorder store and index buffer, and the hardened slice
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(SLICE_LIB)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export TOP_CHANNEL_WIDTH = 12.0
export TOP_CORRIDOR_ROWS = 22
export TOP_NORTH_ROWS = 26
export TOP_REGION_UTILIZATION = 42
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 0.27
# Store channels: the width for one pin side, and the share of the M3 and M5 tracks that the pins
# may take, which the macro placement checks the width against
export TOP_STORE_CHANNEL_WIDTH = 14
export TOP_STORE_TRACK_SHARE = 0.33
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# Place at half density: with the store in rows along the south and north edges, 0.60 left the
# channels on the pins empty and packed the band between the rows (83 bins of 5 um at 65% or more
# after global routing, top run 17); 0.50 gave 30 and fewer hold misses (top run 18)
export PLACE_DENSITY = 0.50

# Place by wire length: the timing-driven rebuffering stops with RSZ-2008 (wire step
# options empty) on the buffer of rd3_valid, a port wired straight to a slice pin.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/detail_place.tcl

# Scan chains by clock port, each list south to north
export TOP_SCAN_CHAINS = clk {0 1 2 3} pclk 4
