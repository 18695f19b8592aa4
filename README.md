# Gaylord-IRL link edge

The Gaylord-IRL link edge carries seven logical fabric rows of a wafer-scale
processor across one reticle seam at 1.1 GHz, with track repair inside each
link and row repair across links. It is built in ASAP7 as two levels: the
hardened tile `irl_tile`, placed eight times along the seam, each steering a
272-bit frame onto 288 stitched tracks, and the top `irl_edge`, which holds row
steering and hitless retire, link retry from 32 two-port memories, the ring
master, an IEEE 1149.1 TAP and March C- memory BIST.

![The routed top irl_edge, 1153 by 170 um, its eight tiles along the south edge](runs/pictures/irl_edge_eco2_routed.png)

The routed top (run `flow/irl_edge` variant `eco2`, the fifth pass with its two ECOs) with its eight tiles along
the seam on the south edge; the M8 and M9 mesh covers the band above them.
The top's designed clock distribution is drawn in
`runs/pictures/irl_edge_clock_tree.png`.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings are in `doc/design_review.rst`.

## Status

**Not signed off.** The tile `irl_tile` is signed off: its third pass with its ECO (`runs/tile_third_pass.rst`, `runs/tile_eco.rst`) ends in SIGNOFF PASS in all four modes, with setup +5.3 ps, hold +5.9 ps and IR drop 0.28%. The top `irl_edge` is not.
Its final layout is the fifth pass with two scripted ECOs on the routed
database (`make edge-eco2`, variant `eco2`, `runs/edge_eco.rst`): the
tile pin lines tuned on extraction, slew, setup and hold repaired on a
fresh global route with the extraction read over it, fabric clock leaves
that came early delayed, and the scan flops' SI checks cut where `scan_en`
is held at 0 (proved by `scan_chains.py`, `chains:enables`). Sign-off of
that layout in pieces: lock, size, design, structure, placement, equiv,
crossings, grid, macros, power, parasitics, corners, levels, IR, routing
and sdc pass; slack, electrical and clocks are open; DRC fails, and constrained and
exceptions failed on a first version of this session's SI cut (narrowed
since, not audited again); LVS was not measured. DRC fails on one rule, M6.W.2 (M6 at most 640 nm wide):
the fifth pass's grid widened the core's M6 straps to 1.056 um, and that
pass's DRC had not finished. Setup misses by 155.8 ps over 1,521 endpoints (fifth pass
-241.5 ps over 3,624), hold by 44.3 ps at the fast corner on tile 7's seam
inputs and by 68.5 ps in test on ring-to-core paths of the ring master,
and 126 pins are over the slew limit (281). The seam window (review R19)
now misses by at most 29.7 ps in setup and 44.3 ps in hold, on the end
tiles, and by under 20 ps elsewhere. IR drop passes: 1.67% (1.94% with
the tile's). Every miss stands in
`signoff/pending`. Figures name the run that made them; runs are listed in
`runs/index.rst`. The RTL is frozen at commit 6292fb6.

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
| SLVT | at most 25% at each level | tile 5.4% of 50,560 cells (second pass), top 5.8% of 72,867 (after the two ECOs; fifth pass 5.5% of 71,451) | `scripts/checks/slvt.py` on the routed layouts |
| Tile setup, slow corner | 0 ps or better | +5.3 ps (-7.9 ps before the ECO) | tile sign-off, third pass with its ECO (SIGNOFF PASS) |
| Tile hold, fast corner | 0 ps or better | +5.9 ps | same |
| Tile slew | at most 320 ps | pass (one 115-load net split in three by the ECO) | same |
| Tile IR drop | 0.4% of the 3% share | 0.28% on VDD, 0.26% on VSS (0.556% in the second pass) | same |
| Tile DRC, LVS, equivalence | clean | pass | same |
| Top DRC, LVS, equivalence | clean | final layout (variant `eco2`): DRC fails M6.W.2 (88 markers in 418 windows, the fifth pass's 1.056 um M6 straps against 640 nm; 102 minutes), equivalence passes; fourth pass: DRC (418 windows), equivalence, LVS and routing pass; fifth pass: equivalence, LVS and routing pass | sign-off in pieces (`build/signoff/edge_drc_eco2`, `runs/edge_eco.rst`, `runs/edge_fourth_pass.rst`, `runs/edge_fifth_pass.rst`) |
| Top IR drop | 2.0% of the 3% share | final layout (variant `eco2`) 1.67% (11.7 mV) on VSS and 1.52% (10.6 mV) on VDD, and with the tile's 0.28% a total of 1.94% against 2.4% (`scripts/checks/ir_total.py` passes); fifth pass 1.63% and 1.50%; fourth pass 2.51% and 2.16% | `signoff --only ir` on the final layout (`build/signoff/edge_ir_eco2`, `runs/edge_eco.rst`) |
| Top clock tree, slow corner | registers within about 30 ps | third pass 625 to 784 ps (ungated registers 648 to 734 ps); second pass leaves 748 to 901 ps; fourth pass: 11 long leaves buffered, TAP registers 4.9 ps before the core's in test | `runs/edge_clock_tree.rst`, `runs/edge_fourth_pass.rst` |
| Top tile pins in test | core and ring pins together | within 2.2 ps (third pass), 505 ps apart (second pass) | same |
| Top after the tree | 0 ps | fourth pass setup -27.0 ps, hold -35.4 ps with 5,780 hold buffers; third pass -49.4 ps and -31.7 ps with 5,722; second pass -67.1 ps and -54.8 ps with 8,641 | same |
| Top global route | no overflow | 0 overflow, 23.19% of resources (fourth pass, after timing repair there); setup -168.0 ps, hold -37.0 ps there (third pass -243.7 ps and -112.4 ps) | `runs/edge_fourth_pass.rst` |
| Top routed, sign-off | 0 ps | after the two ECOs: setup -155.8 ps over 1,521 endpoints (func and mbist), hold -44.3 ps at the fast corner (tile 7's seam inputs) and -68.5 ps in shift and capture (ring master, ring to core), slew 126 pins over at the slow corner; fifth pass: setup -241.5 ps (3,624 endpoints), hold -62.1 ps, slew 281 pins; fourth pass: -118.6 ps, -42.8 ps, 220 pins | sign-off in pieces of variant `eco2` (`build/signoff/irl_edge`, `runs/edge_eco.rst`), of the fifth and of the fourth pass |
| Top constraint audit | pass | final layout: sdc passes; clocks open on port skew (49.7 ps against 45.45 ps, 55 of 3,654 port registers) and clock slew (106.4 ps against 60 ps on 12 pins); constrained and exceptions fail on the first SI cut (since narrowed, not audited again); 142 minutes; fourth pass: port skew 55.2 ps (410), clock slew 114 ps (38 pins), sdc, constrained and exceptions pass | `signoff --only clocks,sdc,constrained,exceptions`, patience 3 (`build/signoff/edge_audit_eco2`, `runs/edge_eco.rst`) |
| Flat timing, both levels | 0 ps | final layout: func setup -216 ps (row-steering marker requests into tile 3), func hold -74 ps (tile 7's seam inputs), shift and capture hold -79 ps (tile 0's ring-to-core paths); across the tile edge setup -216 ps and hold -22 ps; fourth pass: -217, -56 and -61 ps | `scripts/timing/flat_timing.py` (`build/flat_timing/eco2`, `runs/edge_eco.rst`; fourth pass `runs/flat_timing.rst`) |
| Scan | 32 chains within 2% | 32 chains, `scan_chains.py` passes on the final layout (variant `eco2`), with every scan flop's SE pin on `scan_en` through buffers (12,712 flops at the top, 11,196 in the tile); the shift simulation of the fourth pass's hand-off netlists flushes 3,209 bits through all 32 chains | routed tile and top; `make handoff` on the fourth pass (`runs/handoff.rst`) |
| BIST and TAP in netlist simulation | all 32 pass, a fault reported | March C- passes on all 32 memories and the injected fault in memory 13 is reported; IDCODE and BYPASS pass; the scan shift flushes 3,209 bits through all 32 chains | `make handoff` on the final layout (`build/handoff_eco2`) and on the fourth pass (`runs/handoff.rst`) |
| Four-state reset | no unknown control output | passes on the fourth pass's final netlists (`scan_out` known in all 1,367 samples after reset); failed on the second pass's | `tests/netlist/netlist_sim.py fourstate` |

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

- Seam window (review R19). After the two ECOs the seam inputs miss setup
  by 29.7 ps on tile 0 (on its tap), 18.4 ps on tile 1 and 11.7 ps on tile 6,
  and hold by 44.3 ps on tile 7 (on its line) and 26.3 ps on tile 0; the
  other tiles are within 7.5 ps. The lines cannot move more between corners
  from where they start, and the end tiles' lines need three repeaters
  (`runs/edge_eco.rst`). Tile 0's ring pin now arrives 55 to 66 ps before
  its core pin in test, and flat timing shows it: shift and capture hold
  -79 ps on the tile's ring-to-core paths.
- Top setup: the BIST write enable into the retry memories' BIST write
  registers (one register for 32 memories, review R23), the row-steering
  marker requests into the tiles' frame body pins, the core reset
  synchroniser's fanout and retry writes into the memories.
- Top slew: 126 pins after the ECOs (281 in the fifth pass): the first
  ECO's slew repair was timed on the fifth pass's extraction, and the nets
  routed again came out longer.
- Hold in test on the ring master's ring-to-core paths (-68.5 ps at the
  fast corner).
- DRC of the final layout fails M6.W.2 with 88 markers in the 418 windows
  judged: the core's M6 straps are 1.056 um wide against 640 nm. The next
  grid needs narrower M6 (two straps where one stood) and its drop measured
  again; the fourth pass's grid passed DRC.
- Constraint audit of the final layout (142 minutes at patience 3): sdc
  passes; clocks stays open on port skew (49.7 ps against 45.45 ps, 55 of
  3,654 port registers; 55.2 ps over 410 before the ECOs) and clock slew
  (106.4 ps on 12 pins against 60 ps); constrained and exceptions failed on
  this session's first SI cut, which has been narrowed since (commit
  30f6887) and not audited again.
- LVS of the final layout is not measured: both starts of the routing and
  LVS run were ended by the out-of-memory killer beside other runs; a
  routing-only run then passed (6 of 6, `build/signoff/edge_route_eco2`).
  The fifth pass passed LVS. IR drop
  passes (1.67%).
- A whole top sign-off with `--record` was not run on the final layout, so
  `runs/signoff.csv` has no row for it.
- The top's own cells (48,758 at synthesis) are two and a half times the
  planned 18,000, within the ceiling that the limits allow at synthesis.
- `SPARES` stays at 16; the planned sizes are corrected in the specification.
- No `tool:` item: no fault of the `signoff` command was found.
