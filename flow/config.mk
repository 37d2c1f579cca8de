export DESIGN_NAME     = p2p_initiator
export DESIGN_NICKNAME = p2p_initiator
export PLATFORM        = asap7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR    := $(PROJECT_DIR)/flow
# a fixed thread count, so that a run repeats exactly; the stages up to the
# repair on the global routes run alone on a 15-core machine
export NUM_CORES    = 12

# sources and constraints
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
export VERILOG_FILES ?= $(addprefix $(dir $(DESIGN_JSON)),$(shell jq -r '.files[]' $(DESIGN_JSON)))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
# later stages lose SDC_FILE, so hooks that re-read the constraints use this name
export FUNC_SDC_FILE = $(SDC_FILE)

# macros
export MACRO_MASTERS   = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# corners
# the first threshold voltage listed gives the flops and clock buffers. The
# platform maps at its fast corner unless CORNER says otherwise.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
# without the stock adder map and the early generic ABC pass, arithmetic maps
# to faster cells at a modest area cost.
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 888.889
export POST_SYNTH_TCL         = $(FLOW_DIR)/synth.tcl

# the platform assigns DONT_USE_CELLS after this file is read, so the list is
# forced here. DFFHQx4 has no scan twin and would otherwise take every flop.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# floorplan
# the outline frozen with the RTL, 288.576 x 207.360 um, and the utilization
# that the start of placement is held to against it
export FLOOR_DIE_WIDTH    = 288.576
export FLOOR_DIE_HEIGHT   = 207.360
export FLOOR_UTILIZATION  = 52
export FLOOR_ASPECT_RATIO = 1.4
export FLOOR_X_GRID       = 0.192
export FLOOR_FABRIC_BAND  = 35
export FLOOR_CHANNEL      = 10
export M7_RESERVE_PERIOD  = 3
# ORFS sizes a provisional core from these, and the floorplan hook replaces
# it with the frozen outline once every flop is a scan flop.
export CORE_UTILIZATION   = $(FLOOR_UTILIZATION)
export CORE_ASPECT_RATIO := $(shell echo "scale=4; 1 / $(FLOOR_ASPECT_RATIO)" | bc)
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export SCAN_REPLACE_TCL   = $(PROJECT_DIR)/scripts/scan_replace.tcl

# macro placement, taps and power grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/floorplan_check.tcl

# placement
export PRE_IO_PLACEMENT_TCL  = $(FLOW_DIR)/io_place.tcl
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export PLACE_DENSITY         = 0.60
# scan chains are stitched by location once the cells have their global places
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# stages after placement
include $(FLOW_DIR)/config_backend.mk
