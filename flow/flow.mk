# OpenROAD-flow-scripts runs of the tile and the top

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD := $(FLOW_PROJECT)/build/flow
FLOW_HOME ?= /opt/orfs/flow

# Thread count is pinned so that runs repeat
FLOW_CORES := 8

# ORFS runs serially, since its side-effect targets race under -j.
# The platform sets DONT_USE_CELLS itself, so the whole list goes on make's
# command line. DFFHQx4 and DFFLQx4 have no scan twin, so flops map to DFFHQN
# and DFFLQN. SDF and ICG cells enter only by instance (clock gates) or by the
# scan swap.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

FLOW_PYTHON := openroad -python -exit -no_splash

orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_PROJECT)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) FLOW_VARIANT=base NUM_CORES=$(FLOW_CORES) \
	'DONT_USE_CELLS=$(FLOW_DONT_USE)'

results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# The tile's flow runs in variant base; its ECO on the routed tile writes
# variant eco, which is the tile that the top, sign-off and hand-off take.
TILE_BASE := $(call results,irl_tile)
TILE_RESULTS := $(FLOW_BUILD)/irl_tile/results/asap7/irl_tile/eco
EDGE_RESULTS := $(call results,irl_edge)
# The top's final layout: the threshold-voltage ECO (variant eco9)
EDGE_FINAL := $(FLOW_BUILD)/irl_edge/results/asap7/irl_edge/eco9
TILE_PLACED_ODB := $(TILE_BASE)/3_place.odb
EDGE_SYNTH_V := $(EDGE_RESULTS)/1_2_yosys.v

# SDC loaders, written only when their one line changes, so that an edit of
# the constraints does not make the flow synthesize again
define sdc_loader
$(FLOW_BUILD)/$(1)/flow.sdc: FORCE
	mkdir -p $$(dir $$@)
	echo "source $(FLOW_PROJECT)/constraints/$(1)/flow.sdc" > $$@.new
	cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef
$(eval $(call sdc_loader,irl_tile))
$(eval $(call sdc_loader,irl_edge))

.PHONY: tile-synth tile-floorplan tile-place tile-final tile-eco tile-views tile-abstract tile-timing tile-check tile-image
.PHONY: edge-synth edge-floorplan edge-bumps edge-place edge-final edge-eco edge-timing edge-check edge-image
.PHONY: flow-ci check-floorplan flow-place edge-judge FORCE
FORCE:

# CI places the tile and synthesizes the top on its views. The tile's floorplan
# and early checks run beside the top's synthesis, and the top's early check
# follows it.
flow-ci:
	$(MAKE) tile-place
	$(MAKE) -j3 check-floorplan early-tile edge-synth
	$(MAKE) early-edge

check-floorplan: tile-check

# Both levels through placement
flow-place: edge-place tile-check edge-check

# Tile
tile-synth: $(FLOW_BUILD)/irl_tile/flow.sdc
	$(call orfs,irl_tile) synth

# The outline was fixed at RTL freeze at 338 rows (140.136 x 93.42 um, 52%
# utilization). The apply's copy of the maps and overrides later added about
# 1,160 ring flops, which the same outline takes at a higher utilization.
tile-floorplan: tile-synth
	$(FLOW_PYTHON) $(FLOW_PROJECT)/scripts/floorplan/tile.py \
		--odb $(TILE_BASE)/1_synth.odb --out $(FLOW_BUILD)/irl_tile/floorplan --core-rows 338
	$(call orfs,irl_tile) floorplan

tile-place: tile-floorplan
	$(call orfs,irl_tile) place

# Clock tree, routing, fill and GDS
tile-final: tile-place
	$(call orfs,irl_tile) finish

# ECO on the routed tile, as variant eco beside base
#
# It reads the base variant's routed results and extracted parasitics (one
# set of RC rules serves both corners), and leaves the base variant as it is.
# The views, the top, sign-off and hand-off take the eco variant.
TILE_ECO_HOME ?= $(FLOW_BUILD)/irl_tile
tile_eco = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_PROJECT)/flow/irl_tile/config.mk \
	WORK_HOME=$(TILE_ECO_HOME) FLOW_VARIANT=eco NUM_CORES=$(FLOW_CORES) \
	'DONT_USE_CELLS=$(FLOW_DONT_USE)'

