# Gaylord-IRL link edge

The Gaylord-IRL link edge carries seven logical fabric rows of a wafer-scale
processor across one reticle seam at 1.1 GHz, with track repair inside each
link and row repair across links. It is built in ASAP7 as two levels: the
hardened tile `irl_tile`, placed eight times along the seam, each steering a
272-bit frame onto 288 stitched tracks, and the top `irl_edge`, which holds row
steering and hitless retire, link retry from 32 two-port memories, the ring
master, an IEEE 1149.1 TAP and March C- memory BIST.

![The routed top irl_edge, 1153 by 170 um, its eight tiles along the south edge](runs/pictures/irl_edge_routed.png)

The routed top (run `flow/irl_edge`, fourth pass) with its eight tiles along
the seam on the south edge; the M8 and M9 mesh covers the band above them.
The top's designed clock distribution is drawn in
`runs/pictures/irl_edge_clock_tree.png`.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings are in `doc/design_review.rst`.

## Status

**Not signed off.** The tile `irl_tile` is signed off: its third pass with its ECO (`runs/tile_third_pass.rst`, `runs/tile_eco.rst`) ends in SIGNOFF PASS in all four modes, with setup +5.3 ps, hold +5.9 ps and IR drop 0.28%. The top `irl_edge` is not.
Its fourth pass, built on the signed-off tile's views with the designed
clock trunks, is routed (0 router violations), but setup misses by 118.6 ps
(row-steering selects into the tiles' frame body pins) and hold by 42.8 ps
(the seam inputs, where the window that tile and top leave each other is
about 124 ps short: review R19), and 220 pins are over the slew limit
(`runs/edge_fourth_pass.rst`). The top's sign-off of the fourth pass ran in
pieces; its DRC passes, and its constraint audit passes except for port skew
and clock slew. The top's figures below
are those of the fourth pass unless a row says otherwise. Every miss stands
in `signoff/pending`. Figures name the run that made them; runs are listed
in `runs/index.rst`. The RTL is frozen at commit 6292fb6.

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
| SLVT | at most 25% at each level | tile 5.4% of 50,560 cells (second pass), top 4.9% of 67,543 (fourth pass) | `scripts/checks/slvt.py` on the routed layouts |
| Tile setup, slow corner | 0 ps or better | +5.3 ps (-7.9 ps before the ECO) | tile sign-off, third pass with its ECO (SIGNOFF PASS) |
| Tile hold, fast corner | 0 ps or better | +5.9 ps | same |
| Tile slew | at most 320 ps | pass (one 115-load net split in three by the ECO) | same |
| Tile IR drop | 0.4% of the 3% share | 0.28% on VDD, 0.26% on VSS (0.556% in the second pass) | same |
| Tile DRC, LVS, equivalence | clean | pass | same |
| Top DRC, LVS, equivalence | clean | DRC (418 windows, 66 minutes), equivalence, LVS and routing pass on the fourth pass | sign-off of the fourth pass in pieces (`runs/edge_fourth_pass.rst`) |
| Top IR drop | 2.0% of the 3% share | 2.51% (17.5 mV) on VSS, 2.16% on VDD, at the memories' supply pins; second pass 2.54% and 2.21%, first routed top 4.52%; with the tile's 0.28% the total is 2.78% against 2.4% (`scripts/checks/ir_total.py` fails) | sign-off of the fourth pass |
| Top clock tree, slow corner | registers within about 30 ps | third pass 625 to 784 ps (ungated registers 648 to 734 ps); second pass leaves 748 to 901 ps; fourth pass: 11 long leaves buffered, TAP registers 4.9 ps before the core's in test | `runs/edge_clock_tree.rst`, `runs/edge_fourth_pass.rst` |
| Top tile pins in test | core and ring pins together | within 2.2 ps (third pass), 505 ps apart (second pass) | same |
| Top after the tree | 0 ps | fourth pass setup -27.0 ps, hold -35.4 ps with 5,780 hold buffers; third pass -49.4 ps and -31.7 ps with 5,722; second pass -67.1 ps and -54.8 ps with 8,641 | same |
| Top global route | no overflow | 0 overflow, 23.19% of resources (fourth pass, after timing repair there); setup -168.0 ps, hold -37.0 ps there (third pass -243.7 ps and -112.4 ps) | `runs/edge_fourth_pass.rst` |
| Top routed, sign-off | 0 ps | setup -118.6 ps (1,922 endpoints), hold -42.8 ps at the fast corner (seam inputs) and -20.0 ps at the typical corner; slew 220 pins over at the slow corner (second pass: -316.8 ps, -135.0 ps, 13 pins) | sign-off of the fourth pass |
| Top constraint audit | pass | sdc, constrained and exceptions pass; clocks open on port skew (55.2 ps against 45 ps, 410 of 3,654 port registers; second pass 129 ps) and clock slew (114 ps against 60 ps on 38 register clock pins at the typical corner; second pass 330 ps); 109 minutes with four sessions | `signoff --only clocks,sdc,constrained,exceptions` on the fourth pass, patience 3 (`runs/edge_fourth_pass.rst`) |
| Flat timing, both levels | 0 ps | fourth pass: func setup -217 ps and hold -56 ps, shift and capture hold -61 ps (second pass -456 ps); across the tile edge setup -217 ps and every hold path met (+5 ps) | `scripts/timing/flat_timing.py` (`runs/flat_timing.rst`) |
| Scan | 32 chains within 2% | 32 chains, `scan_chains.py` passes on the fourth pass; the shift simulation of the fourth pass's hand-off netlists flushes 3,209 bits through all 32 chains | routed tile and top of the fourth pass; `make handoff` (`runs/handoff.rst`) |
| BIST and TAP in netlist simulation | all 32 pass, a fault reported | March C- passes on all 32 memories and the injected fault in memory 13 is reported; IDCODE and BYPASS pass | `make handoff` on the fourth pass's hand-off netlists (`runs/handoff.rst`) |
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

- Top timing. The designed distribution meets its clock targets after the
  tree, but on global-route parasitics the row-steering selects into the
  tiles' frame pins miss setup by up to 244 ps and need the repair after
  global routing, which the flow has skipped since the second pass; seam
  inputs miss hold by up to 40 ps, since the tile leaves them 5 ps of setup
  and 8 ps of hold while the top's derate on its reference takes about 23
  and 15 (review R19); shift hold in the retry's frame registers and from
  the BIST fail bits to the TAP (R25) is left to that repair. The top was
  not routed in the third pass (`runs/edge_clock_tree.rst`).
- The falling-edge memory write registers are timed on the falling edge,
  which crosses the tree about 60 ps more slowly than the rising one; each
  memory is now clocked two buffers after its write registers' leaf, not
  yet measured after routing.
- Top IR drop: 2.54% against 2.0% on the routed second pass. The third pass
  stacks M7 straps over every memory up to the mesh; not yet routed.
- Top constraint audit: it finishes at patience 3 in 109 minutes with four sessions on the routed fourth pass (265 minutes with two on the second); sdc, constrained and exceptions pass, clocks fails on port skew (55.2 ps against 45 ps, one early column) and on the clock slew of 38 register clock pins.
- Four-state on the final top and flat timing wait for a routed third pass;
  the total IR check fails while the top's drop is open (0.28% + 2.54%).
- The top's own cells (48,758 at synthesis) are two and a half times the
  planned 18,000, within the ceiling that the limits allow at synthesis.
- `SPARES` stays at 16; the planned sizes are corrected in the specification.
- No `tool:` item: no fault of the `signoff` command was found.
