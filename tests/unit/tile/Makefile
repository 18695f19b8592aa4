# Tile unit benches
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_tile
PYTHON ?= python3
IVERILOG ?= iverilog -g2012
VVP ?= vvp -n

RTL := $(ROOT)/rtl/irl_pkg.sv $(ROOT)/rtl/irl_seed_pkg.sv $(wildcard $(ROOT)/rtl/lib/*.sv) \
       $(wildcard $(ROOT)/rtl/tile/*.sv) ICGx1_ASAP7_75t_R.sv

.PHONY: all shift rx_crc tile lint synth clean

all: lint shift rx_crc tile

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

lint:
	verilator --lint-only --top-module irl_tile $(RTL)

synth:
	./synth_count.sh $(BUILD)

clean:
	rm -rf $(BUILD)
