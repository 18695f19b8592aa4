# Hand-off views of the tile and the top for chip integration
#
# Every view is a file target, so a run after a failure builds only what is
# missing or older than its sources. Each timer session holds one level and
# at most HANDOFF_THREADS threads; make -j3 handoff keeps within four cores.

HANDOFF ?= build/handoff
HANDOFF_EDGE_RESULTS ?= $(EDGE_FINAL)
HANDOFF_THREADS ?= 1
HANDOFF_MODES := func shift capture mbist
HANDOFF_CORNERS := slow typ fast
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

HANDOFF_TILE := $(HANDOFF)/irl_tile
HANDOFF_EDGE := $(HANDOFF)/irl_edge
HANDOFF_WORK := $(HANDOFF)/work
handoff_openroad = nice -n 10 openroad -no_splash -exit -threads $(HANDOFF_THREADS)
handoff_sta = nice -n 10 sta -no_splash -exit -threads $(HANDOFF_THREADS)

# Views of one level, by name
handoff_views = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v $(1).spef \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1)_views.log \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) \
	$(1).chains $(1)_chains.json $(1)_scan_protocol.txt)
HANDOFF_SIMS := $(foreach test,bist idcode bypass scan_shift,$(HANDOFF_EDGE)/sim/$(test).log)
HANDOFF_FILES := $(HANDOFF_SIMS) $(call handoff_views,irl_tile) $(call handoff_views,irl_edge)

.PHONY: handoff handoff-tile handoff-edge handoff-sims handoff-cases

handoff: $(HANDOFF)/MANIFEST.txt

handoff-tile: $(call handoff_views,irl_tile)

handoff-edge: $(call handoff_views,irl_edge)

handoff-sims: $(HANDOFF_SIMS)

# List every view with its size, digest and source, and show that each check
# still fails on a bad case
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) $(HANDOFF)/cases.log
	$(PYTHON) scripts/handoff/manifest.py --handoff $(HANDOFF) --out $@ \
		--source irl_tile=$(TILE_RESULTS) --source irl_edge=$(HANDOFF_EDGE_RESULTS) $(HANDOFF_FILES)

$(HANDOFF)/cases.log: $(call handoff_views,irl_tile) $(HANDOFF_EDGE)/irl_edge.gds scripts/handoff/cases.sh
	KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) bash scripts/handoff/cases.sh $(HANDOFF) $(HANDOFF_WORK)/cases > $@.partial 2>&1 \
		|| { cat $@.partial; exit 1; }
	cat $@.partial
	mv $@.partial $@

handoff-cases: $(HANDOFF)/cases.log

# Tile: layout and the views written with the tile's flow
#
# The abstract and the timing models come from make tile-views. A view older
# than the routed database is refused rather than handed off.
$(HANDOFF_TILE)/irl_tile.gds: $(TILE_RESULTS)/6_final.gds
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/handoff/gds.py --top irl_tile --gds $< --out $@

HANDOFF_TILE_VIEWS := $(addprefix $(HANDOFF_TILE)/,irl_tile.lef $(foreach corner,$(HANDOFF_CORNERS),irl_tile_$(corner).lib))
$(HANDOFF_TILE_VIEWS): $(HANDOFF_TILE)/%: $(TILE_RESULTS)/% $(TILE_RESULTS)/6_final.odb
	@test $< -nt $(TILE_RESULTS)/6_final.odb || { echo "handoff: $< is older than 6_final.odb; run make tile-views"; exit 1; }
	$(handoff_copy)

# Netlists and parasitics as the flow wrote them
#
# Sign-off extracts its own parasitics at the slow, typical and fast corners,
# but ASAP7 has one set of extraction rules, so its three files carry the
# same values as the flow's 6_final.spef, which is handed off for all three.
handoff_copy = mkdir -p $(@D) && cp $< $@.partial && mv $@.partial $@

$(HANDOFF_TILE)/irl_tile.v: $(TILE_RESULTS)/6_final.v
	$(handoff_copy)

$(HANDOFF_TILE)/irl_tile.spef: $(TILE_RESULTS)/6_final.spef
	$(handoff_copy)

$(HANDOFF_EDGE)/irl_edge.v: $(HANDOFF_EDGE_RESULTS)/6_final.v
	$(handoff_copy)