tile-eco: tile-final
	$(tile_eco) RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/tile_eco.tcl RUN_LOG_NAME_STEM=6_eco \
		ECO_BASE=$(TILE_ECO_HOME)/results/asap7/irl_tile/base \
		ECO_SLOW_SPEF=$(TILE_ECO_HOME)/results/asap7/irl_tile/base/6_final.spef \
		ECO_FAST_SPEF=$(TILE_ECO_HOME)/results/asap7/irl_tile/base/6_final.spef \
		ECO_CONSTRAINTS=$(FLOW_PROJECT)/constraints/irl_tile run
	$(tile_eco) do-6_report do-gds

# Views of the placed tile, one corner a session so that each keeps its own
# clock-to-output
tile-abstract: tile-place
	if [ ! -e $(TILE_BASE)/irl_tile_fast.lib -o \
	     $(TILE_BASE)/3_place.odb -nt $(TILE_BASE)/irl_tile_fast.lib ]; then \
		$(call orfs,irl_tile) CORNERS=slow do-generate_abstract && \
		$(call orfs,irl_tile) CORNERS=fast do-generate_abstract && \
		$(call orfs,irl_tile) CORNERS=typ do-generate_abstract; \
	fi

# Views of the tile after its ECO for the top, one corner a session
tile-views: tile-eco
	for corner in slow fast typ; do \
		$(tile_eco) CORNERS=$$corner RUN_SCRIPT=$(FLOW_PROJECT)/flow/views.tcl \
			RUN_LOG_NAME_STEM=6_views_$$corner run || exit 1; \
	done

tile-timing:
	$(call orfs,irl_tile) CORNERS=slow RUN_SCRIPT=$(FLOW_PROJECT)/flow/report_placed.tcl \
		RUN_LOG_NAME_STEM=3_placed_timing run

tile-check:
	$(FLOW_PYTHON) $(FLOW_PROJECT)/scripts/check_floorplan.py --level irl_tile \
		--odb $(TILE_BASE)/3_place.odb --config $(FLOW_PROJECT)/flow/irl_tile/config.mk \
		--synth $(TILE_BASE)/1_synth.odb

tile-image:
	IMAGE_ODB=$(TILE_BASE)/3_place.odb IMAGE_PNG=$(FLOW_BUILD)/irl_tile/irl_tile_placed.png \
	IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -exit $(FLOW_PROJECT)/flow/save_image.tcl

# Top, on the placed tile's views unless make is given TILE_VIEWS_TARGET=tile-views,
# which takes the views of the tile after its ECO
TILE_VIEWS_TARGET ?= tile-abstract
orfs_edge = $(call orfs,irl_edge) TILE_VIEWS=$(if $(filter tile-views,$(TILE_VIEWS_TARGET)),$(TILE_RESULTS),$(TILE_BASE))
# The ECOs on the routed top act on a top built on the views of the tile
# after its ECO, whatever TILE_VIEWS_TARGET says: their reports and GDS take
# those views (a route of eco4 run without TILE_VIEWS_TARGET=tile-views read
# the placed tile's Liberty, and its report would have merged that tile's GDS).
orfs_edge_eco = $(call orfs,irl_edge) TILE_VIEWS=$(TILE_RESULTS)
edge-synth: $(TILE_VIEWS_TARGET) $(FLOW_BUILD)/irl_edge/flow.sdc
	$(orfs_edge) synth

edge-floorplan: edge-synth
	$(FLOW_PYTHON) $(FLOW_PROJECT)/scripts/floorplan/edge.py \
		--odb $(EDGE_RESULTS)/1_synth.odb --out $(FLOW_BUILD)/irl_edge/floorplan
	$(orfs_edge) floorplan

# Sign-off feed points under the bumps, committed as signoff/irl_edge.bumps.toml
edge-bumps:
	$(FLOW_PYTHON) $(FLOW_PROJECT)/scripts/floorplan/bump_sources.py \
		--odb $(EDGE_RESULTS)/2_floorplan.odb --bumps $(FLOW_BUILD)/irl_edge/floorplan/bumps.csv \
		--out $(FLOW_PROJECT)/signoff/irl_edge.bumps.toml

edge-place: edge-floorplan
	$(orfs_edge) place

