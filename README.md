# Gaylord-IRL link edge

The Gaylord-IRL link edge carries seven logical fabric rows of a wafer-scale
processor across one reticle seam at 1.1 GHz, with track repair inside each
link and row repair across links. It is built in ASAP7 as two levels: the
hardened tile `irl_tile`, placed eight times along the seam, each steering a
272-bit frame onto 288 stitched tracks, and the top `irl_edge`, which holds row
steering and hitless retire, link retry from 32 two-port memories, the ring
master, an IEEE 1149.1 TAP and March C- memory BIST.

![The tile irl_tile after placement, 139 by 93 um, seam on the south edge](runs/pictures/irl_tile_placed.png)

The tile after placement (run `flow/irl_tile`), seam on the south edge.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings are in `doc/design_review.rst`.

## Status

**Not signed off.** The RTL, the testbench, the protocol models, the
constraints and the tile's placement are in place; the top does not yet
complete placement, and no level has a clock tree, routing or GDS, so no
whole `signoff run` has been made. What is open stands in `signoff/pending`
and in the closing lines below. Figures name the run that made them; runs are
listed in `runs/index.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Payload rate each way | at least 1970 Gb/s | 1971.4 Gb/s | `signoff --only bench`, `test=workload` |
| Fabric pin to seam pin | at most 7 cycles | 5 | same run |
| Seam pin to fabric pin | at most 7 cycles | 6 | same run |
| Bench runs | pass | 11 of 11 pass on RTL | `tests/bench/run_rtl.sh`; 10 of 10 under `signoff --only bench` before the `repair` run was added |
| Mutants caught | 26 of 30, 14 of 20 | top 24 of 30 and 15 of 20; tile 23 of 30 and 16 of 20 | CI run of commit e20bb65 (general draw open) |
| Tile cells | 25,000 planned | 40,444 at 16 spares | `flow/irl_tile` synthesis |
| Top cells of its own | 18,000 planned | 46,728 | `flow/irl_edge` synthesis |
| Tile outline | 3:2 | 138.9 x 92.6 um (1.500) | floorplan check on `flow/irl_tile` |
| Tile utilization | 52% | 51.9% sized, 47.9% placed | same |
| Tile SLVT | at most 25% | 9.0% | same |
| Tile setup, placed, slow corner | WNS at least -45 ps here; 0 at sign-off | +37.3 ps, TNS 0 | `flow/irl_tile` placement |
| Top setup, placed | as above | +7.0 ps, TNS 0 on the committed RTL, but global route overflows (253,279) | `edgefix/fix1`; trial `flow/irl_edge_tall` +37.3 ps, congestion 1.19 (open) |
| Early constraint checks | pass | tile and top pass (sdc, constrained, exceptions) | `signoff --early` |
| Hold, IR drop, DRC, LVS, scan, BIST in netlist | specification's | not run yet | open |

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
| `make signoff` | both levels from RTL to GDS and the whole sign-off (hours) |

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

- The top's detailed placement fails (DPL-0033) and its timing repair stalls
  near -156 ps on the half-cycle paths into the memories' falling-edge input
  registers; the RTL fix is a rising-edge write stage beside the memories.
- Mutants: the general draw is caught 24 of 30 at the top and 23 of 30 at the
  tile, under the bar of 26; the control draws pass. The survivors are listed
  in the mutation report and need checks of the select banks, the transmit
  PRBS phase and logic that acts only in reset or scan.
- Scan is scripted (swap, stitching by placement, lockup latches, shift
  simulation) and tried on the tile's database, but the flow does not yet
  call it, so placed timing does not include scan flops.
- `SPARES` stays at 16; the planned sizes are corrected in the specification.
- Clock trees, routing, GDS, views for hand-off, flat timing, IR drop, DRC,
  LVS, coverage, gate-level and four-state simulation have not been run.
- The protocol models found two cases that the RTL does not yet handle: a
  stale SYNC frame after a one-sided reset, and flits discarded on a dead
  link's entry to DOWN without being counted (`doc/design_review.rst`, R15
  and R16).
