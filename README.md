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

The routed tile (run `flow/irl_tile`, second pass), seam on the south edge.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings are in `doc/design_review.rst`.

## Status

**Not signed off.** Both levels have been through a first full pass. The
tile is routed to GDS and its whole `signoff run` ends in SIGNOFF OPEN: 24
checks pass and the three that fail are listed in `signoff/pending`. The top is routed to GDS with 0 router
violations; its first sign-off (without DRC) passes LVS and routing and
misses timing, slew and parasitics, and several checks could not read its
netlist (`runs/edge_routed.rst`). Figures name the run that made them; runs are
listed in `runs/index.rst`. The RTL is not frozen.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Payload rate each way | at least 1970 Gb/s | 1971.4 Gb/s | `signoff run signoff/irl_tile.toml`, `test=workload` |
| Fabric pin to seam pin | at most 7 cycles | 5 | same run |
| Seam pin to fabric pin | at most 7 cycles | 6 | same run |
| Bench runs | pass | 11 of 11 on RTL and, at the tile, on the synthesized and final netlists | tile sign-off, second pass |
| Mutants caught | 26 of 30, 14 of 20 | top 27 of 30 and 17 of 20; tile 26 of 30 and 17 of 20 | `signoff --only mutants`, commit 70882c8 |
| Coverage, lines and branches | 90% | top 99.4% and 98.6%; tile 100% and 98.6% | same |
| Tile cells | 25,000 planned (ceiling 50,000) | 40,444 at synthesis, 50,579 placed | `flow/irl_tile` |
| Top cells of its own | 18,000 planned (ceiling 36,000, synthesis up to 1.5 times) | 46,142 at synthesis | `flow/irl_edge` synthesis |
| Tile outline | 3:2 | 140.1 x 93.4 um (1.500) | floorplan check |
| Tile utilization | 52% | 51.7% sized at synthesis with scan; 63.3% routed | floorplan check; tile sign-off |
| Tile SLVT | at most 25% | 5.4% of 50,560 cells, routed | `scripts/checks/slvt.py` on the second pass |
| Tile setup, slow corner | 0 ps or better | -1.4 ps on one seam input | tile sign-off, second pass |
| Tile hold, fast corner | 0 ps or better | -1.7 ps on seven seam inputs in shift and capture; func passes | same |
| Tile IR drop | 0.4% of the 3% share | 0.556% (3.89 mV) at 20.4 mW | same (open) |
| Tile DRC, LVS, equivalence | clean | pass | same |
| Top placed setup | WNS at least -45 ps | -26.5 ps, TNS -273.9 ps | `flow/irl_edge`, commit a133f45 RTL |
| Top global route | no overflow | 0 overflow, 23.5% of resources | same, after the tree |
| Top after the tree | 0 ps | setup -69.5 ps, hold -177.9 ps (capture-mode crossings) | same |
| Top routed, sign-off | 0 ps | setup -279 ps, hold -132 ps; 0 router violations, LVS passes | `flow/irl_edge` routed, `signoff run` without drc |
| Scan | 32 chains within 2% | tile 4 x 2,799 with 8 lockups (`scripts/checks/scan_chains.py` passes on the routed tile); top segments 397 or 398 | stitch reports |
| BIST in netlist simulation | all 32 pass, a fault reported | pass on the synthesized top and the final tile | `tests/netlist/netlist_sim.py bist` |
| Four-state reset | no unknown control output | fails on netlists (R17) | `tests/netlist/netlist_sim.py fourstate` |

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

- Tile: one seam input misses setup by 1.4 ps at the slow corner and seven
  miss hold by up to 1.7 ps at the fast corner in shift and capture. The
  seam inputs have a window of a few picoseconds between the two, and an
  ECO on the routed tile is the next step.
- Tile: the four chain-closing lockup latches of the routed tile drive
  `scan_out` with no buffer. The stitcher now adds one at each port; the
  next pass of the tile will carry it.
- Tile IR drop is 0.556% against its 0.4% share; the drop peaks at the clock
  buffers. M5 straps every 2.7 um instead of 5.4 um would meet it, but move
  the tile's M5 pins and so the top's seam pins, so both levels must be run
  again.
- Top: the clock tree spans 1.15 mm with registers arriving between about
  740 and 1130 ps, so the top misses setup and hold after the tree, and in
  capture mode the TAP's and the core's trees differ by almost 700 ps. The
  domains' trees must be balanced in test mode
  (`runs/edge_clock_tree.rst`).
- Top: the first routed layout misses timing, slew and parasitics, and its
  exported netlist has an alignment buffer and a net of one name, so RTL,
  equivalence, power, IR drop and final-netlist simulation could not run
  (`signoff/pending`). Flat timing, the scan shift simulation, the four-state
  and BIST runs on the top's final netlist and the total IR drop wait for
  the next pass.
- Review finding R17 (high): from power-up with every reset at its minimum,
  the core domain takes an unknown ring request, and the four-state netlist
  simulation fails. Holding `core_rst_n` for 40 core cycles clears it; the RTL
  fix is open.
- The top's own cells (46,142 at synthesis) are two and a half times the
  planned 18,000, within the ceiling that the limits allow at synthesis.
- `SPARES` stays at 16; the planned sizes are corrected in the specification.
- No `tool:` item: no fault of the `signoff` command was found.