# Clock tree, routing, fill and GDS
edge-final: edge-place
	$(orfs_edge) finish

# ECO on the routed top, written as variant eco: the tile pin lines tuned and
# the clock drivers sized on extracted parasitics, slew, setup and hold
# repaired on a fresh global route inside incremental routing
# (6_eco_repair.odb), then routed in detail with the main flow's settings.
# Detailed routing takes 14 threads and about 30 GB, as in the main flow.
EDGE_ECO_RESULTS = $(FLOW_BUILD)/irl_edge/results/asap7/irl_edge/eco
edge_eco = $(orfs_edge_eco) FLOW_VARIANT=eco ECO_BASE=$(EDGE_RESULTS) \
	ECO_SLOW_SPEF=$(EDGE_RESULTS)/6_final.spef ECO_FAST_SPEF=$(EDGE_RESULTS)/6_final.spef \
	ECO_SETUP_MARGIN=10 ECO_TNS_PERCENT=50 ECO_HOLD_ITERATIONS=3000 \
	ECO_END_LINE_DEPTH=2 ECO_END_LINE_CELLS=2 RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_eco.tcl
edge-eco-repair: edge-final
	$(edge_eco) ECO_STAGE=repair RUN_LOG_NAME_STEM=6_eco_repair run
edge-eco: edge-eco-repair
	$(edge_eco) NUM_CORES=14 ECO_STAGE=route RUN_LOG_NAME_STEM=6_eco_route run
	$(edge_eco) do-6_report do-gds

# Second ECO on the routed first one, written as variant eco2: tile 0 back
# on its taps and every other line tuned on the first ECO's extraction
# (edge_eco_lines.tcl). On that extraction tile 0's tap put its flops at
# -4.3 ps slow and +2.5 ps fast against the mean, while its line could reach
# about +52 and +24 ps with the smallest cells; tile 7's tap gave -52.0 and
# -36.3 ps, and its line about +32 and +7 ps, so tile 7 keeps its line.
# Tap places in um, as the fifth pass had them.
EDGE_ECO_TAPS := 0 core_clk core_trunk_0_0_0_1 core_trunk_0_0_2_net 72.090 139.590 \
	0 ring_clk ring_trunk_0_0_0_1 ring_trunk_0_0_2_net 72.090 141.750
edge_eco2 = $(orfs_edge_eco) FLOW_VARIANT=eco2 ECO_BASE=$(EDGE_ECO_RESULTS) 'ECO_TAPS=$(EDGE_ECO_TAPS)' \
	RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_eco_lines.tcl
edge-eco2: edge-eco
	$(edge_eco2) NUM_CORES=14 RUN_LOG_NAME_STEM=6_eco_lines run
	$(edge_eco2) do-6_report do-gds

# Grid ECO on the second one, written as variant eco3: the core's M6 straps,
# drawn 1.056 um wide by the fifth pass, over the kit's 640 nm limit, redrawn
# from edge_pdn.tcl as two straps a net, of 0.544 and 0.416 um (edge_pdn_eco.tcl,
# which checks the new metal against the old grid and the signal wires)
EDGE_ECO2_RESULTS = $(FLOW_BUILD)/irl_edge/results/asap7/irl_edge/eco2
edge_eco3 = $(orfs_edge_eco) FLOW_VARIANT=eco3 ECO_BASE=$(EDGE_ECO2_RESULTS) \
	ECO_PYTHON=$(PYTHON_EXE) ECO_GRID_COMPARE=$(FLOW_PROJECT)/scripts/floorplan/grid_compare.py \
	ECO_SIGNAL_SHAPES=$(FLOW_PROJECT)/scripts/floorplan/signal_shapes.py \
	RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_pdn_eco.tcl
edge-eco3: edge-eco2
	$(edge_eco3) NUM_CORES=4 RUN_LOG_NAME_STEM=6_eco_grid run
	$(edge_eco3) do-6_report do-gds

