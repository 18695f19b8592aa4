# ECOs on the routed top of the RTL of commit 781067c
#
# These targets and their scripts (flow/hooks/edge_eco*.tcl, edge_pdn_eco.tcl)
# built the top's layouts eco to eco9 from the top of commit 781067c. The
# present top is the main flow's route (make edge-final), so nothing in the
# build or CI includes this file, which keeps the targets as a record. They
# run at commit 781067c, whose flow/flow.mk holds them.

# The ECOs on the routed top act on a top built on the views of the tile
# after its ECO, whatever TILE_VIEWS_TARGET says: their reports and GDS take
# those views (a route of eco4 run without TILE_VIEWS_TARGET=tile-views read
# the placed tile's Liberty, and its report would have merged that tile's GDS).
orfs_edge_eco = $(call orfs,irl_edge) TILE_VIEWS=$(TILE_RESULTS)
# ECO on the routed top, written as variant eco: the tile pin lines tuned and
# the clock drivers sized on extracted parasitics, slew, setup and hold
# repaired on a fresh global route inside incremental routing
# (6_eco_repair.odb), then routed in detail with the main flow's settings.
# Detailed routing takes 14 threads and about 30 GB, as in the main flow.
EDGE_ECO_RESULTS = $(FLOW_BUILD)/irl_edge/results/asap7/irl_edge/eco
edge_eco = $(orfs_edge_eco) FLOW_VARIANT=eco ECO_BASE=$(EDGE_RESULTS) \
	ECO_SLOW_SPEF=$(EDGE_RESULTS)/6_final.spef ECO_FAST_SPEF=$(EDGE_RESULTS)/6_final.spef \
	ECO_SETUP_MARGIN=10 ECO_TNS_PERCENT=50 ECO_HOLD_ITERATIONS=3000 \
	ECO_END_LINE_DEPTH=2 ECO_END_LINE_CELLS=2 RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_eco.tcl
edge-eco-repair: edge-final
	$(edge_eco) ECO_STAGE=repair RUN_LOG_NAME_STEM=6_eco_repair run
edge-eco: edge-eco-repair
	$(edge_eco) NUM_CORES=14 ECO_STAGE=route RUN_LOG_NAME_STEM=6_eco_route run
	$(edge_eco) do-6_report do-gds

# Second ECO on the routed first one, written as variant eco2: tile 0 back
# on its taps and every other line tuned on the first ECO's extraction
# (edge_eco_lines.tcl). On that extraction tile 0's tap put its flops at
# -4.3 ps slow and +2.5 ps fast against the mean, while its line could reach
# about +52 and +24 ps with the smallest cells; tile 7's tap gave -52.0 and
# -36.3 ps, and its line about +32 and +7 ps, so tile 7 keeps its line.
# Tap places in um, as the fifth pass had them.
EDGE_ECO_TAPS := 0 core_clk core_trunk_0_0_0_1 core_trunk_0_0_2_net 72.090 139.590 \
	0 ring_clk ring_trunk_0_0_0_1 ring_trunk_0_0_2_net 72.090 141.750
edge_eco2 = $(orfs_edge_eco) FLOW_VARIANT=eco2 ECO_BASE=$(EDGE_ECO_RESULTS) 'ECO_TAPS=$(EDGE_ECO_TAPS)' \
	RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_eco_lines.tcl
edge-eco2: edge-eco
	$(edge_eco2) NUM_CORES=14 RUN_LOG_NAME_STEM=6_eco_lines run
	$(edge_eco2) do-6_report do-gds

# Grid ECO on the second one, written as variant eco3: the core's M6 straps,
# drawn 1.056 um wide by the fifth pass, over the kit's 640 nm limit, redrawn
# from edge_pdn.tcl as two straps a net, of 0.544 and 0.416 um (edge_pdn_eco.tcl,
# which checks the new metal against the old grid and the signal wires)
EDGE_ECO2_RESULTS = $(FLOW_BUILD)/irl_edge/results/asap7/irl_edge/eco2
edge_eco3 = $(orfs_edge_eco) FLOW_VARIANT=eco3 ECO_BASE=$(EDGE_ECO2_RESULTS) \
	ECO_PYTHON=$(PYTHON_EXE) ECO_GRID_COMPARE=$(FLOW_PROJECT)/scripts/floorplan/grid_compare.py \
	ECO_SIGNAL_SHAPES=$(FLOW_PROJECT)/scripts/floorplan/signal_shapes.py \
	RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_pdn_eco.tcl
edge-eco3: edge-eco2
	$(edge_eco3) NUM_CORES=4 RUN_LOG_NAME_STEM=6_eco_grid run
	$(edge_eco3) do-6_report do-gds

