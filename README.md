# Gaylord-IRL link edge

The Gaylord-IRL link edge carries seven logical fabric rows of a wafer-scale
processor across one reticle seam at 1.1 GHz, with track repair inside each
link and row repair across links. It is built in ASAP7 as two levels: the
hardened tile `irl_tile`, placed eight times along the seam, each steering a
272-bit frame onto 288 stitched tracks, and the top `irl_edge`, which holds row
steering and hitless retire, link retry from 32 two-port memories, the ring
master, an IEEE 1149.1 TAP and March C- memory BIST.

![The routed top irl_edge, 1153 by 170 um, its eight tiles along the south edge](runs/pictures/irl_edge_eco6_routed.png)

The routed top (run `flow/irl_edge` variant `eco6`, the final layout: the
fifth pass with its six ECOs) with its eight tiles along the seam on the
south edge; the M8 and M9 mesh covers the band above them. The picture is
made by `flow/save_image.tcl` from the final database.
The top's designed clock distribution is drawn in
`runs/pictures/irl_edge_clock_tree.png`.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings are in `doc/design_review.rst`.

## Status

**Not signed off.** The tile `irl_tile` is signed off: its third pass with its ECO (`runs/tile_third_pass.rst`, `runs/tile_eco.rst`) ends in SIGNOFF PASS in all four modes, with setup +5.3 ps, hold +5.9 ps and IR drop 0.28%. The top `irl_edge` is not.

The top's final layout is the fifth pass with six scripted ECOs on the
routed database (`make edge-eco6`, variant `eco6`; `runs/edge_eco.rst`,
`runs/edge_eco_grid_sizing.rst`): the tile pin lines tuned on extraction,
slew, setup and hold repaired on a fresh global route, early fabric clock
leaves delayed, the core's M6 straps split to the kit's 640 nm, and three
sizing ECOs timed on the routed layout's extraction (threshold swaps, hold
delay cells stepped down, slew drivers, delay cells at register pins that
missed hold, twin clock leaves, larger memory clock drivers, a buffer
midway on long slew wires; the third timed against the layout's own mean
register, as sign-off is), each followed by a route of every net. Its
sign-off is three runs on that database: every check but DRC and the
constraint audit, with `--record` (`build/signoff/irl_edge`, 71 min 47 s,
figures in `runs/signoff.csv`), where 22 checks pass and slack and
electrical are open; DRC, which passes (`build/signoff/edge_drc_eco6`, 418
windows, 5,776 s); and the constraint audit with `--record`
(`build/signoff/edge_audit_eco6`, 10,649 s), where sdc, constrained,
exceptions and clock slew pass and clocks is open on port skew alone
(49.1 ps against 45.45 ps at the slow corner on 48 of 3,654 port
registers). A whole run in one piece does not fit into a session
(`runs/edge_eco_grid_sizing.rst`).

The seam window (review R19) is the main open class
(`runs/edge_seam_window.rst`). At the slow corner the 319 ps that the 590 ps
seam budget leaves goes to the uncertainty (40 ps), the tile's own window
over its 288 seam pins (102 ps) and the 5% OCV on two long clock paths: the
top's mean register, about 757 ps after `core_clk` (101 ps between early
and late), and the tile pin, about 530 ps (65 to 83 ps). In a timer
session on `eco6` (`runs/edge_trunk_layers.rst`) seven of the eight tiles
have a negative setup-plus-hold sum there, so their seam inputs cannot
meet setup and hold together at any clock arrival. Sign-off counts 538 seam
inputs that miss setup (worst -28.2 ps, tile 0) and 218 hold (-27.3 ps, tile 7)
at the slow corner, 593 miss hold at the fast corner (-42.8 ps, tile 7;
-45.0 ps in shift and capture), 108 seam outputs miss setup (-16.6 ps).
The trunk record finds where the insertion delay goes and a way to shorten
both paths together (`runs/edge_trunk_layers.rst`): the trunk's seven
BUFx24 stages drive about 100 um each on M4 and M5, whose resistance is
about 1.6 times M6's and M7's; a timer probe with those nets' extracted R
scaled by 0.6 and C by 0.8 turns every tile's sum positive (+5 to +34 ps,
from -13 to +7 ps), and moves the middle tiles' pins late against the mean
register, which smaller delay cells on their lines take back. The trunk
ECO (`make edge-eco7`) routed the 90 long ones on M6 and M7 (0 router
violations): on its extraction the mean register arrives 57.5 ps earlier
at the slow corner and every tile's window is 10 to 18 ps wider (two
middle tiles still 2.5 and 3.8 ps short), but the tile pin lines now sit
35 to 75 ps late, and its route of every other net put long nets on the
lower layers, so sign-off reads it worse than `eco6` (setup -66.1 ps, hold
-82.2 ps, slew 153 pins; `build/signoff/edge_pieces_eco7`). It is not the
final layout: the trunk on M6 and M7 belongs in the main flow, routed
before the global route as review finding R24 asks, with the lines tuned
after it (`make edge-eco8` tunes them on `eco7`; its incremental route
stopped on DRT-1231 at an untouched pin).