# Sizing ECO on the grid ECO, written as variant eco4: on eco3's own
# extraction, the cells of the paths that miss setup go to a faster
# threshold voltage, the hold delay cells on them one size down, and cells
# still far off one drive strength up, each change kept only if hold keeps
# its margin; drivers of pins over the slew limit one size up
# (edge_eco_sizing.tcl). Only cells with a new footprint are legalized and
# their nets routed again.
EDGE_ECO3_RESULTS = $(FLOW_BUILD)/irl_edge/results/asap7/irl_edge/eco3
EDGE_ECO4_RESULTS = $(FLOW_BUILD)/irl_edge/results/asap7/irl_edge/eco4
edge_eco4 = $(orfs_edge_eco) FLOW_VARIANT=eco4 ECO_BASE=$(EDGE_ECO3_RESULTS) \
	ECO_CONSTRAINTS=$(FLOW_PROJECT)/constraints/irl_edge ECO_HOLD_MARGIN=15 ECO_SIZE_BAR=10 ECO_ROUNDS=4 ECO_PATHS=3000 \
	RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_eco_sizing.tcl
edge-eco4-size: edge-eco3
	$(edge_eco4) NUM_CORES=4 ECO_STAGE=size RUN_LOG_NAME_STEM=6_eco_size run
EDGE_ECO_MODES := func shift capture mbist
# The hold stage of a sizing ECO: $(1) the variant's make command, $(2) its
# results folder. Each mode's hold list is made in a session of its own.
define eco_hold_stage
	rm -f $(addprefix $(2)/6_eco_hold_,$(addsuffix .txt,$(EDGE_ECO_MODES)))
	for mode in $(EDGE_ECO_MODES); do \
		$(1) NUM_CORES=2 ECO_STAGE=hold_list ECO_MODE=$$mode RUN_LOG_NAME_STEM=6_eco_hold_$$mode run & \
	done; wait
	for mode in $(EDGE_ECO_MODES); do \
		test -e $(2)/6_eco_hold_$$mode.txt || { echo "no hold list for $$mode"; exit 1; }; \
	done
	$(1) NUM_CORES=4 ECO_STAGE=hold_fix 'ECO_HOLD_MODES=$(EDGE_ECO_MODES)' RUN_LOG_NAME_STEM=6_eco_hold_fix run
endef
edge-eco4-hold: edge-eco4-size
	$(call eco_hold_stage,$(edge_eco4),$(EDGE_ECO4_RESULTS))
edge-eco4: edge-eco4-hold
	$(edge_eco4) NUM_CORES=14 ECO_STAGE=route ECO_ROUTE_ALL=1 RUN_LOG_NAME_STEM=6_eco_size_route run
	$(edge_eco4) do-6_report do-gds

# Second sizing ECO on the routed first one, written as variant eco5: the
# same stages on eco4's own extraction, with a clock slew stage between size
# and hold (edge_eco_clock.tcl: clock pins over 55 ps at the slow corner get
# a twin leaf or a larger driver), the register pins that input ports feed
# taken into the hold stage where their setup slack allows (ECO_HOLD_PORTS),
# and every net routed again on its guides, as for eco4, on 8 threads so
# that it fits in memory beside sign-off runs (14 threads held 31 GB).
EDGE_ECO5_RESULTS = $(FLOW_BUILD)/irl_edge/results/asap7/irl_edge/eco5
edge_eco5 = $(orfs_edge_eco) FLOW_VARIANT=eco5 ECO_BASE=$(EDGE_ECO4_RESULTS) \
	ECO_CONSTRAINTS=$(FLOW_PROJECT)/constraints/irl_edge ECO_HOLD_MARGIN=15 ECO_SIZE_BAR=10 ECO_ROUNDS=4 ECO_PATHS=3000 \
	ECO_HOLD_PORTS=1 ECO_CLOCK_SLEW=55 RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_eco_sizing.tcl
edge-eco5-size: edge-eco4
	$(edge_eco5) NUM_CORES=4 ECO_STAGE=size RUN_LOG_NAME_STEM=6_eco_size run
edge-eco5-clock: edge-eco5-size
	$(edge_eco5) NUM_CORES=4 RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_eco_clock.tcl RUN_LOG_NAME_STEM=6_eco_clock run
edge-eco5-hold: edge-eco5-clock
	$(call eco_hold_stage,$(edge_eco5),$(EDGE_ECO5_RESULTS))
edge-eco5: edge-eco5-hold
	$(edge_eco5) NUM_CORES=8 ECO_STAGE=route ECO_ROUTE_ALL=1 RUN_LOG_NAME_STEM=6_eco_size_route run
	$(edge_eco5) do-6_report do-gds