# Sizing ECO on the grid ECO, written as variant eco4: on eco3's own
# extraction, the cells of the paths that miss setup go to a faster
# threshold voltage, the hold delay cells on them one size down, and cells
# still far off one drive strength up, each change kept only if hold keeps
# its margin; drivers of pins over the slew limit one size up
# (edge_eco_sizing.tcl). Only cells with a new footprint are legalized and
# their nets routed again.
EDGE_ECO3_RESULTS = $(FLOW_BUILD)/irl_edge/results/asap7/irl_edge/eco3
EDGE_ECO4_RESULTS = $(FLOW_BUILD)/irl_edge/results/asap7/irl_edge/eco4
edge_eco4 = $(orfs_edge_eco) FLOW_VARIANT=eco4 ECO_BASE=$(EDGE_ECO3_RESULTS) \
	ECO_CONSTRAINTS=$(FLOW_PROJECT)/constraints/irl_edge ECO_HOLD_MARGIN=15 ECO_SIZE_BAR=10 ECO_ROUNDS=4 ECO_PATHS=3000 \
	RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_eco_sizing.tcl
edge-eco4-size: edge-eco3
	$(edge_eco4) NUM_CORES=4 ECO_STAGE=size RUN_LOG_NAME_STEM=6_eco_size run
EDGE_ECO_MODES := func shift capture mbist
# The hold stage of a sizing ECO: $(1) the variant's make command, $(2) its
# results folder. Each mode's hold list is made in a session of its own.
define eco_hold_stage
	rm -f $(addprefix $(2)/6_eco_hold_,$(addsuffix .txt,$(EDGE_ECO_MODES)))
	for mode in $(EDGE_ECO_MODES); do \
		$(1) NUM_CORES=2 ECO_STAGE=hold_list ECO_MODE=$$mode RUN_LOG_NAME_STEM=6_eco_hold_$$mode run & \
	done; wait
	for mode in $(EDGE_ECO_MODES); do \
		test -e $(2)/6_eco_hold_$$mode.txt || { echo "no hold list for $$mode"; exit 1; }; \
	done
	$(1) NUM_CORES=4 ECO_STAGE=hold_fix 'ECO_HOLD_MODES=$(EDGE_ECO_MODES)' RUN_LOG_NAME_STEM=6_eco_hold_fix run
endef
edge-eco4-hold: edge-eco4-size
	$(call eco_hold_stage,$(edge_eco4),$(EDGE_ECO4_RESULTS))
edge-eco4: edge-eco4-hold
	$(edge_eco4) NUM_CORES=14 ECO_STAGE=route ECO_ROUTE_ALL=1 RUN_LOG_NAME_STEM=6_eco_size_route run
	$(edge_eco4) do-6_report do-gds

# Second sizing ECO on the routed first one, written as variant eco5: the
# same stages on eco4's own extraction, with a clock slew stage between size
# and hold (edge_eco_clock.tcl: clock pins over 55 ps at the slow corner get
# a twin leaf or a larger driver), the register pins that input ports feed
# taken into the hold stage where their setup slack allows (ECO_HOLD_PORTS),
# and every net routed again on its guides, as for eco4, on 8 threads so
# that it fits in memory beside sign-off runs (14 threads held 31 GB).
EDGE_ECO5_RESULTS = $(FLOW_BUILD)/irl_edge/results/asap7/irl_edge/eco5
edge_eco5 = $(orfs_edge_eco) FLOW_VARIANT=eco5 ECO_BASE=$(EDGE_ECO4_RESULTS) \
	ECO_CONSTRAINTS=$(FLOW_PROJECT)/constraints/irl_edge ECO_HOLD_MARGIN=15 ECO_SIZE_BAR=10 ECO_ROUNDS=4 ECO_PATHS=3000 \
	ECO_HOLD_PORTS=1 ECO_CLOCK_SLEW=55 RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_eco_sizing.tcl
edge-eco5-size: edge-eco4
	$(edge_eco5) NUM_CORES=4 ECO_STAGE=size RUN_LOG_NAME_STEM=6_eco_size run
edge-eco5-clock: edge-eco5-size
	$(edge_eco5) NUM_CORES=4 RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_eco_clock.tcl RUN_LOG_NAME_STEM=6_eco_clock run
edge-eco5-hold: edge-eco5-clock
	$(call eco_hold_stage,$(edge_eco5),$(EDGE_ECO5_RESULTS))
edge-eco5: edge-eco5-hold
	$(edge_eco5) NUM_CORES=8 ECO_STAGE=route ECO_ROUTE_ALL=1 RUN_LOG_NAME_STEM=6_eco_size_route run
	$(edge_eco5) do-6_report do-gds

# Third sizing ECO, written as variant eco6: the stages of eco5 on eco5's
# own extraction, with the size stage timed against the mean register of the
# layout that it reads (the mode's constraints, as sign-off reads them),
# not the reference pin that the flow's SDC keeps from the main flow's
# layout, and a buffer midway on a wire of 100 um or more to a pin that
# sizing leaves over the slew limit.
EDGE_ECO6_RESULTS = $(FLOW_BUILD)/irl_edge/results/asap7/irl_edge/eco6
edge_eco6 = $(orfs_edge_eco) FLOW_VARIANT=eco6 ECO_BASE=$(EDGE_ECO5_RESULTS) \
	ECO_CONSTRAINTS=$(FLOW_PROJECT)/constraints/irl_edge ECO_HOLD_MARGIN=15 ECO_SIZE_BAR=10 ECO_ROUNDS=4 ECO_PATHS=3000 \
	ECO_HOLD_PORTS=1 ECO_CLOCK_SLEW=55 ECO_TIMING_SDC=$(FLOW_PROJECT)/constraints/irl_edge/func.sdc ECO_SLEW_SPLIT=100 \
	RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_eco_sizing.tcl
