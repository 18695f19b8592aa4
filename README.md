# Gaylord-IRL link edge

The Gaylord-IRL link edge carries seven logical fabric rows of a wafer-scale
processor across one reticle seam at 1.1 GHz, with track repair inside each
link and row repair across links. It is built in ASAP7 as two levels: the
hardened tile `irl_tile`, placed eight times along the seam, each steering a
272-bit frame onto 288 stitched tracks, and the top `irl_edge`, which holds row
steering and hitless retire, link retry from 32 two-port memories, the ring
master, an IEEE 1149.1 TAP and March C- memory BIST.

![The routed top irl_edge, 1153 by 170 um, its eight tiles along the south edge](runs/pictures/irl_edge_eco4_routed.png)

The routed top (run `flow/irl_edge` variant `eco4`, the final layout: the
fifth pass with its four ECOs) with its eight tiles along the seam on the
south edge; the M8 and M9 mesh covers the band above them. The picture is
made by `flow/save_image.tcl` from the final database.
The top's designed clock distribution is drawn in
`runs/pictures/irl_edge_clock_tree.png`.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings are in `doc/design_review.rst`.

## Status

**Not signed off.** The tile `irl_tile` is signed off: its third pass with its ECO (`runs/tile_third_pass.rst`, `runs/tile_eco.rst`) ends in SIGNOFF PASS in all four modes, with setup +5.3 ps, hold +5.9 ps and IR drop 0.28%. The top `irl_edge` is not.
Its final layout is the fifth pass with four scripted ECOs on the routed
database (`make edge-eco4`, variant `eco4`; `runs/edge_eco.rst`,
`runs/edge_eco_grid_sizing.rst`): the tile pin lines tuned on extraction,
slew, setup and hold repaired on a fresh global route with the extraction
read over it, fabric clock leaves that came early delayed, the core's M6
straps split to the kit's 640 nm, and a sizing ECO timed on the routed
layout's extraction (threshold swaps, hold delay cells stepped down, slew
drivers, delay cells at the 119 register pins that missed hold in a mode),
after which every net was routed again. Sign-off of that layout in pieces:
lock, size, design, structure, placement, equiv, crossings, grid, macros,
power, parasitics, corners, levels, IR, DRC, routing and LVS pass; slack
and electrical are open, and so is clocks in the constraint audit (port skew 51.3 ps
against 45.45 ps on 96 of 3,654 port registers, clock slew 108.5 ps
against 60 ps on 12 pins), where sdc, constrained and exceptions pass. Setup
misses by 54.9 ps over 618 endpoints (`eco3` -155.6 ps over 1,597; fifth
pass -241.5 ps over 3,624): fabric inputs into their port registers through
three hold delay cells, the port registers clocked early. Hold misses by
43.7 ps at the fast corner on tile 7's seam inputs (the ring master's test
paths, -68.4 ps on `eco3`, now pass), and 19 pins are over the slew limit
(125 on `eco3`), worst 476 ps on a 211 um wire. The seam window
(review R19) is short on the end tiles, tile 0 on both sides and tile 7 in
hold: their clock paths carry the trunk's wire, whose delay does not grow
from the fast to the slow corner as the registers' does
(`runs/edge_eco_grid_sizing.rst`). Electrical also fails `port_buffers`:
the 4,608 seam ports meet the tiles' pins with no buffer at the top (by
design: the seam flops sit at the tile pins, each behind a buffer inside
the tile) and `scan_clk` meets the clock mux; this item failed on `eco2`
and `eco3` too and was not named until now. IR drop passes: 1.73% (2.01%
with the tile's). Every miss stands in `signoff/pending`. Figures name the
run that made them; runs are listed in `runs/index.rst`. The RTL is frozen
at commit 6292fb6.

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
| SLVT | at most 25% at each level | tile 5.4% of 50,560 cells (second pass), top 6.4% of 72,992 (final layout, variant `eco4`; `eco3` 5.8% of 72,867) | `scripts/checks/slvt.py` on the routed layouts (`build/checks_eco4.log`) |
| Tile setup, slow corner | 0 ps or better | +5.3 ps (-7.9 ps before the ECO) | tile sign-off, third pass with its ECO (SIGNOFF PASS) |
| Tile hold, fast corner | 0 ps or better | +5.9 ps | same |
| Tile slew | at most 320 ps | pass (one 115-load net split in three by the ECO) | same |
| Tile IR drop | 0.4% of the 3% share | 0.28% on VDD, 0.26% on VSS (0.556% in the second pass) | same |
| Tile DRC, LVS, equivalence | clean | pass | same |
| Top DRC, LVS, equivalence | clean | final layout (variant `eco4`): DRC passes (418 windows, 4,254 s), equivalence passes, LVS (7 of 7, 622 s) and routing (6 of 6, 1,405 s) pass; `eco3`: DRC (3,952 s), equivalence, LVS (7 of 7) and routing (6 of 6) pass; `eco2` failed DRC on M6.W.2 (88 markers on the fifth pass's 1.056 um M6 straps) | sign-off in pieces (`build/signoff/edge_drc_eco4`, `edge_pieces_eco4`, `edge_route_eco4`; `runs/edge_eco_grid_sizing.rst`) |
| Top IR drop | 2.0% of the 3% share | final layout (variant `eco4`) 1.73% (12.1 mV) on VSS and 1.54% (10.8 mV) on VDD, and with the tile's 0.28% a total of 2.01% against 2.4% (`scripts/checks/ir_total.py` passes); `eco3` the same; `eco2` (1.056 um M6) 1.67% and 1.52%; fourth pass 2.51% and 2.16% | `signoff --only ir` on the final layout (`build/signoff/edge_ir_eco4`, `runs/edge_eco_grid_sizing.rst`) |
| Top clock tree, slow corner | registers within about 30 ps | third pass 625 to 784 ps (ungated registers 648 to 734 ps); second pass leaves 748 to 901 ps; fourth pass: 11 long leaves buffered, TAP registers 4.9 ps before the core's in test | `runs/edge_clock_tree.rst`, `runs/edge_fourth_pass.rst` |
| Top tile pins in test | core and ring pins together | within 2.2 ps (third pass), 505 ps apart (second pass) | same |
| Top after the tree | 0 ps | fourth pass setup -27.0 ps, hold -35.4 ps with 5,780 hold buffers; third pass -49.4 ps and -31.7 ps with 5,722; second pass -67.1 ps and -54.8 ps with 8,641 | same |
| Top global route | no overflow | 0 overflow, 23.19% of resources (fourth pass, after timing repair there); setup -168.0 ps, hold -37.0 ps there (third pass -243.7 ps and -112.4 ps) | `runs/edge_fourth_pass.rst` |
| Top routed, sign-off | 0 ps | final layout (variant `eco4`): setup -54.9 ps over 618 endpoints (func and mbist; fabric inputs into their port registers), seam output setup -16.3 ps (tile 7), hold -42.7 ps at the fast corner (tile 7's seam inputs; -43.7 ps in shift and capture), slew 19 pins over at the slow corner (worst 476 ps), `port_buffers` 4,609 ports; `eco3`: setup -155.6 ps (1,597 endpoints), hold -44.2 ps and -68.4 ps in test, slew 125 pins; fifth pass: setup -241.5 ps (3,624 endpoints), hold -62.1 ps, slew 281 pins | sign-off in pieces of variant `eco4` (`build/signoff/edge_pieces_eco4`, `runs/edge_eco_grid_sizing.rst`), of `eco3` and of the fifth pass |
| Top constraint audit | pass | final layout (variant `eco4`, 8,020 s at patience 3): sdc, constrained and exceptions pass; clocks open on port skew (51.3 ps against 45.45 ps at the slow corner, 96 of 3,654 port registers, and 45.96 ps on 2 at the fast corner) and clock slew (108.5 ps against 60 ps at the typical corner on 12 pins); `eco3` (7,265 s): port skew 49.6 ps (54 registers), clock slew 106.4 ps (12 pins); fourth pass: port skew 55.2 ps (410), clock slew 114 ps (38 pins) | `signoff --only clocks,sdc,constrained,exceptions`, patience 3 (`build/signoff/edge_audit_eco4`, `build/signoff/edge_audit_eco3`, `runs/edge_eco_grid_sizing.rst`) |
| Flat timing, both levels | 0 ps | final layout (variant `eco4`): func and mbist setup -104 ps (`u_fabric_io.tx_flit[1746]` into tile 6's transmit CRC), hold -74 ps (tile 7's seam inputs), shift and capture hold -76 ps (tile 0's ring-to-core paths); across the tile edge setup -104 ps and hold -35 ps; `eco3` -216, -76 and -79 ps; fourth pass -217, -56 and -61 ps | `scripts/timing/flat_timing.py --jobs 1` (`build/flat_timing/eco4`, `runs/edge_eco_grid_sizing.rst`; fourth pass `runs/flat_timing.rst`) |
| Scan | 32 chains within 2% | 32 chains, `scan_chains.py` passes on the final layout (variant `eco4`), with every scan flop's SE pin on `scan_en` through buffers (12,712 flops at the top, 11,196 in the tile); the shift simulation of the final layout flushes 3,209 bits through all 32 chains | routed tile and top (`build/checks_eco4.log`, `build/scan_eco4.log`); `make handoff` (`runs/handoff.rst`) |
| BIST and TAP in netlist simulation | all 32 pass, a fault reported | March C- passes on all 32 memories and the injected fault in memory 13 is reported; IDCODE and BYPASS pass; the scan shift flushes 3,209 bits through all 32 chains; on the final layout's hand-off netlists (variant `eco4`) | `make handoff` on the final layout (`build/handoff_eco4`), on `eco3`, `eco2` and the fourth pass (`runs/handoff.rst`); `tests/netlist/netlist_sim.py bist` (`build/netsim_eco4.log`) |
| Four-state reset | no unknown control output | passes on the final layout's netlists (variant `eco4`: every control output known for 1,000 ns after reset) and on the fourth pass's; failed on the second pass's | `tests/netlist/netlist_sim.py fourstate` (`build/netsim_eco4.log`) |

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

- Seam window (review R19) on the end tiles: tile 7's seam inputs miss hold
  by 43.7 ps at the fast corner and its seam outputs setup by 16.3 ps;
  tile 0 is short on both sides (setup -29.7 ps and hold -26.3 ps on
  `eco3`). Cause (probe `build/probe/seam`, `runs/edge_eco_grid_sizing.rst`):
  the end tiles' clock paths carry the trunk's long wires, whose delay is
  the same at both corners, while the registers' paths, which the seam
  budgets count from, grow about 1.7 times from the fast to the slow
  corner; tile 3, fed by a short line of delay cells beside the root,
  holds 16 ps or more on both sides. No delay on the present tap or line
  closes it; a next pass would feed the end tiles from the root on a
  cell-heavy line tuned on its own extraction. Attempts so far: the fifth
  pass's lines, the first and the second ECO's retuning.
- Top setup (-54.9 ps over 618 endpoints): fabric input ports into their
  port registers through three HB4 hold delay cells of earlier hold
  repairs, the port registers clocked early.
- Top slew: 19 pins over 320 ps, worst 476 ps on 211 um of wire from the
  repeater `wire35052` to `u_row_steer.marker_request[0]`, which needs a
  repeater half way.
- `port_buffers` (electrical): the 4,608 seam ports meet the tiles' pins
  with no buffer at the top, as the seam budget and the requirements'
  seam flops at the tile pins have it (each tile pin meets a buffer inside
  the tile, whose own check passes), and `scan_clk` meets the clock mux.
  It failed on `eco2` and `eco3` too, and was not named until this
  session.
- Clocks (constraint audit of `eco4`, 8,020 s): port skew 51.3 ps against
  45.45 ps on 96 of 3,654 port registers (fabric port registers on early
  leaves), clock slew 108.5 ps against 60 ps on 12 pins (two retry
  read-clock leaves and memory read clocks).
- Candidate `eco5` (`make edge-eco5`): a second sizing ECO with a clock
  slew stage (twin leaves, larger memory clock drivers): slew 6 pins,
  setup -54.9 ps over 597 endpoints, clock pins over 60 ps at the slow
  corner 8 against 31 (the flow's timer); DRC, IR, routing and LVS pass
  on it, but the constraint audit (over 2 h) was not run, so it is not the
  final layout.
- A whole top sign-off with `--record` was not run on the final layout, so
  `runs/signoff.csv` has no row for it.
- Flat timing of the final layout (`build/flat_timing/eco4`): setup -104 ps,
  hold -74 ps (tile 7's seam) and -76 ps in test (tile 0's ring pin before
  its core pin); across the tile edge -104 and -35 ps.
- The top's own cells (48,758 at synthesis) are two and a half times the
  planned 18,000, within the ceiling that the limits allow at synthesis.
- `SPARES` stays at 16; the planned sizes are corrected in the specification.
- No `tool:` item: no fault of the `signoff` command was found. The timer
  searched a functional session of the top for over 15 minutes with
  `set_false_path -from core_clk -to` 12,544 SI pins, and in 53 s with
  `-to` alone; the constraints now use `-to` alone where it cuts the same
  paths (`constraints/irl_edge/scan_inputs.tcl`).
