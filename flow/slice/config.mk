# Slice partition flow settings

export DESIGN_NAME     = sgu_slice
export DESIGN_NICKNAME = sgu_slice
export PLATFORM        = asap7

SLICE_FLOW  := $(PROJECT_ROOT)/flow/slice
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

# Synthesis
SLICE_RTL ?= $(wildcard $(PROJECT_ROOT)/rtl/slice/*_pkg.sv) \
             $(filter-out %_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/sgu_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/common/sgu_reset_sync.sv \
                       $(PROJECT_ROOT)/rtl/common/sgu_sync.sv \
                       $(PROJECT_ROOT)/rtl/common/sgu_sram_256x128.sv \
                       $(SLICE_RTL)
export SYNTH_HDL_FRONTEND      = slang
export SDC_FILE                = $(PROJECT_ROOT)/flow/sdc/sgu_slice_func.sdc
export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# The step opens on a square outline, which POST_FLOORPLAN_TCL replaces with one sized on the
# scan-inserted netlist.
export CORE_UTILIZATION    = 40
export POST_FLOORPLAN_TCL  = $(SLICE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(SLICE_FLOW)/pins.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# Placement
# The pipeline's first stages gather at the west edge, where the bus enters: at 0.62 the west
# 24 um reached 80 to 97% once the tree's hold buffers were in, and global routing overflowed
export PLACE_DENSITY         = 0.56
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW)/detail_place.tcl
export CHECK_SDC_FILES       = $(PROJECT_ROOT)/flow/sdc/sgu_slice_shift.sdc \
                               $(PROJECT_ROOT)/flow/sdc/sgu_slice_func.sdc
export SKIP_REPORT_METRICS   = 1
