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
# The top's final layout: the main flow's route (variant base)
EDGE_FINAL := $(EDGE_RESULTS)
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

.PHONY: tile-synth tile-floorplan tile-place tile-final tile-eco tile-views tile-views-routed tile-grt tile-views-early tile-abstract tile-timing tile-check tile-image
.PHONY: edge-synth edge-floorplan edge-bumps edge-place edge-final edge-final-placed-views edge-route-early-views edge-timing edge-check edge-image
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

# Views of the routed tile before its ECO, as variant routed, one corner a
# session. The ECO routes the whole tile again, about 80 minutes, and
# changes only seam-input delay cells, so the top's tree and routing can
# start on these views while it runs.
TILE_ROUTED := $(FLOW_BUILD)/irl_tile/results/asap7/irl_tile/routed
tile-views-routed: tile-final
	mkdir -p $(TILE_ROUTED)
	cp $(addprefix $(TILE_BASE)/6_final.,odb spef sdc gds) $(TILE_ROUTED)/
	for corner in slow fast typ; do \
		$(call orfs,irl_tile) FLOW_VARIANT=routed CORNERS=$$corner RUN_SCRIPT=$(FLOW_PROJECT)/flow/views.tcl \
			RUN_LOG_NAME_STEM=6_views_$$corner run || exit 1; \
	done

# Early views of the tile, as variant early, one corner a session
# (views.tcl, VIEW_SOURCE): the tile after global routing, on global-route
# parasitics. The top's tree and routing can start on them about an hour and
# a half before the tile is routed; the top's finish and sign-off take the
# views of the tile after its ECO. Views of the tree alone (TILE_EARLY_SOURCE
# 4_cts, placement parasitics) put the tile's registers 29 ps later at the
# typical corner than the routed tile's views do.
TILE_EARLY_SOURCE ?= 5_1_grt
TILE_EARLY := $(FLOW_BUILD)/irl_tile/results/asap7/irl_tile/early
tile-grt: tile-place
	$(call orfs,irl_tile) grt

tile-views-early: tile-grt
	mkdir -p $(TILE_EARLY)
	cp $(TILE_BASE)/$(TILE_EARLY_SOURCE).odb $(TILE_EARLY)/
	for corner in slow fast typ; do \
		$(call orfs,irl_tile) FLOW_VARIANT=early VIEW_SOURCE=$(TILE_EARLY_SOURCE) CORNERS=$$corner \
			RUN_SCRIPT=$(FLOW_PROJECT)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done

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

# Clock tree, routing, fill and GDS on the views of the routed tile, for a
# top placed on the placed tile's views (make edge-place beside the tile's
# route). EDGE_ROUTE_VIEWS is the tile after its ECO unless given
# EDGE_ROUTE_VIEWS=$(TILE_ROUTED) (make tile-views-routed). The routed
# tile's abstract must equal the placed one's; the flow judges stages by
# file dates, and the views are newer than the top's placement, so its
# results are kept as they are.
EDGE_ROUTE_VIEWS ?= $(TILE_RESULTS)
EDGE_PLACED_KEEP := $(addprefix -o $(EDGE_RESULTS)/,3_place.odb 3_place.sdc)
edge-final-placed-views:
	cmp $(TILE_BASE)/irl_tile.lef $(EDGE_ROUTE_VIEWS)/irl_tile.lef
	$(call orfs,irl_edge) TILE_VIEWS=$(EDGE_ROUTE_VIEWS) $(EDGE_PLACED_KEEP) finish

# Clock tree and routing of the placed top on the tile's early views
# (make tile-views-early), stopping before fill and GDS (EDGE_ROUTE_STAGE grt
# stops after global routing); make edge-final-placed-views then finishes
# it on the views of the tile after its ECO.
EDGE_ROUTE_STAGE ?= route
edge-route-early-views:
	cmp $(TILE_BASE)/irl_tile.lef $(TILE_EARLY)/irl_tile.lef
	$(call orfs,irl_edge) TILE_VIEWS=$(TILE_EARLY) $(EDGE_PLACED_KEEP) $(EDGE_ROUTE_STAGE)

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
# mode a session (JUDGE_VARIANT, JUDGE_ODB, JUDGE_PARASITICS; JUDGE_TILE_VIEWS
# names the tile's views, for example $(TILE_EARLY))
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
		TILE_VIEWS=$(or $(JUDGE_TILE_VIEWS),$(if $(filter tile-views,$(TILE_VIEWS_TARGET)),$(TILE_RESULTS),$(TILE_BASE))) \
		CORNERS=$(word 2,$(subst ., ,$*)) JUDGE_MODE=$(word 1,$(subst ., ,$*)) \
		JUDGE_ODB=$(JUDGE_ODB) JUDGE_PARASITICS=$(JUDGE_PARASITICS) JUDGE_PROBE=$(JUDGE_PROBE) \
		JUDGE_CLOCK_LAYER=$(JUDGE_CLOCK_LAYER) \
		JUDGE_CONSTRAINTS=$(FLOW_PROJECT)/constraints/irl_edge JUDGE_REPORT=$(JUDGE_DIR)/$*.rpt \
		RUN_SCRIPT=$(FLOW_PROJECT)/flow/judge_modes.tcl RUN_LOG_NAME_STEM=judge_$* run
