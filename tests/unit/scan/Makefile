# Scan chain definitions and shift simulation of the placed or routed levels
ROOT := $(abspath ../../..)
PYTHON ?= python3
STAGE ?= 3_place
SIMULATOR ?= verilator
FLOW := $(ROOT)/build/flow
OUT := $(ROOT)/build/scan

TILE_DB := $(FLOW)/irl_tile/results/asap7/irl_tile/eco/$(STAGE).odb
EDGE_VARIANT ?= base
EDGE_DB := $(FLOW)/irl_edge/results/asap7/irl_edge/$(EDGE_VARIANT)/$(STAGE).odb
TILE_CHAINS := $(OUT)/irl_tile/scan_chains.json
EDGE_CHAINS := $(OUT)/irl_edge/scan_chains.json
TILE_NETLIST := $(OUT)/irl_tile/sim/$(STAGE).v

.PHONY: all tile edge cut clean

all: tile cut

# Trace the tile's four chains and flush them
tile:
	$(PYTHON) $(ROOT)/scripts/scan/write_chains.py --db $(TILE_DB) --out $(TILE_CHAINS)
	$(PYTHON) $(ROOT)/scripts/scan/scan_sim.py --db $(TILE_DB) --top irl_tile --chains $(TILE_CHAINS) \
		--work $(OUT)/irl_tile/sim --simulator $(SIMULATOR)

# Trace the top's 32 chains through the tiles and flush them
edge: tile
	$(PYTHON) $(ROOT)/scripts/scan/write_chains.py --db $(EDGE_DB) --out $(EDGE_CHAINS) \
		--tile-chains $(TILE_CHAINS)
	$(PYTHON) $(ROOT)/scripts/scan/scan_sim.py --db $(EDGE_DB) --netlist $(TILE_NETLIST) --top irl_edge \
		--chains $(EDGE_CHAINS) --tile-chains $(TILE_CHAINS) \
		--model $(ROOT)/tb/irl_mem_fault_pkg.sv --model $(ROOT)/models/fakeregfile_64x64.sv --work $(OUT)/irl_edge/sim --simulator $(SIMULATOR)

# Show that a cut and a reordered chain fail the simulation
cut: tile
	$(PYTHON) cut_chain.py --netlist $(TILE_NETLIST) --top irl_tile --chains $(TILE_CHAINS) \
		--work $(OUT)/irl_tile/cut --simulator $(SIMULATOR)

clean:
	rm -rf $(OUT)
