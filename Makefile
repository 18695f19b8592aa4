# Gaylord-IRL link edge
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := irl_tile irl_edge

.PHONY: all test ci unit model signoff handoff early early-tile early-edge checks test-checks flat-timing netlist-sims bench-rtl bench-tile bench-edge clean

all: test

# Run what CI runs side by side: unit tests, both benches with their mutants,
# and the tile's flow with the checks on what it builds. The top's mutants take
# longest, so they get all cores but two and the tile's a third. nproc counts
# only the cores that this process may run on.
CORES := $(shell nproc)
CI_EDGE_JOBS := $(shell echo $$(( $(CORES) > 4 ? $(CORES) - 2 : 2 )))
CI_TILE_JOBS := $(shell echo $$(( $(CORES) > 6 ? $(CORES) / 3 : 2 )))

test ci:
	$(MAKE) -j4 EDGE_BENCH_JOBS=$(CI_EDGE_JOBS) TILE_BENCH_JOBS=$(CI_TILE_JOBS) bench-edge bench-tile unit flow-ci

# Check the reference model, seed table and unit benches
unit:
	$(PYTHON) scripts/seed_proof.py --check rtl/irl_seed_pkg.sv
	$(PYTHON) -m pytest -q tests/test_ref.py
	$(MAKE) -C tests/unit/tile
	$(MAKE) -C tests/unit/top
	$(MAKE) -C tests/unit/ctl
	$(MAKE) test-checks

# Run the testbench, its coverage and its mutants on RTL through sign-off, each level in its own folder
bench-rtl: bench-tile bench-edge

TILE_BENCH_JOBS ?= 4
EDGE_BENCH_JOBS ?= 4

bench-tile:
	$(SIGNOFF) run signoff/irl_tile.toml -j $(TILE_BENCH_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/irl_tile.bench

bench-edge:
	$(SIGNOFF) run signoff/irl_edge.toml -j $(EDGE_BENCH_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/irl_edge.bench

# Model-check the link protocol (outside CI)
model:
	bash scripts/run_models.sh

include flow/flow.mk

# Hold each level's constraints to its limits before routing
early: early-tile early-edge

early-tile:
	$(SIGNOFF) run signoff/irl_tile.toml --early $(TILE_PLACED_ODB)

early-edge:
	$(SIGNOFF) run signoff/irl_edge.toml --early $(EDGE_SYNTH_V)

# Whole sign-off: both levels to GDS, the tile's views for the top, the
# command on each level, then the project's own checks. Every step runs, and
# the target fails at the end if any failed.
signoff:
	$(MAKE) tile-views
	$(MAKE) -o tile-views TILE_VIEWS_TARGET=tile-views edge-final
	@status=0; \
	$(SIGNOFF) run signoff/irl_tile.toml --out build/signoff/irl_tile || status=1; \
	$(SIGNOFF) run signoff/irl_edge.toml --out build/signoff/irl_edge || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) netlist-sims || status=1; \
	$(MAKE) -C tests/unit/scan STAGE=6_final TILE_STAGE=6_final EDGE_VARIANT=base edge || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# Hand-off views of both levels: GDS, LEF and Liberty of the tile, netlists,
# parasitics, constraints and scan chain definitions
HANDOFF := build/handoff

include flow/handoff.mk

TILE_FINAL_ODB := $(TILE_RESULTS)/6_final.odb
EDGE_FINAL_ODB := $(EDGE_FINAL)/6_final.odb

# Hold both final layouts and their sign-off runs to the targets that signoff does not measure
checks:
	@status=0; \
	$(FLOW_PYTHON) scripts/checks/slvt.py --odb $(TILE_FINAL_ODB) --level irl_tile || status=1; \
	$(FLOW_PYTHON) scripts/checks/slvt.py --odb $(EDGE_FINAL_ODB) --level irl_edge || status=1; \
	$(FLOW_PYTHON) scripts/checks/scan_chains.py --odb $(TILE_FINAL_ODB) --level irl_tile || status=1; \
	$(FLOW_PYTHON) scripts/checks/scan_chains.py --odb $(EDGE_FINAL_ODB) --level irl_edge --tile-odb $(TILE_FINAL_ODB) || status=1; \
	$(PYTHON) scripts/checks/ir_total.py --tile build/signoff/irl_tile --edge build/signoff/irl_edge || status=1; \
	exit $$status

# Run each target check on its cases
test-checks:
	bash tests/checks/run.sh
	bash tests/timing/run.sh

# Four-state reset and memory BIST through the TAP on both final netlists
netlist-sims:
	@status=0; \
	$(PYTHON) tests/netlist/netlist_sim.py fourstate --netlist $(EDGE_FINAL)/6_final.v \
		--netlist $(TILE_RESULTS)/6_final.v --work build/netlist_sim/fourstate_final || status=1; \
	$(PYTHON) tests/netlist/netlist_sim.py bist --netlist $(EDGE_FINAL)/6_final.v \
		--netlist $(TILE_RESULTS)/6_final.v --work build/netlist_sim/bist_final || status=1; \
	exit $$status

# Time both levels flat in every mode and corner, from the sign-off runs'
# netlists and parasitics
flat-timing:
	$(PYTHON) scripts/timing/flat_timing.py

clean:
	rm -rf build/*
