# irl_tile flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOORPLAN_DIR = $(WORK_HOME)/floorplan

export PLATFORM = asap7
export DESIGN_NAME = irl_tile
export DESIGN_NICKNAME = irl_tile

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/irl_pkg.sv \
                       $(PROJECT_ROOT)/rtl/irl_seed_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
# The flow copies its SDC into the results folder, where the relative sources
# of constraints/irl_tile/flow.sdc would not resolve, so it reads a one-line
# loader of that file that flow.mk writes.
export SDC_FILE = $(WORK_HOME)/flow.sdc

# Synthesis
# The slow corner sets the mapping. The adder map is off and ABC maps once,
# after the flops; the first Vt named gives the flops and tie cells.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_HIERARCHICAL = 0

# Corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# Typical view for the top's sign-off, written in a session of its own
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)
# The seam inputs have a window between hold at the fast corner and setup at
# the slow one. Repair keeps 15 ps of hold and 10 ps of setup, since flat
# timing reads hold inside a block a few ps worse than the block alone, and
# the second routed tile missed hold by 1.7 ps with a margin of 8.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10
# Repair slew with room for routed parasitics (43 pins over 320 ps routed)
export SLEW_MARGIN = 15

# Floorplan
# Die and core come from the first synthesis by scripts/floorplan/tile.py.
-include $(FLOORPLAN_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/hooks/tile_pdn.tcl
export POST_TAPCELL_TCL = $(PROJECT_ROOT)/flow/hooks/tile_place_seam.tcl
# Scan flops replace plain ones before placement; chains are stitched after it
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/hooks/tile_release_seam.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/hooks/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/hooks/connect_supplies.tcl

# Clock tree
# The tree is built on placement timing; repair follows on the built tree
# with the constraints read again.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/hooks/tree_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold repair on the built tree takes about 10,500 buffers since the apply
# snapshot, over the default allowance of a fifth of the instances
export REPAIR_TREE_LIMITS = -max_buffer_percent 40
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/hooks/tile_post_cts.tcl
export IRL_FLOW_SDC = $(WORK_HOME)/flow.sdc

# Routing
export SKIP_REPORT_METRICS = 1

# Abstract for the top, from placement unless make asks for the routed tile
export ABSTRACT_SOURCE ?= 3_place