The other misses: 5 setup endpoints off the seam (3 tile frame pins,
-13.0 ps; 2 memory address pins, -6.3 ps) and a few hold endpoints at the fast
corner (2 retry registers, -0.9 ps; in shift 8 retry registers, -1.7 ps,
and 3 of tile 7's `scan_in` pins, -12.6 ps); six pins over the 320 ps slew limit
at the slow corner only (worst 331.7 ps; `eco5` 474 ps); `port_buffers`
fails on the 4,608 seam ports, which meet the tiles' pins with no buffer
at the top (each tile pin meets a buffer inside the tile), and on
`scan_clk`, which meets its clock mux; the constraint audit's clocks item
fails on port skew. Every miss stands in `signoff/pending`. Figures name
the run that made them; runs are listed in `runs/index.rst`. The RTL is
frozen at commit 6292fb6.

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
| SLVT | at most 25% at each level | tile 5.4% of 50,560 cells (second pass), top 6.5% of 73,307 (final layout, variant `eco6`; `eco5` 6.4% of 73,196) | `scripts/checks/slvt.py` on the routed layouts (`build/checks_eco6_part.log`) |
| Tile setup, slow corner | 0 ps or better | +5.3 ps (-7.9 ps before the ECO) | tile sign-off, third pass with its ECO (SIGNOFF PASS) |
| Tile hold, fast corner | 0 ps or better | +5.9 ps | same |
| Tile slew | at most 320 ps | pass (one 115-load net split in three by the ECO) | same |
| Tile IR drop | 0.4% of the 3% share | 0.28% on VDD, 0.26% on VSS (0.556% in the second pass) | same |
| Tile DRC, LVS, equivalence | clean | pass | same |
| Top DRC, LVS, equivalence | clean | final layout (variant `eco6`): DRC passes (418 windows, 5,776 s), equivalence, LVS (7 of 7) and routing pass; `eco5`, `eco4` and `eco3` the same; `eco2` failed DRC on M6.W.2 (88 markers on the fifth pass's 1.056 um M6 straps) | DRC in its own run (`build/signoff/edge_drc_eco6`), the rest in the final layout's record run (`build/signoff/irl_edge`, commit 31e46e7); `runs/edge_eco_grid_sizing.rst` |
| Top IR drop | 2.0% of the 3% share | final layout (variant `eco6`) 1.767% (12.4 mV) on VSS and 1.542% on VDD, and with the tile's 0.28% a total of 2.043% against 2.4% (`scripts/checks/ir_total.py` passes); `eco5` 1.735% on VSS and 1.542% on VDD (total 2.012%); `eco4` and `eco3` the same to 0.01%; `eco2` (1.056 um M6) 1.67% and 1.52%; fourth pass 2.51% and 2.16% | record run (`build/signoff/irl_edge`; `build/checks_eco6_part.log`); `eco5`: `build/signoff/edge_ir_eco5` |
| Top clock tree, slow corner | registers within about 30 ps | third pass 625 to 784 ps (ungated registers 648 to 734 ps); second pass leaves 748 to 901 ps; fourth pass: 11 long leaves buffered, TAP registers 4.9 ps before the core's in test | `runs/edge_clock_tree.rst`, `runs/edge_fourth_pass.rst` |
| Top tile pins in test | core and ring pins together | within 2.2 ps (third pass), 505 ps apart (second pass) | same |
| Top after the tree | 0 ps | fourth pass setup -27.0 ps, hold -35.4 ps with 5,780 hold buffers; third pass -49.4 ps and -31.7 ps with 5,722; second pass -67.1 ps and -54.8 ps with 8,641 | same |
| Top global route | no overflow | 0 overflow, 23.19% of resources (fourth pass, after timing repair there); setup -168.0 ps, hold -37.0 ps there (third pass -243.7 ps and -112.4 ps) | `runs/edge_fourth_pass.rst` |
| Top routed, sign-off | 0 ps | final layout (variant `eco6`): seam inputs 538 endpoints short in setup (worst -28.2 ps, tile 0) and 218 in hold (-27.3 ps, tile 7) at the slow corner, 593 in hold at the fast corner (-42.8 ps, tile 7; -45.0 ps in shift and capture), seam outputs -16.6 ps in setup (tile 7); off the seam 5 setup endpoints (-13.0 ps) and a few hold endpoints (-12.6 ps at tile 7's `scan_in` pins in shift); slew 6 pins over at the slow corner (worst 331.7 ps); `port_buffers` 4,609 ports; `eco5`: setup -54.9 ps over 597 endpoints (89 fabric inputs), hold -43.2 ps, slew 6 pins (474 ps); `eco4`: setup -54.9 ps over 618, slew 19 pins; `eco3`: setup -155.6 ps, slew 125 pins; fifth pass: setup -241.5 ps, hold -62.1 ps, slew 281 pins | final layout's record run (`build/signoff/irl_edge`, commit 31e46e7; `runs/edge_seam_window.rst`, `runs/edge_trunk_layers.rst`), the record run of `eco5` (commit a48558f) and the sign-off in pieces of `eco4`, `eco3` and the fifth pass |
| Top constraint audit | pass | final layout (variant `eco6`, 10,649 s at patience 3): sdc, constrained, exceptions and clock slew pass; clocks is open on port skew alone, 49.1 ps against 45.45 ps at the slow corner (48 of 3,654 port registers, fabric port registers on early leaves) and 46.0 ps at the fast corner (2), the typical corner passing; `eco5` (10,215 s): 51.1 ps (84), 45.7 ps typical (1), 46.8 ps fast (25); `eco4` (8,020 s): port skew 51.3 ps (96), clock slew 108.5 ps (12 pins); `eco3`: 49.6 ps (54), 106.4 ps (12 pins); fourth pass: 55.2 ps (410), 114 ps (38 pins) | `signoff --only clocks,sdc,constrained,exceptions --record`, patience 3 (`build/signoff/edge_audit_eco6`; `eco5`: `build/signoff/edge_audit_final`; `eco4`: `build/signoff/edge_audit_eco4`) |
| Flat timing, both levels | 0 ps | final layout (variant `eco6`): func and mbist setup -110 ps (`u_row_steer.take_below[5]` into tile 5's and `u_fabric_io.tx_flit[1746]` into tile 6's transmit CRC), hold -73 ps (tile 7's seam inputs), shift and capture hold -69 to -76 ps (tile 0's ring-to-core synchroniser); across the tile edge setup -110 ps and hold -16 ps (tile 2's receive CRC into the top's `rx_data_q`); `eco5` -105, -74 and -88 to -91 ps (across the edge -105 and -13 ps); `eco4` -104, -74 and -76 ps; fourth pass -217, -56 and -61 ps | `scripts/timing/flat_timing.py --jobs 1` (`build/flat_timing/eco6`, `runs/edge_eco_grid_sizing.rst`; fourth pass `runs/flat_timing.rst`) |
| Scan | 32 chains within 2% | 32 chains, `scan_chains.py` passes on the final layout (variant `eco6`), with every scan flop's SE pin on `scan_en` through buffers (12,712 flops at the top, 11,196 in the tile); the shift simulation of the final layout flushes 3,209 bits through all 32 chains | routed tile and top (`build/checks_eco6_part.log`, `build/scan_eco6.log`); `make handoff` (`runs/handoff.rst`) |
| BIST and TAP in netlist simulation | all 32 pass, a fault reported | March C- passes on all 32 memories and the injected fault in memory 13 is reported; IDCODE and BYPASS pass; the scan shift flushes 3,209 bits through all 32 chains; on the final layout's netlists (variant `eco6`) | `tests/netlist/netlist_sim.py bist` (`build/netsim_eco6.log`); `make handoff` on the final layout (`build/handoff_eco6`), on `eco5`, `eco4`, `eco3`, `eco2` and the fourth pass (`runs/handoff.rst`) |
| Four-state reset | no unknown control output | passes on the final layout's netlists (variant `eco6`: every control output known for 1,000 ns after reset), on `eco5`'s, `eco4`'s and the fourth pass's; failed on the second pass's | `tests/netlist/netlist_sim.py fourstate` (`build/netsim_eco6.log`) |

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

- Seam window (review R19; `runs/edge_seam_window.rst`,
  `runs/edge_trunk_layers.rst`): at the slow corner the uncertainty, the
  tile's 102 ps window over its seam pins and the 5% OCV on the mean
  register's and the tile pins' clock paths take the whole 319 ps that the
  seam budget leaves; most tiles cannot meet setup and hold together
  there, and the end tiles also sit off their window at the fast corner.
  Attempts so far: the fifth pass's lines, the first and second ECOs'
  retuning on extraction, the hold repair of the three sizing ECOs. The
  trunk record finds that about half of each trunk stage is wire on M4 and
  M5; with that wire's R and C scaled as on M6 and M7 every tile's window
  opens (+5 to +34 ps at the slow corner) in a timer probe. The trunk ECO
  (`make edge-eco7`), routed, widens every window by 10 to 18 ps but
  leaves the lines late and long signal nets on lower layers (slew 153
  pins); `make edge-eco8` retunes the lines on its extraction (not routed:
  its incremental route stopped on DRT-1231). Next: the trunk on M6 and M7
  in the main flow before the global route (review finding R24).
  The end tiles need lines of another make-up: tile 0 (on its tap) and
  tile 7 (whose delay cells are already the smallest) cannot reach their
  windows at both corners by swapping cells.
- Off the seam: 5 setup endpoints (3 tile frame pins, -13.0 ps; 2 memory
  address pins, -6.3 ps) and a few hold endpoints (retry registers, -0.9 ps
  in func and -1.7 ps in shift at the fast corner; 3 of tile 7's `scan_in` pins
  in shift, -12.6 ps).
- Slew: 6 pins over 320 ps at the slow corner only, worst 331.7 ps.
- `port_buffers` (electrical): the 4,608 seam ports meet the tiles' pins
  with no buffer at the top, as the seam budget and the requirements'
  seam flops at the tile pins have it (each tile pin meets a buffer inside
  the tile, whose own check passes), and `scan_clk` meets its clock mux,
  where a buffer would add to every clock path's OCV.
- Clocks (constraint audit): port skew 49.1 ps against 45.45 ps at the slow
  corner on 48 of 3,654 port registers (fabric port registers on early
  leaves), 46.0 ps at the fast corner on 2. Clock slew passes.
- Flat timing of the final layout (`build/flat_timing/eco6`): setup
  -110 ps (top registers into tiles 5 and 6's transmit CRC), hold -73 ps
  (tile 7's seam inputs) and -69 to -76 ps in test (tile 0's ring-to-core
  synchroniser, its ring pin before its core pin; `eco5` -88 to -91 ps);
  across the tile edge -110 and -16 ps.
- The whole top sign-off in one run does not fit in a session: its DRC
  and constraint audit take about 1.6 and 3 hours on their own. The final
  layout's figures come from a run of every other check
  (`build/signoff/irl_edge`), the audit's run and the DRC run named in the
  table, all three on the same database.
- The top's own cells (48,758 at synthesis) are two and a half times the
  planned 18,000, within the ceiling that the limits allow at synthesis.
- `SPARES` stays at 16; the planned sizes are corrected in the specification.
- No `tool:` item: no fault of the `signoff` command was found. The timer
  searched a functional session of the top for over 15 minutes with
  `set_false_path -from core_clk -to` 12,544 SI pins, and in 53 s with
  `-to` alone; the constraints now use `-to` alone where it cuts the same
  paths (`constraints/irl_edge/scan_inputs.tcl`).
