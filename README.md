# Gaylord-IRL link edge

The Gaylord-IRL link edge carries seven logical fabric rows of a wafer-scale
processor across one reticle seam at 1.1 GHz, with track repair inside each
link and row repair across links. It is built in ASAP7 as two levels: the
hardened tile `irl_tile`, placed eight times along the seam, each steering a
272-bit frame onto 288 stitched tracks, and the top `irl_edge`, which holds row
steering and hitless retire, link retry from 32 two-port memories, the ring
master, an IEEE 1149.1 TAP and March C- memory BIST.

![The routed top irl_edge, 1153 by 170 um, its eight tiles along the south edge](runs/pictures/irl_edge_eco9_routed.png)

The routed top (run `flow/irl_edge` variant `eco9`, the final layout: the
fifth pass with its seven ECOs) with its eight tiles along the seam on the
south edge; the M8 and M9 mesh covers the band above them. The picture is
made by `flow/save_image.tcl` from the final database.
The top's designed clock distribution is drawn in
`runs/pictures/irl_edge_clock_tree.png`.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings are in `doc/design_review.rst`.

## Status

**Not signed off.** The tile `irl_tile` is signed off: its third pass with its ECO (`runs/tile_third_pass.rst`, `runs/tile_eco.rst`) ends in SIGNOFF PASS in all four modes, with setup +5.3 ps, hold +5.9 ps and IR drop 0.28%. The top `irl_edge` is not.

The top's final layout is the fifth pass with seven scripted ECOs on the
routed database (`make edge-eco9`, variant `eco9`; `runs/edge_eco.rst`,
`runs/edge_eco_grid_sizing.rst`, `runs/edge_eco_vt.rst`): the tile pin
lines tuned on extraction, slew, setup and hold repaired on a fresh global
route, early fabric clock leaves delayed, the core's M6 straps split to the
kit's 640 nm, three sizing ECOs timed on the routed layout's extraction,
each followed by a route of every net (`eco6`), and last a threshold-voltage
ECO that routes nothing: every clock cell on SLVT, the column delay buffers
on RVT, and each tile pin line, memory clock, early port-register leaf and
ring pin line tuned by the flavours of its own cells (`eco9`). Its sign-off
is three runs on that database: every check but DRC and the constraint
audit, with `--record` (`build/signoff/irl_edge`, figures in
`runs/signoff.csv`), where 22 checks pass and slack and electrical are
open; DRC, which passes (`build/signoff/edge_drc_eco9`, 418 windows); and
the constraint audit with `--record` (`build/signoff/edge_audit_eco9`),
where sdc, constrained, exceptions and clock slew pass and clocks is open
on port skew alone (46.9 ps against 45.45 ps on the 13 fabric output
registers of one clock leaf). A whole run in one piece does not fit into a
session.

The seam window (review R19) is the main open class
(`runs/edge_seam_window.rst`, `runs/edge_eco_vt.rst`). On `eco6` the 5% OCV
on the two long clock paths that the seam budgets compare, the mean
register's (756 ps after `core_clk` at the slow corner) and the tile pin's,
took the whole window at the slow corner. Moving every clock cell to SLVT
shortened both (mean register 671 ps with the column delay buffers on RVT),
and every tile now has a window of 16 to 33 ps there. Tiles 1 to 6 meet
setup and hold, the middle ones with 7 to 10 ps on each side, apart from
one seam input each of tiles 1 and 6 (-0.4 and -0.3 ps). The end tiles do
not: tile 0's seam inputs miss setup by 8.0 ps at the slow corner and hold
by 24.4 ps at the fast corner, tile 7's hold by 26.7 ps at the fast corner
(-12.3 ps at the typical corner). Each needs its pin later against the mean
register at one corner and earlier at the other, which no flavour of its
cells gives; a line with another mix of wire and cells, or the trunk on M6
and M7 in the main flow (review finding R24), is the way left. The trunk
ECO (`make edge-eco7`, `runs/edge_trunk_layers.rst`) widened every window
by 10 to 18 ps, but its route of every other net raised slew on 153 pins,
so it was not carried on.

The other misses: one tile frame pin of tile 0 (-7.5 ps) and one scan input
in shift (-0.5 ps); two pins over the 320 ps slew limit at the slow corner
(worst 331.7 ps, drivers already SLVT); `port_buffers` fails on the 4,608
seam ports, which meet the tiles' pins with no buffer at the top (each tile
pin meets a buffer inside the tile), and on `scan_clk`, which meets its
clock mux. Every miss stands in `signoff/pending`. Figures name the run
that made them; runs are listed in `runs/index.rst`.

