export DESIGN_NAME = sorong_bst
export PLATFORM    = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export NUM_CORES = 8

# sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE      = $(PROJECT_DIR)/constraints/sorong_bst_func.sdc
export SYNTH_HDL_FRONTEND = slang

# The flow times shift and capture together, so scan_en stays free (constraints/sorong_bst_func.sdc).
export SCAN_EN_FREE = 1

# register files, the kit's views as they are
REGISTER_FILES         = fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(REGISTER_FILES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(REGISTER_FILES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_SCRIPT          = $(PROJECT_DIR)/flow/synth.tcl
export SYNTH_ARGS            = -noabc
export ABC_AREA              = 0
export ADDER_MAP_FILE        =
export ASAP7_USE_VT          = LVT RVT SLVT
export CORNER                = WC
export CLOCK_GATE_CELL       = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS  = 4

# corners for every stage after synthesis
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# parasitics, and resistance for M8 and M9
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/setup.tcl

# Floorplan. The core is 198.288 x 123.93 um (1.6:1), which puts the first synthesis with
# scan flip-flops, taps and register files (12,780 um2) at 52%. Its height is a whole number
# of rows and its top edge lies on the 48 nm M4 pitch, so that the register files stand
# flush with it with their pins on track.
export DIE_AREA            = 0 0 200.448 126.63
export CORE_AREA           = 1.08 1.35 199.368 125.28
export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(PROJECT_DIR)/flow/power_grid.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/power_grid_finish.tcl

# placement
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_finish.tcl
export SKIP_REPORT_METRICS   = 1

# Repair judges slew on estimated parasitics. A 10% margin, because the scan-enable nets of
# one run came out up to 15 ps over the 320 ps limit once extracted.
export SLEW_MARGIN = 10

# routing layers: signals up to M7, M8 and M9 carry power
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# clock tree, routing and finishing: an input of the clock tree stage and later only
include $(PROJECT_DIR)/flow/config_late.mk
