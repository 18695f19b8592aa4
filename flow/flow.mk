# OpenROAD-flow-scripts runs of the tile and the top

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD := $(FLOW_PROJECT)/build/flow
FLOW_HOME ?= /opt/orfs/flow

# Thread count is pinned so that runs repeat
FLOW_CORES := 8

# ORFS runs serially, since its side-effect targets race under -j.
# The platform sets DONT_USE_CELLS itself, so the whole list goes on make's
# command line. DFFHQx4 has no scan twin, so flops map to DFFHQN. SDF and ICG
# cells enter only by instance (clock gates) or by the scan swap.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_PYTHON := openroad -python -exit -no_splash

orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_PROJECT)/flow/$(1)/config.mk \
	WORK_HOME=$(FLOW_BUILD)/$(1) FLOW_VARIANT=base NUM_CORES=$(FLOW_CORES) \
	'DONT_USE_CELLS=$(FLOW_DONT_USE)'

results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

TILE_RESULTS := $(call results,irl_tile)
EDGE_RESULTS := $(call results,irl_edge)
TILE_PLACED_ODB := $(TILE_RESULTS)/3_place.odb
EDGE_SYNTH_V := $(EDGE_RESULTS)/1_2_yosys.v

# SDC loaders, renewed whenever a constraint file of the level changes
define sdc_loader
$(FLOW_BUILD)/$(1)/flow.sdc: $(FLOW_PROJECT)/constraints/common.tcl $(FLOW_PROJECT)/constraints/$(1)/flow.sdc \
		$(wildcard $(FLOW_PROJECT)/constraints/$(1)/*.tcl)
	mkdir -p $$(dir $$@)
	echo "source $(FLOW_PROJECT)/constraints/$(1)/flow.sdc" > $$@
endef
$(eval $(call sdc_loader,irl_tile))
$(eval $(call sdc_loader,irl_edge))

.PHONY: tile-synth tile-floorplan tile-place tile-abstract tile-timing tile-check tile-image
.PHONY: edge-synth edge-floorplan edge-place edge-timing edge-check edge-image
.PHONY: flow-ci check-floorplan flow-place

# CI places the tile and synthesizes the top on its views
flow-ci: tile-place edge-synth

check-floorplan: tile-check

# Both levels through placement
flow-place: edge-place tile-check edge-check

# Tile
tile-synth: $(FLOW_BUILD)/irl_tile/flow.sdc
	$(call orfs,irl_tile) synth

tile-floorplan: tile-synth
	$(FLOW_PYTHON) $(FLOW_PROJECT)/scripts/floorplan/tile.py \
		--odb $(TILE_RESULTS)/1_synth.odb --out $(FLOW_BUILD)/irl_tile/floorplan
	$(call orfs,irl_tile) floorplan

tile-place: tile-floorplan
	$(call orfs,irl_tile) place

# Views of the placed tile, one corner a session so that each keeps its own
# clock-to-output
tile-abstract: tile-place
	if [ ! -e $(TILE_RESULTS)/irl_tile_fast.lib -o \
	     $(TILE_RESULTS)/3_place.odb -nt $(TILE_RESULTS)/irl_tile_fast.lib ]; then \
		$(call orfs,irl_tile) CORNERS=slow do-generate_abstract && \
		$(call orfs,irl_tile) CORNERS=fast do-generate_abstract && \
		$(call orfs,irl_tile) CORNERS=typ do-generate_abstract; \
	fi

tile-timing:
	$(call orfs,irl_tile) CORNERS=slow RUN_SCRIPT=$(FLOW_PROJECT)/flow/report_placed.tcl \
		RUN_LOG_NAME_STEM=3_placed_timing run

tile-check:
	$(FLOW_PYTHON) $(FLOW_PROJECT)/scripts/check_floorplan.py --level irl_tile \
		--odb $(TILE_RESULTS)/3_place.odb --config $(FLOW_PROJECT)/flow/irl_tile/config.mk \
		--synth $(TILE_RESULTS)/1_synth.odb

tile-image:
	IMAGE_ODB=$(TILE_RESULTS)/3_place.odb IMAGE_PNG=$(FLOW_BUILD)/irl_tile/irl_tile_placed.png \
	IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -exit $(FLOW_PROJECT)/flow/save_image.tcl

# Top
edge-synth: tile-abstract $(FLOW_BUILD)/irl_edge/flow.sdc
	$(call orfs,irl_edge) synth

edge-floorplan: edge-synth
	$(FLOW_PYTHON) $(FLOW_PROJECT)/scripts/floorplan/edge.py \
		--odb $(EDGE_RESULTS)/1_synth.odb --out $(FLOW_BUILD)/irl_edge/floorplan
	$(call orfs,irl_edge) floorplan

edge-place: edge-floorplan
	$(call orfs,irl_edge) place

edge-timing:
	$(call orfs,irl_edge) CORNERS=slow RUN_SCRIPT=$(FLOW_PROJECT)/flow/report_placed.tcl \
		RUN_LOG_NAME_STEM=3_placed_timing run

edge-image:
	IMAGE_ODB=$(EDGE_RESULTS)/3_place.odb IMAGE_PNG=$(FLOW_BUILD)/irl_edge/irl_edge_placed.png \
	IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -exit $(FLOW_PROJECT)/flow/save_image.tcl

edge-check:
	$(FLOW_PYTHON) $(FLOW_PROJECT)/scripts/check_floorplan.py --level irl_edge \
		--odb $(EDGE_RESULTS)/3_place.odb --config $(FLOW_PROJECT)/flow/irl_edge/config.mk \
		--synth $(EDGE_RESULTS)/1_synth.odb