# Third sizing ECO, written as variant eco6: the stages of eco5 on eco5's
# own extraction, with the size stage timed against the mean register of the
# layout that it reads (the mode's constraints, as sign-off reads them),
# not the reference pin that the flow's SDC keeps from the main flow's
# layout, and a buffer midway on a wire of 100 um or more to a pin that
# sizing leaves over the slew limit.
EDGE_ECO6_RESULTS = $(FLOW_BUILD)/irl_edge/results/asap7/irl_edge/eco6
edge_eco6 = $(orfs_edge_eco) FLOW_VARIANT=eco6 ECO_BASE=$(EDGE_ECO5_RESULTS) \
	ECO_CONSTRAINTS=$(FLOW_PROJECT)/constraints/irl_edge ECO_HOLD_MARGIN=15 ECO_SIZE_BAR=10 ECO_ROUNDS=4 ECO_PATHS=3000 \
	ECO_HOLD_PORTS=1 ECO_CLOCK_SLEW=55 ECO_TIMING_SDC=$(FLOW_PROJECT)/constraints/irl_edge/func.sdc ECO_SLEW_SPLIT=100 \
	RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_eco_sizing.tcl
edge-eco6-size: edge-eco5
	$(edge_eco6) NUM_CORES=4 ECO_STAGE=size RUN_LOG_NAME_STEM=6_eco_size run
edge-eco6-clock: edge-eco6-size
	$(edge_eco6) NUM_CORES=4 RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_eco_clock.tcl RUN_LOG_NAME_STEM=6_eco_clock run
edge-eco6-hold: edge-eco6-clock
	$(call eco_hold_stage,$(edge_eco6),$(EDGE_ECO6_RESULTS))
edge-eco6: edge-eco6-hold
	$(edge_eco6) NUM_CORES=8 ECO_STAGE=route ECO_ROUTE_ALL=1 RUN_LOG_NAME_STEM=6_eco_size_route run
	$(edge_eco6) do-6_report do-gds

# Trunk ECO, written as variant eco7: the nets that the trunk, the tile pin
# lines and the column delay buffers drive, routed again on M6 and M7
# (edge_eco_trunk.tcl; runs/edge_trunk_layers.rst). No cell moves.
EDGE_ECO7_RESULTS = $(FLOW_BUILD)/irl_edge/results/asap7/irl_edge/eco7
edge_eco7 = $(orfs_edge_eco) FLOW_VARIANT=eco7 ECO_BASE=$(EDGE_ECO6_RESULTS) ECO_TRUNK_LAYERS=M6-M7 ECO_TRUNK_SPAN=20 \
	RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_eco_trunk.tcl
edge-eco7: edge-eco6
	$(edge_eco7) NUM_CORES=8 RUN_LOG_NAME_STEM=6_eco_trunk run
	$(edge_eco7) do-6_report do-gds

# Line ECO on the trunk ECO, written as variant eco8: every tile pin line
# tuned again by swapping its delay cells (edge_eco_lines.tcl, no tile back
# on a tap) against each tile's own window, read off eco7's extraction: the
# offsets of its flops from the top's mean register at which its seam
# inputs and outputs keep 2 ps in setup and hold, slow corner then fast
# (runs/edge_trunk_layers.rst). Only the changed nets are routed again.
EDGE_ECO8_WINDOWS := 1 34.8 43.4 -86.5 -14.9 2 40.7 37.6 -84.9 -16.4 3 42.4 35.9 -85.0 -16.4 \
	4 43.0 35.2 -84.4 -16.9 5 40.9 37.3 -84.9 -16.5 6 35.9 42.4 -85.6 -15.8 7 39.9 38.2 -82.0 -19.3
edge_eco8 = $(orfs_edge_eco) FLOW_VARIANT=eco8 ECO_BASE=$(EDGE_ECO7_RESULTS) 'ECO_TAPS=' \
	'ECO_LINE_WINDOWS=$(EDGE_ECO8_WINDOWS)' RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_eco_lines.tcl
edge-eco8: edge-eco7
	$(edge_eco8) NUM_CORES=8 RUN_LOG_NAME_STEM=6_eco_lines run
	$(edge_eco8) do-6_report do-gds