The figures above are of layouts built from the RTL of commit 781067c. The
RTL has since been mended for issue 24 (commits f11bd66 for the tile and
8daeab5 for the top), and neither level has been signed off on it yet: the
tile was built again from synthesis to its views (`make tile-views`, with
10,531 hold buffers after the tree) but not signed off, and the top was not
built again, so its layout and every top figure here still belong to the
old RTL. The ECO scripts of the top (`flow/hooks/edge_eco*.tcl`) run at
commit 781067c. One test of the issue stays failing: with a one-slot
receive fabric and a 13-cycle seam, `make -C tests/unit/top resend` finds
28 far flits still outstanding after its drain, although no row hangs; the
sign-off bench's `resend_phase` run passes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Payload rate each way | at least 1970 Gb/s | 1971.4 Gb/s | tile sign-off, `test=workload` |
| Fabric pin to seam pin | at most 7 cycles | 5 | same run |
| Seam pin to fabric pin | at most 7 cycles | 6 | same run |
| Bench runs | pass | 11 of 11 on RTL and on the synthesized and final netlists | tile sign-off of the third pass; top sign-off of the first routed top |
| Mutants caught | 26 of 30, 14 of 20 | top 90% and 85%; tile both bars met | whole sign-off of the first routed top; tile sign-off, third pass with its ECO |
| Coverage, lines and branches | 90% | top 99.4% and 98.6%; tile 100% and 98.6% | `signoff --only coverage`, commit 70882c8 |
| Tile cells | 25,000 planned (ceiling 50,000) | 40,444 at synthesis | `flow/irl_tile` |
| Top cells of its own | 18,000 planned (ceiling 36,000, synthesis up to 1.5 times) | 48,758 at synthesis | `flow/irl_edge` second pass |
| Tile outline | 3:2, die area at most 13,100 um2 | 140.1 x 93.4 um (1.500), 13,092 um2 | tile sign-off, third pass with its ECO |
| SLVT | at most 25% at each level | tile 5.4% of 50,560 cells (second pass), top 8.2% of 73,307 (final layout, variant `eco9`, its clock cells on SLVT; `eco6` 6.5%) | `scripts/checks/slvt.py` on the routed layouts (`build/checks_eco9_part.log`) |
| Tile setup, slow corner | 0 ps or better | +5.3 ps (-7.9 ps before the ECO) | tile sign-off, third pass with its ECO (SIGNOFF PASS) |
| Tile hold, fast corner | 0 ps or better | +5.9 ps | same |
| Tile slew | at most 320 ps | pass (one 115-load net split in three by the ECO) | same |
| Tile IR drop | 0.4% of the 3% share | 0.28% on VDD, 0.26% on VSS (0.556% in the second pass) | same |
| Tile DRC, LVS, equivalence | clean | pass | same |
| Top DRC, LVS, equivalence | clean | final layout (variant `eco9`): DRC passes (418 windows, 3,453 s), equivalence, LVS (7 of 7) and routing pass; `eco6`, `eco5`, `eco4` and `eco3` the same; `eco2` failed DRC on M6.W.2 (88 markers on the fifth pass's 1.056 um M6 straps) | DRC in its own run (`build/signoff/edge_drc_eco9`), the rest in the final layout's record run (`build/signoff/irl_edge`); `runs/edge_eco_vt.rst`, `runs/edge_eco_grid_sizing.rst` |
| Top IR drop | 2.0% of the 3% share | final layout (variant `eco9`) 1.80% on VSS and 1.81% on VDD (the SLVT clock cells' leakage; `eco6` 1.767% and 1.542%), and with the tile's 0.28% a total of 2.088% against 2.4% (`scripts/checks/ir_total.py` passes); `eco2` (1.056 um M6) 1.67% and 1.52%; fourth pass 2.51% and 2.16% | record run (`build/signoff/irl_edge`; `build/checks_eco9.log`) |
| Top clock tree, slow corner | registers within about 30 ps | third pass 625 to 784 ps (ungated registers 648 to 734 ps); second pass leaves 748 to 901 ps; fourth pass: 11 long leaves buffered, TAP registers 4.9 ps before the core's in test | `runs/edge_clock_tree.rst`, `runs/edge_fourth_pass.rst` |
| Top tile pins in test | core and ring pins together | within 2.2 ps (third pass), 505 ps apart (second pass) | same |
| Top after the tree | 0 ps | fourth pass setup -27.0 ps, hold -35.4 ps with 5,780 hold buffers; third pass -49.4 ps and -31.7 ps with 5,722; second pass -67.1 ps and -54.8 ps with 8,641 | same |
| Top global route | no overflow | 0 overflow, 23.19% of resources (fourth pass, after timing repair there); setup -168.0 ps, hold -37.0 ps there (third pass -243.7 ps and -112.4 ps) | `runs/edge_fourth_pass.rst` |
| Top routed, sign-off | 0 ps | final layout (variant `eco9`): setup -8.0 ps over 36 endpoints at the slow corner (tile 0's seam inputs and one frame pin; one seam input each of tiles 1 and 6 at -0.4 and -0.3 ps), hold passes at the slow corner and misses at the typical (-12.3 ps, 86, tile 7) and fast corners (-26.7 ps, 576, tiles 0 and 7; -26.4 ps in shift and capture, and one scan input at -0.5 ps in shift), seam outputs pass; slew 2 pins over at the slow corner (331.7 ps); `port_buffers` 4,609 ports; `eco6`: setup -28.2 ps over 543, hold -27.3 ps slow and -45.0 ps fast, seam outputs -16.6 ps, slew 6 pins; `eco5`: setup -54.9 ps over 597; `eco3`: setup -155.6 ps, slew 125 pins; fifth pass: setup -241.5 ps, hold -62.1 ps, slew 281 pins | final layout's record run (`build/signoff/irl_edge`; `runs/edge_eco_vt.rst`), the record runs of `eco6` and `eco5` and the sign-off in pieces of `eco3` and the fifth pass |
| Top constraint audit | pass | final layout (variant `eco9`, 6,268 s at patience 3): sdc, constrained, exceptions and clock slew pass; clocks is open on port skew alone, 46.9 ps against 45.45 ps at the slow corner, 46.8 ps at the typical and 47.2 ps at the fast corner, on 13 of 3,654 port registers (the fabric output registers of one clock leaf); `eco6` (10,649 s): 49.1 ps (48), 46.0 ps fast (2); `eco5`: 51.1 ps (84); `eco4`: port skew 51.3 ps (96), clock slew 108.5 ps (12 pins); fourth pass: 55.2 ps (410), 114 ps (38 pins) | `signoff --only clocks,sdc,constrained,exceptions --record`, patience 3 (`build/signoff/edge_audit_eco9`; `eco6`: `build/signoff/edge_audit_eco6`) |
| Flat timing, both levels | 0 ps | final layout (variant `eco9`): func setup -102 ps (top registers into tiles 5 and 6's transmit CRC, which sign-off passes on the tile's view), func hold -63 ps (tile 0's seam inputs), shift and capture hold -50 and -51 ps slow, -68 ps fast, mbist as func; across the tile edge setup -102 ps and hold -15 ps (tile 2's receive CRC into the top's `rx_data_q`); `eco6` -110, -73 and -69 to -76 ps (across the edge -110 and -16 ps); `eco5` -105, -74 and -88 to -91 ps; fourth pass -217, -56 and -61 ps | `scripts/timing/flat_timing.py` (`build/flat_timing/eco9`, func and shift, one session at a time; `build/flat_timing/eco9_cm`, capture and mbist; `eco6`: `build/flat_timing/eco6`) |
| Scan | 32 chains within 2% | 32 chains, `scan_chains.py` passes on the final layout (variant `eco9`), with every scan flop's SE pin on `scan_en` through buffers (12,712 flops at the top, 11,196 in the tile); the shift simulation of the final layout flushes 3,209 bits through all 32 chains | routed tile and top (`build/checks_eco9_part.log`, `build/scan_eco9.log`); `make handoff` (`runs/handoff.rst`) |
| BIST and TAP in netlist simulation | all 32 pass, a fault reported | March C- passes on all 32 memories and the injected fault in memory 13 is reported; IDCODE and BYPASS pass; the scan shift flushes 3,209 bits through all 32 chains; on the final layout's netlists (variant `eco9`) | `tests/netlist/netlist_sim.py bist` (`build/netsim_eco9.log`); `make handoff` on the final layout (`build/handoff_eco9`), on `eco6` and earlier layouts (`runs/handoff.rst`) |
| Four-state reset | no unknown control output | passes on the final layout's netlists (variant `eco9`: every control output known for 1,000 ns after reset), on `eco6`'s, `eco5`'s, `eco4`'s and the fourth pass's; failed on the second pass's | `tests/netlist/netlist_sim.py fourstate` (`build/netsim_eco9.log`) |

## Using it

You need the machine's tools: Yosys (with `read_slang`), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest and numpy, Debian's `rumur` for the protocol
models, and the `signoff` command, which is the project's sign-off. Only a run
of `signoff` that ends in SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make test` | what CI runs: unit tests, the bench and mutants on RTL through `signoff`, the tile's flow through global placement, the early constraint checks and the floorplan check |
| `make model` | the Murphi models of the link protocol (outside CI) |
| `make signoff` | both levels from RTL to GDS, the tile's ECO (`make tile-eco`) and views, `signoff run` on each level, the project's own checks (`make checks`), flat timing, the scan shift simulation, the netlist simulations and the hand-off views (hours) |
| `make checks` | SLVT share, scan chains and total IR drop on the final layouts and sign-off runs |
| `make handoff` | GDS, LEF, Liberty, netlists, parasitics, constraints and scan chains under `build/handoff` |

Make `build/` a link to a cache folder before long runs, for example
`ln -s /var/cache/irl-build build`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/`, `top/`, `lib/` wrappers, packages |
| `models/` | behavioural model of the retry memory macro |
| `tb/` | the top-level testbench and its far-side model |
| `model/` | Python reference model and Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hooks |
| `scripts/` | floorplan generation, seed proof, scan and project checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table, run records, layout pictures |
| `doc/` | specification, interface, review, verification plan |

## Open items

Each class below, with its best figure, its cause and every attempt on it, is in `runs/open_misses.rst`.

- Seam window of the end tiles (review R19; `runs/edge_seam_window.rst`,
  `runs/edge_eco_vt.rst`): on the final layout tile 0's seam inputs miss
  setup by 8.0 ps at the slow corner and hold by 24.4 ps at the fast
  corner, tile 7's hold by 26.7 ps at the fast corner; tiles 1 and 6 have
  one seam input each 0.4 and 0.3 ps short in setup. Attempts: the fifth
  pass's lines, the first and second ECOs' retuning on extraction, the hold
  repair of the three sizing ECOs, the trunk on M6 and M7 by ECO (`eco7`,
  windows 10 to 18 ps wider, not carried on for its slew), and the clock
  network on SLVT (`eco9`, the final layout: windows of 16 to 33 ps, tiles 1
  to 6 met). Next: the end tiles' lines with another mix of wire and cells,
  or the trunk on M6 and M7 in the main flow (review finding R24).
- Off the seam: tile 0's frame pin `frm_tx_body[15]` (-7.5 ps in setup) and
  one scan input in shift (-0.5 ps in hold).
- Slew: 2 pins over 320 ps at the slow corner only, worst 331.7 ps, whose
  drivers are already SLVT.
- `port_buffers` (electrical): the 4,608 seam ports meet the tiles' pins
  with no buffer at the top, as the seam budget and the requirements'
  seam flops at the tile pins have it (each tile pin meets a buffer inside
  the tile, whose own check passes), and `scan_clk` meets its clock mux,
  where a buffer needs a route of the top.
- Clocks (constraint audit): port skew 46.9 ps against 45.45 ps at the slow
  corner (47.2 ps at the fast corner) on the 13 fabric output registers of
  one clock leaf, which `eco9`'s port skew step left when it moved the
  other 14 early leaves. Clock slew passes.
- Flat timing of the final layout (`build/flat_timing/eco9`,
  `build/flat_timing/eco9_cm`): setup -102 ps (top registers into tiles 5
  and 6's transmit CRC, which sign-off passes on the tile's view), hold
  -63 ps (tile 0's seam inputs) and -50 to -68 ps in test (tile 0's seam
  inputs and its ring-to-core synchroniser, its ring pin about 51 ps before
  its core pin); across the tile edge -102 and -15 ps.
- The whole top sign-off in one run does not fit in a session beside the
  rest of the work: on the final layout its DRC took 58 min and its
  constraint audit 104 min, run side by side with the other checks (45 min).
  The final layout's figures come from those three runs on one database
  (`build/signoff/irl_edge`, `build/signoff/edge_drc_eco9`,
  `build/signoff/edge_audit_eco9`).
- The top's own cells (48,758 at synthesis) are two and a half times the
  planned 18,000, within the ceiling that the limits allow at synthesis.
- `SPARES` stays at 16; the planned sizes are corrected in the specification.
- No `tool:` item: no fault of the `signoff` command was found. The timer
  searched a functional session of the top for over 15 minutes with
  `set_false_path -from core_clk -to` 12,544 SI pins, and in 53 s with
  `-to` alone; the constraints now use `-to` alone where it cuts the same
  paths (`constraints/irl_edge/scan_inputs.tcl`).
