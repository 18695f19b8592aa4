# Gaylord-IRL link edge
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := irl_tile irl_edge

.PHONY: all test ci unit model signoff early bench-rtl bench-tile bench-edge clean

all: test

# Run what CI runs: unit tests, then the benches beside the tile's flow, then the early checks
test ci: unit
	$(MAKE) -j3 bench-tile bench-edge flow-ci
	$(MAKE) early check-floorplan

# Check the reference model, seed table and unit benches
unit:
	$(PYTHON) scripts/seed_proof.py --check rtl/irl_seed_pkg.sv
	$(PYTHON) -m pytest -q tests/test_ref.py
	$(MAKE) -C tests/unit/tile
	$(MAKE) -C tests/unit/top
	$(MAKE) -C tests/unit/ctl

# Run the testbench and its mutants on RTL through sign-off, each level in its own folder
bench-rtl: bench-tile bench-edge

bench-tile:
	$(SIGNOFF) run signoff/irl_tile.toml -j 4 --only lock,design,bench,mutants --out build/signoff/irl_tile.bench

bench-edge:
	$(SIGNOFF) run signoff/irl_edge.toml -j 4 --only lock,design,bench,mutants --out build/signoff/irl_edge.bench

# Model-check the link protocol (outside CI)
model:
	bash scripts/run_models.sh

include flow/flow.mk

# Hold each level's constraints to its limits before routing
early:
	$(SIGNOFF) run signoff/irl_tile.toml --early $(TILE_PLACED_ODB)
	$(SIGNOFF) run signoff/irl_edge.toml --early $(EDGE_SYNTH_V)

# Whole sign-off of both levels, tile first; the flow is scripted through placement so far
signoff: flow-place
	$(SIGNOFF) run signoff/irl_tile.toml
	$(SIGNOFF) run signoff/irl_edge.toml

clean:
	rm -rf build/*
