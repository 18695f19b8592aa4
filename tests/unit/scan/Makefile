# Scan chain definitions and shift simulation of the placed or routed levels
ROOT := $(abspath ../../..)
PYTHON ?= python3
STAGE ?= 3_place
SIMULATOR ?= verilator
FLOW ?= $(ROOT)/build/flow
OUT ?= $(ROOT)/build/scan

# Each level's build folder and stage may be given on their own, for
# example a placed top on the routed tile's views
TILE_STAGE ?= $(STAGE)
TILE_RESULTS ?= $(FLOW)/irl_tile/results/asap7/irl_tile/eco
TILE_DB ?= $(TILE_RESULTS)/$(TILE_STAGE).odb
EDGE_HOME ?= $(FLOW)/irl_edge
EDGE_VARIANT ?= base
EDGE_DB ?= $(EDGE_HOME)/results/asap7/irl_edge/$(EDGE_VARIANT)/$(STAGE).odb
EDGE_SPEF ?=
TILE_CHAINS := $(OUT)/irl_tile/scan_chains.json
EDGE_CHAINS := $(OUT)/irl_edge/scan_chains.json
TILE_NETLIST := $(OUT)/irl_tile/sim/$(basename $(notdir $(TILE_DB))).v
EDGE_MODELS := --model $(ROOT)/tb/irl_mem_fault_pkg.sv --model $(ROOT)/models/fakeregfile_64x64.sv

.PHONY: all tile edge cut tap tap-wrong edge-wrong clean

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
		$(EDGE_MODELS) --work $(OUT)/irl_edge/sim --simulator $(SIMULATOR)

# Check that the TAP's falling-edge registers sit on the top's chains ahead of
# the rising-edge flops of their clock, and that every mode times them on the
# falling edge, one corner a session
tap: edge
	$(PYTHON) tap_check.py --db $(EDGE_DB) $(if $(EDGE_SPEF),--spef $(EDGE_SPEF)) --chains $(EDGE_CHAINS) \
		--constraints $(ROOT)/constraints/irl_edge --tile-views $(TILE_RESULTS) --work $(OUT)/irl_edge/tap

# Must fail: the timing part alone, with a shift mode that cuts the paths into
# the TAP's registers
tap-wrong:
	mkdir -p $(OUT)/irl_edge/tap_wrong
	printf '%s\n' 'source $(ROOT)/constraints/irl_edge/shift.sdc' \
		'set_false_path -to [get_cells u_tap.*]' > $(OUT)/irl_edge/tap_wrong/shift.sdc
	! $(PYTHON) tap_check.py --db $(EDGE_DB) $(if $(EDGE_SPEF),--spef $(EDGE_SPEF)) --modes func shift \
		--corners slow --sdc shift=$(OUT)/irl_edge/tap_wrong/shift.sdc \
		--constraints $(ROOT)/constraints/irl_edge --tile-views $(TILE_RESULTS) --work $(OUT)/irl_edge/tap_wrong

# Show that a cut and a reordered chain around the TAP fail the top's
# simulation, on the chains and tile netlist that edge wrote
edge-wrong:
	$(PYTHON) cut_chain.py --db $(EDGE_DB) --top irl_edge --chains $(EDGE_CHAINS) --tile-chains $(TILE_CHAINS) \
		--tile-netlist $(TILE_NETLIST) $(EDGE_MODELS) --near u_tap. --work $(OUT)/irl_edge/cut --simulator $(SIMULATOR)

# Show that a cut and a reordered chain fail the simulation
cut: tile
	$(PYTHON) cut_chain.py --netlist $(TILE_NETLIST) --top irl_tile --chains $(TILE_CHAINS) \
		--work $(OUT)/irl_tile/cut --simulator $(SIMULATOR)

clean:
	rm -rf $(OUT)
