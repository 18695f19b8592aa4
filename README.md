# Gaylord-IRL link edge

The Gaylord-IRL link edge carries seven logical fabric rows of a wafer-scale
processor across one reticle seam at 1.1 GHz, with track repair inside each
link and row repair across links. It is built in ASAP7 as two levels: the
hardened tile `irl_tile`, placed eight times along the seam, each steering a
272-bit frame onto 288 stitched tracks, and the top `irl_edge`, which holds row
steering and hitless retire, link retry from 32 two-port memories, the ring
master, an IEEE 1149.1 TAP and March C- memory BIST.

![The routed tile irl_tile, 140 by 93 um, seam on the south edge](runs/pictures/irl_tile_routed.png)

![The routed top irl_edge, 1153 by 170 um, tiles along the south edge](runs/pictures/irl_edge_routed.png)

The routed tile (run `flow/irl_tile`, second pass) and the routed top (run
`flow/irl_edge`, second pass), seam on the south edge; the M8 and M9 mesh
covers the top's band.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings are in `doc/design_review.rst`.

## Status

**Not signed off.** Both levels have been routed to GDS and through a whole
`signoff run`. The tile's run ends in SIGNOFF OPEN with three small misses,
and an ECO for two of them (`flow/hooks/tile_eco.tcl`) did not route. The
first routed top is DRC and LVS clean but misses timing, slew and IR drop.
Its second pass, with the tiles off the seam edge, a denser grid, memory
clock buffers and test-mode tree balancing, extracts every net, nearly
meets slew and halves the drop, while its timing is set by the core tree's
spread. Every miss stands in `signoff/pending`. Figures name the run that
made them; runs are listed in `runs/index.rst`. The RTL is frozen at commit
6292fb6 (`runs/index.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Payload rate each way | at least 1970 Gb/s | 1971.4 Gb/s | `signoff run signoff/irl_tile.toml`, `test=workload` |
| Fabric pin to seam pin | at most 7 cycles | 5 | same run |
| Seam pin to fabric pin | at most 7 cycles | 6 | same run |
| Bench runs | pass | 11 of 11 on RTL and on the synthesized and final netlists | tile and top sign-off, first routed top |
| Mutants caught | 26 of 30, 14 of 20 | top 90% and 85%; tile 26 of 30 and 17 of 20 | whole sign-off of the first routed top; tile sign-off, second pass |
| Coverage, lines and branches | 90% | top 99.4% and 98.6%; tile 100% and 98.6% | `signoff --only coverage`, commit 70882c8 |
| Tile cells | 25,000 planned (ceiling 50,000) | 40,444 at synthesis, 50,579 placed | `flow/irl_tile` |
| Top cells of its own | 18,000 planned (ceiling 36,000, synthesis up to 1.5 times) | 48,758 at synthesis | `flow/irl_edge` second pass |
| Tile outline | 3:2 | 140.1 x 93.4 um (1.500) | floorplan check |
| Tile utilization | 52% | 51.7% sized at synthesis with scan; 63.3% routed | floorplan check; tile sign-off |
| SLVT | at most 25% at each level | tile 5.4% of 50,560 cells, top 4.0% of 69,134 | `scripts/checks/slvt.py` on the routed layouts |
| Tile setup, slow corner | 0 ps or better | -1.4 ps on one seam input | tile sign-off, second pass |
| Tile hold, fast corner | 0 ps or better | -1.7 ps on seven seam inputs in shift and capture; func passes | same |
| Tile IR drop | 0.4% of the 3% share | 0.556% (3.89 mV) at 20.4 mW | same (open) |
| Tile DRC, LVS, equivalence | clean | pass | same |
| Top DRC, LVS, equivalence | clean | DRC and LVS pass on the first routed top; LVS and equivalence pass on the second pass | whole sign-off of each (the second pass's DRC still running) |
| Top IR drop | 2.0% of the 3% share | 2.54% (17.8 mV) on VSS, 2.21% on VDD; first routed top 4.52% | sign-off of the second pass (open) |
| Top placed setup | WNS at least -45 ps | 0 ps, TNS 0 (ideal clocks) | `flow/irl_edge` second pass, `make edge-timing` |
| Top global route | no overflow | 0 overflow, 23.7% of resources | `flow/irl_edge` second pass |
| Top after the tree | 0 ps | first pass setup -69.5 ps, hold -177.9 ps; second pass setup -67.1 ps, hold -54.8 ps with 8,641 hold buffers | `runs/edge_clock_tree.rst` |
| Top routed, sign-off | 0 ps | setup -316.8 ps, hold -135.0 ps; slew 13 pins over (698 on the first top); every net extracted | sign-off of the second pass |
| Flat timing, both levels | 0 ps | func setup -317 ps and hold -135 ps, shift and capture hold -456 ps; across the tile edge setup -246 ps, hold -120 ps | `scripts/timing/flat_timing.py` on the second pass (`runs/flat_timing.rst`) |
| Scan | 32 chains within 2% | 32 chains of 3,196 or 3,197 flops (tile 4 x 2,799), `scan_chains.py` passes; the shift simulation flushes all 32 chains of the final netlists | routed tile, second pass of the top |
| BIST in netlist simulation | all 32 pass, a fault reported | pass on the final netlists of both levels (frozen RTL) | `tests/netlist/netlist_sim.py bist` |
| Four-state reset | no unknown control output | pass on the synthesized top; on the final top `scan_out` stays unknown (chain ends without reset), listed in `signoff/pending` | `tests/netlist/netlist_sim.py fourstate` |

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
| `make signoff` | both levels from RTL to GDS, the tile's views, `signoff run` on each level, the project's own checks (`make checks`), flat timing, the scan shift simulation, the netlist simulations and the hand-off views (hours) |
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

- Top clock tree: the core's registers spread over about 150 ps, so port
  registers do not sit at the mean that port budgets count from. In the
  second pass the fabric registers arrived 130 ps after the mean and hold
  repair added 8,641 buffers. A tree balanced to within 30 ps is the next
  step; two trials with buffer strings at the leaves are recorded in
  `runs/edge_clock_tree.rst`. The tile clock pins are aligned to 9 to 31 ps,
  one buffer being the step.
- Top IR drop: 2.54% against 2.0% on the second pass (M5 straps every
  2.7 um, an M8/M9 mesh every 6 um), from 4.52% on the first routed top. The
  worst drop is now at the memories' supply pins.
- Top constraint audit: it times each of the 8,421 ports apart and ran past
  60 minutes on the first routed top, so the checks clocks, sdc,
  constrained and exceptions have no figure at the top yet. The top's
  configuration now has `patience = 3`.
- Top timing: memory write paths (-316.8 ps into a mask pin) and the
  memory write registers' scan hold (-135 ps) lead the misses.
- Tile: one seam input misses setup by 1.4 ps at the slow corner and seven
  miss hold by up to 1.7 ps at the fast corner in shift and capture, and the
  four `scan_out` ports have no buffer. The ECO in `flow/hooks/tile_eco.tcl`
  makes both edits, but its detailed route stops on pins of untouched cells
  without access points (`runs/tile_eco.rst`), so it is not in
  `make signoff`.
- Tile IR drop is 0.556% against its 0.4% share, peaking where clock buffers
  abut. Moving them by ECO did not route; denser M5 straps would meet it but
  move the tile's M5 pins and so need the top's floorplan again.
- The four-state simulation of the top's final netlist fails on `scan_out`,
  which the chain-end flops leave unknown after reset.
- Flat timing of the second pass misses in every mode; in shift and capture
  the tiles' core and ring clock pins, fed by two trees, arrive 505 ps apart
  (`runs/flat_timing.rst`). The total IR drop check fails, since both
  levels' drops are open (0.556% and 2.54% add to 3.1% against 2.4%).
- The top's own cells (48,758 at synthesis) are two and a half times the
  planned 18,000, within the ceiling that the limits allow at synthesis.
- `SPARES` stays at 16; the planned sizes are corrected in the specification.
- No `tool:` item: no fault of the `signoff` command was found.
