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
clock trunks, is routed and handed off (`make handoff`, `runs/handoff.rst`);
its DRC and LVS pass, but setup misses by 118.6 ps (row-steering selects
into the tiles' frame body pins), hold by 42.8 ps (the seam inputs, whose
window is 39 ps short at each tile's own offset: review R19), 220 pins are
over the slew limit, IR drop is 2.51%, and the constraint audit fails on
port skew and clock slew (`runs/edge_fourth_pass.rst`). The fifth pass,
which the flow now builds, feeds six tiles' clock pins through delay lines
that move more between corners than the trunk, and widens the grid from
the measured drop map, which brings IR drop to 1.63% (a pass, and 1.91%
with the tile's). Routed, it passes seam hold on those six tiles but
misses seam setup by up to 65 ps, because the lines were tuned on the
placement estimate, and it skipped the repair after its second global
route, so setup (-241.5 ps) and slew (281 pins) are worse than the fourth
pass's (`runs/edge_fifth_pass.rst`). Tuned on extraction in a what-if that
was not routed, its lines close the seam window on two tiles and come
within 7 ps on four. The top's figures below are those of the fourth pass
unless a row says otherwise. Every miss of the latest sign-off stands in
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
| SLVT | at most 25% at each level | tile 5.4% of 50,560 cells (second pass), top 4.9% of 67,543 (fourth pass) and 5.5% of 71,451 (fifth pass) | `scripts/checks/slvt.py` on the routed layouts |
| Tile setup, slow corner | 0 ps or better | +5.3 ps (-7.9 ps before the ECO) | tile sign-off, third pass with its ECO (SIGNOFF PASS) |
| Tile hold, fast corner | 0 ps or better | +5.9 ps | same |
| Tile slew | at most 320 ps | pass (one 115-load net split in three by the ECO) | same |
| Tile IR drop | 0.4% of the 3% share | 0.28% on VDD, 0.26% on VSS (0.556% in the second pass) | same |
| Tile DRC, LVS, equivalence | clean | pass | same |
| Top DRC, LVS, equivalence | clean | DRC (418 windows, 66 minutes), equivalence, LVS and routing pass on the fourth pass; equivalence, LVS and routing pass on the fifth pass, whose DRC had not finished when recorded | sign-off of the fourth and fifth passes in pieces (`runs/edge_fourth_pass.rst`, `runs/edge_fifth_pass.rst`) |
| Top IR drop | 2.0% of the 3% share | fifth pass 1.63% (11.4 mV) on VSS and 1.50% (10.5 mV) on VDD, and with the tile's 0.28% a total of 1.91% against 2.4% (`scripts/checks/ir_total.py` passes); fourth pass 2.51% and 2.16%, second pass 2.54% and 2.21% | sign-off of the fifth pass (`runs/edge_fifth_pass.rst`) |
| Top clock tree, slow corner | registers within about 30 ps | third pass 625 to 784 ps (ungated registers 648 to 734 ps); second pass leaves 748 to 901 ps; fourth pass: 11 long leaves buffered, TAP registers 4.9 ps before the core's in test | `runs/edge_clock_tree.rst`, `runs/edge_fourth_pass.rst` |
| Top tile pins in test | core and ring pins together | within 2.2 ps (third pass), 505 ps apart (second pass) | same |
| Top after the tree | 0 ps | fourth pass setup -27.0 ps, hold -35.4 ps with 5,780 hold buffers; third pass -49.4 ps and -31.7 ps with 5,722; second pass -67.1 ps and -54.8 ps with 8,641 | same |
| Top global route | no overflow | 0 overflow, 23.19% of resources (fourth pass, after timing repair there); setup -168.0 ps, hold -37.0 ps there (third pass -243.7 ps and -112.4 ps) | `runs/edge_fourth_pass.rst` |
| Top routed, sign-off | 0 ps | fourth pass: setup -118.6 ps (1,922 endpoints), hold -42.8 ps at the fast corner (seam inputs) and -20.0 ps at the typical corner, slew 220 pins over at the slow corner; fifth pass: setup -241.5 ps (3,624 endpoints, seam inputs -31.6 to -65.0 ps), hold -62.1 ps (a retry frame shift path; seam inputs -12.0 ps on the end tiles only), slew 281 pins (second pass: -316.8 ps, -135.0 ps, 13 pins) | sign-off of the fourth and fifth passes |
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

- Seam window (review R19). With each tile's offset from the top registers'
  mean taken out, the routed fourth pass misses seam setup by about 27 ps
  and hold by about 12 ps on every tile. The fifth pass's tile pin lines
  move 25 to 50 ps more between corners than the trunk, which takes the
  hold side on six tiles, but they were tuned on the placement estimate and
  sit 40 to 65 ps early at the slow corner. The next step is `make
  edge-eco` (the lines tuned on extraction, then routed), which in a what-if
  closes two tiles and brings four within 7 ps; the end tiles, on their
  taps, stay about 40 ps short (`runs/edge_fifth_pass.rst`).
- Top setup: the row-steering and retry selects into the tiles' frame body
  pins (select registers up to 233 um from the tiles they feed, final
  inverters of 1x driving the tile pins), and the core reset synchroniser's
  fanout. The repair after the second global route is in the flow but was
  skipped in the fifth pass to leave time for sign-off.
- Top slew: 281 pins in the fifth pass (220 in the fourth), for the same
  reason.
- Hold on retry frame shift paths into scan inputs (-62.1 ps in the fifth
  pass) and from the BIST fail bits to the TAP in test (-51.6 ps).
- Top constraint audit: it finishes at patience 3 in 109 minutes with four
  sessions on the routed fourth pass; sdc, constrained and exceptions pass,
  clocks fails on port skew (55.2 ps against 45 ps, one early column whose
  line needs one buffer more) and on the clock slew of 38 register clock
  pins. The fifth pass was not audited.
- Flat timing was not run on the fifth pass (the fourth pass's figures
  stand in `signoff/pending`).
- The top's own cells (48,758 at synthesis) are two and a half times the
  planned 18,000, within the ceiling that the limits allow at synthesis.
- `SPARES` stays at 16; the planned sizes are corrected in the specification.
- No `tool:` item: no fault of the `signoff` command was found.
