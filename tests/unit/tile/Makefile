# Tile unit benches
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_tile
PYTHON ?= python3
IVERILOG ?= iverilog -g2012
VVP ?= vvp -n
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique

RTL := $(ROOT)/rtl/irl_pkg.sv $(ROOT)/rtl/irl_seed_pkg.sv $(wildcard $(ROOT)/rtl/lib/*.sv) \
       $(wildcard $(ROOT)/rtl/tile/*.sv) ICGx1_ASAP7_75t_R.sv

.PHONY: all shift rx_crc tile power_up apply_race apply_count lint synth clean

all: lint shift rx_crc tile power_up apply_race apply_count

$(BUILD):
	mkdir -p $@

# Shift network round trip against the reference model
$(BUILD)/shift_vectors.hex: shift_vectors.py $(ROOT)/model/irl_ref.py | $(BUILD)
	$(PYTHON) shift_vectors.py $@

$(BUILD)/%.vvp: %.sv $(RTL) | $(BUILD)
	$(IVERILOG) -o $@ -s $* $(RTL) $< 2> $(BUILD)/$*.compile.log || { cat $(BUILD)/$*.compile.log; exit 1; }

shift: $(BUILD)/tb_shift.vvp $(BUILD)/shift_vectors.hex
	$(VVP) $< +vectors=$(BUILD)/shift_vectors.hex | tee $(BUILD)/tb_shift.log
	grep -q "tb_shift: PASS" $(BUILD)/tb_shift.log

# Receiver decisions
rx_crc: $(BUILD)/tb_rx_crc.vvp
	$(VVP) $< | tee $(BUILD)/tb_rx_crc.log
	grep -q "tb_rx_crc: PASS" $(BUILD)/tb_rx_crc.log

# Loopback of the whole tile through training
tile: $(BUILD)/tb_tile.vvp
	$(VVP) $< | tee $(BUILD)/tb_tile.log
	grep -q "tb_tile: PASS" $(BUILD)/tb_tile.log

# Commands against resets and clock stops, every flop from a random value
COMMANDS := $(BUILD)/tb_tile_commands/Vtb_tile_commands
RANDOM_START := +verilator+rand+reset+2

$(COMMANDS): tb_tile_commands.sv $(RTL) | $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_tile_commands -Mdir $(BUILD)/tb_tile_commands $(RTL) $< \
		> $(BUILD)/tb_tile_commands.compile.log 2>&1 || { cat $(BUILD)/tb_tile_commands.compile.log; exit 1; }

# Power-up with ring_clk late, from eight random starts
POWER_UP_SEEDS ?= 13 14 15 16 17 18 19 20

power_up: $(COMMANDS)
	@status=0; \
	for seed in $(POWER_UP_SEEDS); do \
		echo "power_up: random start $$seed"; \
		$(COMMANDS) +test=power_up $(RANDOM_START) +verilator+seed+$$seed | tee $(BUILD)/power_up_$$seed.log; \
		grep -q "power_up PASS" $(BUILD)/power_up_$$seed.log || status=1; \
	done; \
	exit $$status

# Map writes while an APPLY is busy: core_clk stopped, and each ring edge from a queued APPLY past its issue
apply_race: $(COMMANDS)
	$(COMMANDS) +test=apply_race $(RANDOM_START) +verilator+seed+11 | tee $(BUILD)/apply_race.log
	grep -q "apply_race PASS" $(BUILD)/apply_race.log

# Finished applies in APPLY_COUNT
apply_count: $(COMMANDS)
	$(COMMANDS) +test=apply_count $(RANDOM_START) +verilator+seed+12 | tee $(BUILD)/apply_count.log
	grep -q "apply_count PASS" $(BUILD)/apply_count.log

lint:
	verilator --lint-only --top-module irl_tile $(RTL)

synth:
	./synth_count.sh $(BUILD)

clean:
	rm -rf $(BUILD)
