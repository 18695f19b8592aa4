# irl_edge flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOORPLAN_DIR = $(WORK_HOME)/floorplan

export PLATFORM = asap7
export DESIGN_NAME = irl_edge
export DESIGN_NICKNAME = irl_edge

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/irl_pkg.sv \
                       $(PROJECT_ROOT)/rtl/irl_seed_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
# The flow copies its SDC into the results folder, where the relative sources
# of constraints/irl_edge/flow.sdc would not resolve, so it reads a one-line
# loader of that file that flow.mk writes.
export SDC_FILE = $(WORK_HOME)/flow.sdc

# The placed tile and the retry memories, as macros
TILE_VIEWS ?= $(abspath $(WORK_HOME)/../irl_tile/results/asap7/irl_tile/base)
MEMORY_VIEWS = $(PLATFORM_DIR)
export ADDITIONAL_LEFS = $(TILE_VIEWS)/irl_tile.lef $(MEMORY_VIEWS)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/irl_tile_slow.lib $(MEMORY_VIEWS)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# The tile and the memories are bound to their Liberty views, which the
# front end takes as modules already loaded, so the tile's RTL is not read.
export SYNTH_SLANG_ARGS = --extern-modules
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_HIERARCHICAL = 0

# Corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/irl_tile_slow.lib \
                        $(MEMORY_VIEWS)/lib/NLDM/fakeregfile_64x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/irl_tile_fast.lib \
                        $(MEMORY_VIEWS)/lib/NLDM/fakeregfile_64x64.lib
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 0
# Repair slew with room for routed parasitics (698 pins over 320 ps on the
# first routed top, which skipped repair after global routing)
export SLEW_MARGIN = 15

# Floorplan
# Die, core, pins, macros and strap sizes come from scripts/floorplan/edge.py.
-include $(FLOORPLAN_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
# Every macro is placed by the generated script. The macro placer still runs,
# so its halos stay small and the tile band loses its rows only after it.
export MACRO_PLACE_HALO = 1 1
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/hooks/edge_keepouts.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(PROJECT_ROOT)/flow/hooks/edge_pdn.tcl
# Scan flops replace plain ones before placement; chains are stitched after it
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The band is sized for routing, not cell area, so the logic is spread
# rather than packed at the pins.
export PLACE_DENSITY = 0.35
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/hooks/edge_seam_nets.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/hooks/repair_setup.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/hooks/connect_supplies.tcl

# Clock tree
# The memories are taken off the clock for the build and hung on the
# register tree after it, ahead of repair on the built tree.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/hooks/edge_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/hooks/edge_post_cts.tcl
export IRL_FLOW_SDC = $(WORK_HOME)/flow.sdc
# Tile clock pin lines (edge_tile_pin_lines.tcl): how far a line's source
# buffer may stand from its tile's pin (um), how deep in the trunk it may
# start, and the window of each tile's
# flops against the top registers' mean arrival at each corner (ps)
export EDGE_PIN_LINE_REACH = 300
export EDGE_PIN_LINE_DEPTH = 2
export EDGE_PIN_WINDOW_SLOW = 35 44
export EDGE_PIN_WINDOW_FAST = -72 -20

# Routing
# Slew and load, then timing, are repaired on global-route parasitics
export SKIP_REPORT_METRICS = 1
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/hooks/edge_post_grt.tcl
# Timing repair on global-route parasitics, outside incremental routing,
# followed by a second global route (edge_post_grt.tcl)
export EDGE_GRT_REPAIR = timing
# One round of repair and global route, hold repair given a move limit
# (edge_post_grt.tcl says what each did)
export EDGE_GRT_ROUNDS = 1
export EDGE_GRT_HOLD_ITERATIONS = 150
# The tile pin line report after global routing is left out: it took over
# 20 minutes in the eighth pass (edge_post_grt.tcl)
export EDGE_GRT_PIN_REPORT = 0
# Slew and load repaired once more after the last global route
export EDGE_GRT_FINAL_SLEW = 1
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/hooks/edge_final_report.tcl
