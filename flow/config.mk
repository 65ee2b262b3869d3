# pulse_sequencer on ASAP7

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
ASAP7_DIR     = $(FLOW_HOME)/platforms/asap7

# Design
export PLATFORM        = asap7
export DESIGN_NAME     = pulse_sequencer
export DESIGN_NICKNAME = pulse_sequencer
export VERILOG_FILES  ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE        = $(FLOW_DIR)/constraints/flow.sdc
export PROJECT_SDC_DIR = $(FLOW_DIR)/constraints

# Macros
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeregfile_128x64.lef \
                         $(ASAP7_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeram7_256x32.lib
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file is read, so the list is
# forced here. DFFHQx4 has no scan twin and must never be mapped.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis
# ORFS looks for the period in SDC_FILE itself, which only sources the shared
# constraints, so the core period is given to ABC here.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Despite its name, ORFS's area script maps for delay. With two engines it
# left +41 ps of setup slack at SS after placement, against -40 ps with the
# speed script, for 9 % more cell area.
export ABC_AREA               = 1

# Floorplan
# DIE_AREA and CORE_AREA come from floorplan_size.tcl, run on the synthesized
# netlist before this stage, which keeps the frozen outline of outline.mk.
include $(FLOW_DIR)/outline.mk
FLOORPLAN_SIZE_FILE   ?= $(WORK_HOME)/floorplan_size.mk
-include $(FLOORPLAN_SIZE_FILE)
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/scripts/revision_cells.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/scripts/place_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/place_macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_DIR)/scripts/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/post_place.tcl
export TNS_END_PERCENT       = 100

# Timing repair
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# Clock tree, routing and finishing
# These settings stand in their own file, so that a change to them reruns the
# flow from the clock tree and not from synthesis.
include $(FLOW_DIR)/route.mk