edge-eco6-size: edge-eco5
	$(edge_eco6) NUM_CORES=4 ECO_STAGE=size RUN_LOG_NAME_STEM=6_eco_size run
edge-eco6-clock: edge-eco6-size
	$(edge_eco6) NUM_CORES=4 RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_eco_clock.tcl RUN_LOG_NAME_STEM=6_eco_clock run
edge-eco6-hold: edge-eco6-clock
	$(call eco_hold_stage,$(edge_eco6),$(EDGE_ECO6_RESULTS))
edge-eco6: edge-eco6-hold
	$(edge_eco6) NUM_CORES=8 ECO_STAGE=route ECO_ROUTE_ALL=1 RUN_LOG_NAME_STEM=6_eco_size_route run
	$(edge_eco6) do-6_report do-gds

# Trunk ECO, written as variant eco7: the nets that the trunk, the tile pin
# lines and the column delay buffers drive, routed again on M6 and M7
# (edge_eco_trunk.tcl; runs/edge_trunk_layers.rst). No cell moves.
EDGE_ECO7_RESULTS = $(FLOW_BUILD)/irl_edge/results/asap7/irl_edge/eco7
edge_eco7 = $(orfs_edge_eco) FLOW_VARIANT=eco7 ECO_BASE=$(EDGE_ECO6_RESULTS) ECO_TRUNK_LAYERS=M6-M7 ECO_TRUNK_SPAN=20 \
	RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_eco_trunk.tcl
edge-eco7: edge-eco6
	$(edge_eco7) NUM_CORES=8 RUN_LOG_NAME_STEM=6_eco_trunk run
	$(edge_eco7) do-6_report do-gds

# Line ECO on the trunk ECO, written as variant eco8: every tile pin line
# tuned again by swapping its delay cells (edge_eco_lines.tcl, no tile back
# on a tap) against each tile's own window, read off eco7's extraction: the
# offsets of its flops from the top's mean register at which its seam
# inputs and outputs keep 2 ps in setup and hold, slow corner then fast
# (runs/edge_trunk_layers.rst). Only the changed nets are routed again.
EDGE_ECO8_WINDOWS := 1 34.8 43.4 -86.5 -14.9 2 40.7 37.6 -84.9 -16.4 3 42.4 35.9 -85.0 -16.4 \
	4 43.0 35.2 -84.4 -16.9 5 40.9 37.3 -84.9 -16.5 6 35.9 42.4 -85.6 -15.8 7 39.9 38.2 -82.0 -19.3
edge_eco8 = $(orfs_edge_eco) FLOW_VARIANT=eco8 ECO_BASE=$(EDGE_ECO7_RESULTS) 'ECO_TAPS=' \
	'ECO_LINE_WINDOWS=$(EDGE_ECO8_WINDOWS)' RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_eco_lines.tcl
edge-eco8: edge-eco7
	$(edge_eco8) NUM_CORES=8 RUN_LOG_NAME_STEM=6_eco_lines run
	$(edge_eco8) do-6_report do-gds

# Threshold-voltage ECO on the third sizing ECO, written as variant eco9:
# every clock cell to SLVT, the column delay buffers' flavour chosen, each
# tile's core pin brought back into its seam window, each memory's clock to
# its registers and each ring pin to its core pin by the flavours of the
# cells that feed that pin alone; then data paths that miss setup or hold
# and slew drivers to another flavour (edge_eco_vt.tcl). Footprints
# and pins stay, so no net is routed again and eco6's extraction holds.
EDGE_ECO9_RESULTS = $(FLOW_BUILD)/irl_edge/results/asap7/irl_edge/eco9
edge_eco9 = $(orfs_edge_eco) FLOW_VARIANT=eco9 ECO_BASE=$(EDGE_ECO6_RESULTS) \
	ECO_CONSTRAINTS=$(FLOW_PROJECT)/constraints/irl_edge \
	ECO_SLOW_SPEF=$(EDGE_ECO6_RESULTS)/6_final.spef ECO_FAST_SPEF=$(EDGE_ECO6_RESULTS)/6_final.spef \
	RUN_SCRIPT=$(FLOW_PROJECT)/flow/hooks/edge_eco_vt.tcl
edge-eco9-core: edge-eco6
	$(edge_eco9) NUM_CORES=4 ECO_STAGE=core RUN_LOG_NAME_STEM=6_eco_vt_core run
edge-eco9-paths: edge-eco9-core
	$(edge_eco9) NUM_CORES=4 ECO_STAGE=paths RUN_LOG_NAME_STEM=6_eco_vt_paths run
edge-eco9: edge-eco9-paths
	$(edge_eco9) NUM_CORES=4 ECO_STAGE=ring RUN_LOG_NAME_STEM=6_eco_vt_ring run
	$(edge_eco9) do-6_report do-gds

