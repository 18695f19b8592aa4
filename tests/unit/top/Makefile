# Unit tests of the top: retry, steering and the assembly
ROOT := $(abspath ../../..)
OUT := $(ROOT)/build/unit_top
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --x-initial unique -I$(ROOT)/rtl

CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
PKG := $(ROOT)/rtl/irl_pkg.sv $(ROOT)/rtl/irl_seed_pkg.sv
MEM := $(ROOT)/tb/irl_mem_fault_pkg.sv $(ROOT)/models/fakeregfile_64x64.sv $(ROOT)/rtl/top/irl_retry_ram.sv
RETRY := -Wno-TIMESCALEMOD -Wno-SPECIFYIGN $(PKG) $(MEM) $(ROOT)/rtl/lib/irl_clock_gate.sv -v $(CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(ROOT)/rtl/top/irl_retry.sv tb_tile_model.sv
CELL_MODELS := -v $(CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v -v $(CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v -v $(CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
EDGE := $(PKG) $(ROOT)/tb/irl_mem_fault_pkg.sv $(ROOT)/models/fakeregfile_64x64.sv $(wildcard $(ROOT)/rtl/lib/*.sv) $(wildcard $(ROOT)/rtl/tile/*.sv) $(wildcard $(ROOT)/rtl/top/*.sv)
STEER := $(RETRY) $(ROOT)/rtl/top/irl_fabric_io.sv $(ROOT)/rtl/top/irl_row_steer.sv tb_side.sv tb_fabric.sv

.PHONY: all retry retry-wrong restart restart-wrong steer steer-wrong downstep downstep-wrong resend resend-wrong edge edge-wrong bist bist-wrong lint

all: lint retry restart steer downstep resend edge bist

# Build and run one bench; its log must hold the bench's PASS line
define run_bench
	$(VERILATOR) $(VFLAGS) --top-module $(1) -Mdir $(OUT)/$(1) $(2)
	$(OUT)/$(1)/V$(1) $(3) | tee $(OUT)/$(1)$(4).log
	grep -q "^$(1) PASS" $(OUT)/$(1)$(4).log
endef

retry:
	mkdir -p $(OUT)
	$(call run_bench,tb_retry,$(RETRY) tb_link_end.sv tb_retry.sv,+delay=13,)
	$(OUT)/tb_retry/Vtb_retry +delay=6 | tee $(OUT)/tb_retry_6.log
	grep -q "^tb_retry PASS" $(OUT)/tb_retry_6.log
	$(OUT)/tb_retry/Vtb_retry +delay=9 | tee $(OUT)/tb_retry_9.log
	grep -q "^tb_retry PASS" $(OUT)/tb_retry_9.log

# Must fail: the sink expects one flit ahead
retry-wrong:
	mkdir -p $(OUT)
	$(call run_bench,tb_retry,$(RETRY) tb_link_end.sv tb_retry.sv,+delay=13 +wrong,_wrong)

# Restart races of one link: link-up and core reset against a far end in SYNC, DEAD set far side first
restart:
	mkdir -p $(OUT)
	$(call run_bench,tb_restart,$(RETRY) tb_link_end.sv tb_restart.sv,+scenario=linkup,_linkup)
	$(OUT)/tb_restart/Vtb_restart +scenario=reset | tee $(OUT)/tb_restart_reset.log
	grep -q "^tb_restart PASS" $(OUT)/tb_restart_reset.log
	$(OUT)/tb_restart/Vtb_restart +scenario=dead | tee $(OUT)/tb_restart_dead.log
	grep -q "^tb_restart PASS" $(OUT)/tb_restart_dead.log

# Must fail: LOST_FLITS expected to cover a full buffer more than was lost
restart-wrong:
	mkdir -p $(OUT)
	$(call run_bench,tb_restart,$(RETRY) tb_link_end.sv tb_restart.sv,+scenario=dead +wrong,_wrong)

steer:
	mkdir -p $(OUT)
	$(call run_bench,tb_steer,$(STEER) tb_steer.sv,,)

# Must fail: credits expected before the skip link is written
steer-wrong:
	mkdir -p $(OUT)
	$(call run_bench,tb_steer,$(STEER) tb_steer.sv,+wrong,_wrong)

# A link sent to DOWN by LINK_UP, on either side, just before a retire step moves its row and
# before its DOWN MARKER is sent. Every flit taken after the DOWN must arrive in order, and only
# the frames held at the DOWN may be lost, each counted in LOST_FLITS.
downstep:
	mkdir -p $(OUT)
	$(call run_bench,tb_down_step,$(STEER) tb_down_step.sv,+lead=4,_near)
	$(OUT)/tb_down_step/Vtb_down_step +side=far +lead=-10 | tee $(OUT)/tb_down_step_far.log
	grep -q "^tb_down_step PASS" $(OUT)/tb_down_step_far.log
	$(OUT)/tb_down_step/Vtb_down_step +lead=12 +percent=60 | tee $(OUT)/tb_down_step_light.log
	grep -q "^tb_down_step PASS" $(OUT)/tb_down_step_light.log

# Must fail: no flit expected to be lost at the DOWN
downstep-wrong:
	mkdir -p $(OUT)
	$(call run_bench,tb_down_step,$(STEER) tb_down_step.sv,+lead=4 +wrong,_wrong)

# Frames refused by a fabric of one or two slots and sent again, at seam lengths of each phase. Every
# flit must arrive in order after a drain, and with one slot each way, given back 1 to 30 cycles after
# each delivery, random load, bit errors and a retire, no row may wait 400 cycles on a free credit.
resend:
	mkdir -p $(OUT)
	$(call run_bench,tb_resend,$(STEER) tb_resend.sv,,)

# Must fail: a row with a free credit expected to wait at most 8 cycles
resend-wrong:
	mkdir -p $(OUT)
	$(call run_bench,tb_resend,$(STEER) tb_resend.sv,+wrong,_wrong)

# Lint the whole edge with the other units and the kit's cell models
lint:
	$(VERILATOR) --lint-only -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -I$(ROOT)/rtl --top-module irl_edge $(EDGE) $(CELL_MODELS)

edge:
	mkdir -p $(OUT)
	$(call run_bench,tb_edge,-Wno-TIMESCALEMOD -Wno-SPECIFYIGN $(EDGE) $(CELL_MODELS) tb_fabric.sv tb_edge.sv,,)

# Links held down by the BIST instructions at full load, with and without a March C- run. Only the frames
# held at the entry to DOWN may be lost, and LOST_FLITS counts them.
bist:
	mkdir -p $(OUT)
	$(call run_bench,tb_bist_hold,-Wno-TIMESCALEMOD -Wno-SPECIFYIGN $(EDGE) $(CELL_MODELS) tb_fabric.sv tb_bist_hold.sv,,)
	$(OUT)/tb_bist_hold/Vtb_bist_hold +march | tee $(OUT)/tb_bist_hold_march.log
	grep -q "^tb_bist_hold PASS" $(OUT)/tb_bist_hold_march.log

# Must fail: no flit expected to be lost at the DOWN
bist-wrong:
	mkdir -p $(OUT)
	$(call run_bench,tb_bist_hold,-Wno-TIMESCALEMOD -Wno-SPECIFYIGN $(EDGE) $(CELL_MODELS) tb_fabric.sv tb_bist_hold.sv,+wrong,_wrong)

# Must fail: fabric to seam expected within 4 cycles
edge-wrong:
	mkdir -p $(OUT)
	$(call run_bench,tb_edge,-Wno-TIMESCALEMOD -Wno-SPECIFYIGN $(EDGE) $(CELL_MODELS) tb_fabric.sv tb_edge.sv,+wrong,_wrong)