$(HANDOFF_EDGE)/irl_edge.spef: $(HANDOFF_EDGE_RESULTS)/6_final.spef
	$(handoff_copy)

# Top: layout with the tiles' layout checked, or merged where it is missing
$(HANDOFF_EDGE)/irl_edge.gds: $(HANDOFF_EDGE_RESULTS)/6_final.gds $(HANDOFF_TILE)/irl_tile.gds
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/handoff/gds.py --top irl_edge --gds $< --macro irl_tile=$(HANDOFF_TILE)/irl_tile.gds \
		--allow-empty fakeregfile_64x64 --out $@

# Top: abstract, and a timing model at each corner in a session of its own
$(HANDOFF_EDGE)/irl_edge.lef: $(HANDOFF_EDGE_RESULTS)/6_final.odb scripts/handoff/write_lef.tcl
	mkdir -p $(@D)
	HANDOFF_LEVEL=irl_edge HANDOFF_ODB=$< HANDOFF_LEF=$@ \
		$(handoff_openroad) scripts/handoff/write_lef.tcl

$(HANDOFF_EDGE)/irl_edge_%.lib: $(HANDOFF_EDGE_RESULTS)/6_final.odb $(HANDOFF_EDGE_RESULTS)/6_final.spef $(HANDOFF_TILE)/irl_tile_%.lib \
		$(wildcard constraints/irl_edge/*) constraints/common.tcl scripts/handoff/libraries.tcl scripts/handoff/write_lib.tcl
	mkdir -p $(@D)
	HANDOFF_LEVEL=irl_edge HANDOFF_CORNER=$* HANDOFF_ODB=$< HANDOFF_SPEF=$(HANDOFF_EDGE_RESULTS)/6_final.spef \
		HANDOFF_FLOW_SDC=constraints/irl_edge/flow.sdc HANDOFF_LIB=$@ \
		HANDOFF_MACRO_LIBS=$(HANDOFF_TILE)/irl_tile_CORNER.lib \
		$(handoff_openroad) scripts/handoff/write_lib.tcl

# Abstract and timing models held to the final netlist
%_views.log: %.lef %.v $(foreach corner,$(HANDOFF_CORNERS),%_$(corner).lib) scripts/handoff/check_views.py
	$(PYTHON) scripts/handoff/check_views.py --top $(notdir $*) --netlist $*.v --lef $*.lef \
		$(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$*_$(corner).lib) > $@.partial \
		|| { cat $@.partial; exit 1; }
	cat $@.partial
	mv $@.partial $@

# Constraints of each mode, written flat by the timer and read back alone
#
# The written file is read on the final netlist in a fresh sta session with
# no other file, so it must name only what the netlist holds.
handoff_sdc_inputs = $(2)/6_final.odb $(2)/6_final.spef $(HANDOFF)/$(1)/$(1).v $(wildcard constraints/$(1)/*) constraints/common.tcl \
	scripts/handoff/libraries.tcl scripts/handoff/write_sdc.tcl scripts/handoff/check_sdc.tcl

define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(3).sdc: $(call handoff_sdc_inputs,$(1),$(2),$(3)) $(4)
	mkdir -p $$(@D)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(3) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_ODB=$(2)/6_final.odb \
		HANDOFF_SPEF=$(2)/6_final.spef HANDOFF_MODE_SDC=constraints/$(1)/$(3).sdc HANDOFF_OUT=$$@.written \
		HANDOFF_MACRO_LIBS="$(5)" $$(handoff_openroad) scripts/handoff/write_sdc.tcl
	HANDOFF_LEVEL=$(1) HANDOFF_SDC=$$@.written HANDOFF_NETLISTS=$(HANDOFF)/$(1)/$(1).v HANDOFF_MACRO_LIBS="$(5)" \
		$$(handoff_sta) scripts/handoff/check_sdc.tcl
	mv $$@.written $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,irl_tile,$(TILE_RESULTS),$(mode),,)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,irl_edge,$(HANDOFF_EDGE_RESULTS),$(mode),\
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/irl_tile_$(corner).lib),$(HANDOFF_TILE)/irl_tile_CORNER.lib)))

# Scan chains and test protocol, traced from the final layouts
$(HANDOFF_TILE)/irl_tile.chains $(HANDOFF_TILE)/irl_tile_chains.json $(HANDOFF_TILE)/irl_tile_scan_protocol.txt &: \
		$(TILE_RESULTS)/6_final.odb scripts/scan/write_chains.py
	mkdir -p $(@D)
	$(PYTHON) scripts/scan/write_chains.py --db $< --out $(HANDOFF_WORK)/irl_tile_chains.json \
		--list $(HANDOFF_WORK)/irl_tile.chains --protocol $(HANDOFF_WORK)/irl_tile_scan_protocol.txt
	mv $(HANDOFF_WORK)/irl_tile.chains $(HANDOFF_WORK)/irl_tile_chains.json $(HANDOFF_WORK)/irl_tile_scan_protocol.txt $(@D)/

$(HANDOFF_EDGE)/irl_edge.chains $(HANDOFF_EDGE)/irl_edge_chains.json $(HANDOFF_EDGE)/irl_edge_scan_protocol.txt &: \
		$(HANDOFF_EDGE_RESULTS)/6_final.odb $(HANDOFF_TILE)/irl_tile_chains.json scripts/scan/write_chains.py
	mkdir -p $(@D)
	$(PYTHON) scripts/scan/write_chains.py --db $< --tile-chains $(HANDOFF_TILE)/irl_tile_chains.json \
		--out $(HANDOFF_WORK)/irl_edge_chains.json \
		--list $(HANDOFF_WORK)/irl_edge.chains --protocol $(HANDOFF_WORK)/irl_edge_scan_protocol.txt
	mv $(HANDOFF_WORK)/irl_edge.chains $(HANDOFF_WORK)/irl_edge_chains.json $(HANDOFF_WORK)/irl_edge_scan_protocol.txt $(@D)/

# BIST and TAP simulations on both handed-off netlists
#
# IDCODE and BYPASS share one compiled bench, so BYPASS runs after IDCODE.
handoff_sim_inputs = $(HANDOFF_EDGE)/irl_edge.v $(HANDOFF_TILE)/irl_tile.v tests/netlist/netlist_sim.py
handoff_sim = set -o pipefail && mkdir -p $(@D) && \
	$(PYTHON) tests/netlist/netlist_sim.py $(1) --netlist $(HANDOFF_EDGE)/irl_edge.v --netlist $(HANDOFF_TILE)/irl_tile.v \
		--work $(HANDOFF_WORK)/$(2) 2>&1 | tee $@.partial && \
	mv $@.partial $@

$(HANDOFF_EDGE)/sim/bist.log: $(handoff_sim_inputs) tests/netlist/bist_tb.sv tests/netlist/fakeregfile_64x64.sv
	$(call handoff_sim,bist,sim_bist)

$(HANDOFF_EDGE)/sim/idcode.log: $(handoff_sim_inputs) tests/netlist/tap_tb.sv
	$(call handoff_sim,idcode,sim_tap)

$(HANDOFF_EDGE)/sim/bypass.log: $(handoff_sim_inputs) tests/netlist/tap_tb.sv $(HANDOFF_EDGE)/sim/idcode.log
	$(call handoff_sim,bypass,sim_tap)

# Shift every chain of both netlists with the inputs held as the test protocol says
$(HANDOFF_EDGE)/sim/scan_shift.log: $(HANDOFF_EDGE)/irl_edge.v $(HANDOFF_TILE)/irl_tile.v $(HANDOFF_EDGE)/irl_edge_chains.json \
		$(HANDOFF_TILE)/irl_tile_chains.json scripts/scan/scan_sim.py tb/irl_mem_fault_pkg.sv models/fakeregfile_64x64.sv
	set -o pipefail && mkdir -p $(@D) && \
	$(PYTHON) scripts/scan/scan_sim.py --netlist $(HANDOFF_EDGE)/irl_edge.v --netlist $(HANDOFF_TILE)/irl_tile.v \
		--top irl_edge --chains $(HANDOFF_EDGE)/irl_edge_chains.json --tile-chains $(HANDOFF_TILE)/irl_tile_chains.json \
		--model tb/irl_mem_fault_pkg.sv --model models/fakeregfile_64x64.sv --hold trst_n=0 \
		--simulator verilator --threads 1 --work $(HANDOFF_WORK)/scan_shift 2>&1 | tee $@.partial && \
	mv $@.partial $@