# Threshold-voltage ECO on the third sizing ECO, written as variant eco9:
# every clock cell to SLVT, the column delay buffers' flavour chosen, each
# tile's core pin brought back into its seam window, each memory's clock to
# its registers and each ring pin to its core pin by the flavours of the
# cells that feed that pin alone; then data paths that miss setup or hold
# and slew drivers to another flavour (edge_eco_vt.tcl). Footprints
# and pins stay, so no net is routed again and eco6's extraction holds.
EDGE_ECO9_RESULTS = $(FLOW_BUILD)/irl_edge/results/asap7/irl_edge/eco9
edge_eco9 = $(orfs_edge_eco) FLOW_VARIANT=eco9 ECO_BASE=$(EDGE_ECO6_RESULTS) \
	ECO_CONSTRAINTS=$(FLOW_PROJECT)/constraints/irl_edge \
	ECO_SLOW_SPEF=$(EDGE_ECO6_RESULTS)/6_final.spef ECO_FAST_SPEF=$(EDGE_ECO6_RESULTS)/6_final.spef \
	RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_eco_vt.tcl
edge-eco9-core: edge-eco6
	$(edge_eco9) NUM_CORES=4 ECO_STAGE=core RUN_LOG_NAME_STEM=6_eco_vt_core run
edge-eco9-paths: edge-eco9-core
	$(edge_eco9) NUM_CORES=4 ECO_STAGE=paths RUN_LOG_NAME_STEM=6_eco_vt_paths run
edge-eco9: edge-eco9-paths
	$(edge_eco9) NUM_CORES=4 ECO_STAGE=ring RUN_LOG_NAME_STEM=6_eco_vt_ring run
	$(edge_eco9) do-6_report do-gds

edge-timing:
	$(orfs_edge) CORNERS=slow RUN_SCRIPT=$(FLOW_PROJECT)/flow/report_placed.tcl \
		RUN_LOG_NAME_STEM=3_placed_timing run

edge-image:
	IMAGE_ODB=$(EDGE_RESULTS)/3_place.odb IMAGE_PNG=$(FLOW_BUILD)/irl_edge/irl_edge_placed.png \
	IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -exit $(FLOW_PROJECT)/flow/save_image.tcl

edge-check:
	$(FLOW_PYTHON) $(FLOW_PROJECT)/scripts/check_floorplan.py --level irl_edge \
		--odb $(EDGE_RESULTS)/3_place.odb --config $(FLOW_PROJECT)/flow/irl_edge/config.mk \
		--synth $(EDGE_RESULTS)/1_synth.odb

# Judge a saved stage of the top as sign-off reads it: one corner and one
# mode a session (JUDGE_VARIANT, JUDGE_ODB, JUDGE_PARASITICS)
JUDGE_VARIANT ?= base
JUDGE_ODB ?= 5_1_grt.odb
JUDGE_PARASITICS ?= global_routing
JUDGE_DIR = $(FLOW_BUILD)/irl_edge/judge/$(JUDGE_VARIANT)
JUDGE_RUNS := $(foreach mode,func shift capture mbist,$(foreach corner,slow fast,$(mode).$(corner)))
edge-judge: $(addprefix edge-judge-,$(JUDGE_RUNS))
	cat $(addprefix $(JUDGE_DIR)/,$(addsuffix .rpt,$(JUDGE_RUNS))) | grep '^=='
edge-judge-%:
	mkdir -p $(JUDGE_DIR)
	$(call orfs,irl_edge) FLOW_VARIANT=$(JUDGE_VARIANT) NUM_CORES=2 \
		TILE_VIEWS=$(if $(filter tile-views,$(TILE_VIEWS_TARGET)),$(TILE_RESULTS),$(TILE_BASE)) \
		CORNERS=$(word 2,$(subst ., ,$*)) JUDGE_MODE=$(word 1,$(subst ., ,$*)) \
		JUDGE_ODB=$(JUDGE_ODB) JUDGE_PARASITICS=$(JUDGE_PARASITICS) JUDGE_PROBE=$(JUDGE_PROBE) \
		JUDGE_CONSTRAINTS=$(FLOW_PROJECT)/constraints/irl_edge JUDGE_REPORT=$(JUDGE_DIR)/$*.rpt \
		RUN_SCRIPT=$(FLOW_PROJECT)/flow/judge_modes.tcl RUN_LOG_NAME_STEM=judge_$* run
