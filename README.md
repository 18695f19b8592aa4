# Gaylord-IRL link edge

The Gaylord-IRL link edge carries seven logical fabric rows of a wafer-scale
processor across one reticle seam at 1.1 GHz, with track repair inside each
link and row repair across links. It is built in ASAP7 as two levels: the
hardened tile `irl_tile`, placed eight times along the seam, each steering a
272-bit frame onto 288 stitched tracks, and the top `irl_edge`, which holds row
steering and hitless retire, link retry from 32 two-port memories, the ring
master, an IEEE 1149.1 TAP and March C- memory BIST.

![The routed top irl_edge of the eighth pass, its eight tiles along the south edge](runs/pictures/irl_edge_eighth_routed.png)

The picture shows the routed top of the present RTL, the eighth pass
(variant `base`, RTL of commit 002d66f): eight tiles along the seam on the
south edge, the memories and logic in the band above them under the M8 and
M9 mesh. It is made by
`flow/save_image.tcl`. The top's designed clock
distribution is drawn in `runs/pictures/irl_edge_clock_tree.png`.

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings are in `doc/design_review.rst`.

## Status

**Not signed off.** The tile `irl_tile` is signed off on the present RTL:
its fourth pass with its ECO ends in SIGNOFF PASS in all four modes, with
setup +6.6 ps and hold +10.3 ps (`runs/tile_fourth_pass.rst`, figures in
`runs/signoff.csv`). The top `irl_edge` is not signed off. Its present RTL (commit
002d66f, with the bench of commit 18070bc) is being laid out as the
eighth pass (`runs/edge_eighth_pass.rst`), whose tree and routing start on
early views of the tile from its global route (`make tile-views-early`,
`make edge-route-early-views`) and whose finish and sign-off take the tile
after its ECO. It was taken to detailed routing without timing repair at
global route so as to reach sign-off within a session (setup -372 ps and
hold -95 ps on global-route parasitics, the flow's figures), routed and
finished (GDS at 00:08 on 31 December). Its sign-off was running when
this was written; the checks that had ended are in the record: lock,
size, placement, structure, grid, equiv, macros and power pass, and
`crossings` finds nothing wrong with the mended TAP (it failed only on the
pending rows of the old gate, which went). The tile rebuilt this session
passes its whole sign-off again (`build/signoff/irl_tile`, SIGNOFF PASS),
and the top's `levels` check passes with it. Its tree stage, judged
one corner a session with the flow's clock wire estimate, reads -156.0 ps
of setup at the slow corner on the row steering's selects into the tiles,
and -53.8 ps of hold at the fast corner on the seam inputs, which the tile's
ECO views change. Sign-off's early run on its placement passes
`placement`, `sdc`, `constrained` and `exceptions`
(`build/signoff/irl_edge.early_s19`), once the functional mode's cut of
the core clock into the 32 SI pins that the tiles' scan outputs drive went:
only `ring_clk` reaches those pins, so the cut matched no path. Its RTL
checks and size pass in sign-off (size: 54,578 cells at synthesis,
`build/signoff/edge_size_s19`), the RTL checks at commit 3deb20a, whose RTL and bench are today's (`build/signoff/edge_rtl_s19`:
bench 1,971.4 Gb/s, 5 and 6 cycles, coverage 99.5% of lines and 98.7% of
branches, mutants 93.3% and 95%).

The eighth pass is the first routed top of the present RTL with a
sign-off. Its main checks (`build/signoff/irl_edge`) read setup -445.0 ps
at the slow corner and -158.3 ps at the typical corner (the row steering's
selects into the tiles), hold -75.6 ps at the fast corner in the functional mode (the tiles'
outputs into the retry registers) and -79.4 ps in shift and capture, output
hold -18.6 ps at the seam ports, slew over the limit on 43 pins (387.7 ps)
and IR drop on VSS 2.05% against 2%; LVS, equivalence, rtl, gatesim,
corners and parasitics pass. It took no timing repair at global route, so
its timing is far worse than the sixth pass's (the RTL of 620e730 before
the mends: setup -194.7 ps, hold -41.2 ps, `runs/edge_sixth_pass.rst`),
and none of the figures stated for the top of commit 781067c is reached.

The present RTL holds these mends against the specification:

- The top takes no delivery sequence from the tile's outputs in the cycle
  after an entry to DOWN, so the far sender's MARKER at sequence 0 takes
  effect at once.
- Each row has a one-flit holding register at the top, so a row that holds a
  credit is ready in every cycle and a resent frame is taken however the far
  sender places its CONTROL frames.
- A BIST instruction enters DOWN once. The memories go to the BIST engine
  only during a March C- run, so flits that the fabric sends during the hold
  are kept and sent once the links run; a run loses and counts what the
  buffers hold, since it overwrites every word.
- The TAP updates its instruction, BIST select and start toggle on the
  falling edge of TCK. The instruction register has no asynchronous reset,
  so it is a scan flop, in chain 16 behind a lockup latch and ahead of the
  rising-edge flops of its clock; Test-Logic-Reset holds its output at
  IDCODE. The BIST select and start registers drive the core's
  synchronisers with no gate between: `trst_n` clears them without TCK and
  the falling edge in Test-Logic-Reset clears them, so they are flops with
  an asynchronous clear and stand on no scan chain.
- A retire step moves a row only once the far side has been shown the
  MARKER of the link that gives it up, so a link that entered DOWN just
  before the step delivers the flits that it took after the DOWN.
- The tile takes nothing from the ring node during ring reset, snapshots the
  maps and overrides for each `APPLY`, and counts an apply when it ends.

The sixth pass was built by the main flow alone (`make edge-final`,
variant `base`, one round of timing repair at global route): placed with
14,527 scan flops on 32 chains (`scripts/check_floorplan.py` passes), routed
without a router violation, and its scan shift simulation on the routed
layout shifts 3,844 bits through every chain. The present flow adds one
slew repair after the last global route (`EDGE_GRT_FINAL_SLEW`). The ECOs
that closed the top of commit 781067c from -241.5 ps to -8.0 ps of setup
are not run on either pass: their make targets are kept in
`flow/edge_eco_781067c.mk`, outside the build and CI, and they and their
scripts (`flow/hooks/edge_eco*.tcl`, `flow/hooks/edge_pdn_eco.tcl`) run at
commit 781067c. That top's figures are in its run records
(`runs/edge_eco_vt.rst` and those before it).

The tile's synthesis now fills 58.5% of the outline fixed at RTL freeze
against the 52% target, since the `APPLY` snapshot added 2,304 ring flops.
The outline, and with it the tile's die-area goal, stay as fixed, and the
miss stands in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Payload rate each way | at least 1970 Gb/s | 1971.4 Gb/s | tile sign-off, `test=workload` (`build/signoff/irl_tile`) |
| Fabric pin to seam pin | at most 7 cycles | 5 | same run |
| Seam pin to fabric pin | at most 7 cycles | 6 | same run |
| Bench runs | pass | 12 of 12 on the top's RTL (`build/signoff/edge_rtl_s19`); on RTL and on the synthesized and final netlists of the tile (tile fourth pass) | `signoff run --only lock,design,bench,coverage,mutants,rtl` on the top at commit 3deb20a (rtl needs a routed top and errs without one), the tile's whole sign-off |
| Mutants caught | 26 of 30, 14 of 20 | top 93.3% and 95% (`build/signoff/edge_rtl_s19`); tile 96.7% and 85% (clean-clone CI run of commit 57469ce, `build/signoff/irl_tile.bench` in that clone) | as stated |
| Coverage, lines and branches | 90% | top 99.5% and 98.7% (`build/signoff/edge_rtl_s19`); tile 100% and 98.8% (CI run of 57469ce) | as stated |
| Tile cells | 25,000 planned (ceiling 50,000) | 44,806 at synthesis | tile sign-off, fourth pass |
| Tile outline | 3:2, die area at most 13,100 um2 | 140.1 x 93.4 um (1.500), 13,092 um2 | same |
| Tile utilization | 52% of the core at synthesis with scan | 58.5% (6,576 um2 with 12% for scan); the placed tile fills 60.8% | `make tile-check`; pending |
| Tile setup, slow corner | 0 ps or better | +6.6 ps | tile sign-off, fourth pass (SIGNOFF PASS) |
| Tile hold, fast corner | 0 ps or better | +10.3 ps | same |
| Tile IR drop | 0.4% of the 3% share | 0.26% | same |
| Tile DRC, LVS, equivalence | clean | pass | same |
| SLVT | at most 25% at each level | tile 5.5% of 45,783 cells (placed), top 4.6% of 77,499 (routed) | `make tile-check`; `scripts/checks/slvt.py` on the routed top |
| Top cells of its own | 18,000 planned (ceiling 36,000, synthesis up to 1.5 times) | see `runs/edge_sixth_pass.rst` | `flow/irl_edge` variant `base` |
| Scan | 32 chains within 2% | 32 chains of 3,830 to 3,832 flops through the tiles; the shift simulation of the routed top with the routed tile shifts 3,844 bits through all 32 chains | `scripts/checks/scan_chains.py` on the routed top; `make -C tests/unit/scan STAGE=6_final tap` |
| Top setup, slow corner | 0 ps or better | -445.0 ps (row steering selects into the tiles; no timing repair at global route); the sixth pass, on the RTL before the mends, read -194.7 ps | top sign-off, eighth pass (`build/signoff/irl_edge`) |
| Top hold, fast corner | 0 ps or better | func -75.6 ps (tile outputs into the retry registers), shift and capture -79.4 ps (a memory's BIST flag into a retry frame register's scan input); output hold at the seam ports -18.6 ps | same |
| Top slew | at most 320 ps | 43 pins over at the slow corner, worst 387.7 ps | same |
| Top IR drop | 2% on each rail | VSS 2.05% | same |
| Top routing, DRC, LVS, equivalence, gate-level bench | clean | eighth pass: LVS, equivalence, rtl and gatesim pass; routing, antenna, DRC and the constraint audit were still running when this was written (the record says what ended) | same, DRC in `build/signoff/edge_drc_s19`, audit in `build/signoff/edge_audit_s19` |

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

Each class below, with its best figure on the top of commit 781067c, its cause and every attempt on it, is in `runs/open_misses.rst`, which also lists the classes that the present top adds; every miss stands in `signoff/pending`.

- The routed top of the present RTL, the eighth pass, is not signed off
  (`runs/edge_eighth_pass.rst`, `build/signoff/irl_edge`); it took no
  timing repair at global route and no ECO:
  - setup at the slow and typical corners (-445.0 and -158.3 ps) on the
    row steering's selects into the tiles, whose registers sit late on the
    tree;
  - hold at every corner (fast -75.6 ps: the tiles' outputs into the retry
    registers; -79.4 ps in shift and capture; slow and typical down to
    -71.4 ps), and output hold
    at the seam ports (-18.6 ps at the fast corner);
  - slew on 43 pins (387.7 ps);
  - `port_buffers` on the seam ports and `scan_clk`, by design of the seam;
  - IR drop on VSS, 2.05% against 2%, not looked into;
  - `crossings` finds nothing wrong with the mended TAP;
  - flat timing was not run on it (on the sixth pass: setup -244.4 ps,
    hold -91.7 ps).
  `signoff/pending` states these figures, one row per failing item. Its
  sign-off ran in parts (main checks, DRC, constraint audit), and the RTL
  checks ran earlier on their own, so `goals`, which reads the bench's
  figures, erred in the main part: no single run has judged the goals on
  this layout. None of the ECOs that took the top of commit 781067c to setup
  -8.0 ps and hold -26.7 ps is run on it.
- The bench's twelve runs took 62 s together in sign-off's bench check on
  a machine busy with flow runs (`build/signoff/edge_rtl_s19`), which
  passes with a note that over 40 s makes gatesim and mutants slow.
- The retire case with a link that enters DOWN as the step begins (bench
  run `retire`, unit test `tests/unit/top/tb_down_step.sv`) reaches the
  window only through `LINK_UP` and a far DOWN, not through a BIST
  instruction or a cleared `DEAD` bit, and for one row and one timing. The
  bench sees it at the pins alone: it decodes the seam frames of links 6
  and 7 with the maps at zero, which holds only right after power-on, and
  dates the retire's start by the spare link's last filler.
- The TAP's BIST select and start registers have an asynchronous clear and
  stand on no scan chain. A glitch of the gate that they replace could not
  be simulated, only a change away from a TCK edge.
- From an empty build, both levels do not fit one session one after the
  other: the tile with its ECO takes about four and a half hours, since
  the ECO routes the whole tile again, and the top about four more from
  its tree to GDS with the flow's timing repair at global route, before a
  sign-off of about two hours. The eighth pass starts the top's tree on
  the tile's early views and left out the timing repair at global route
  (`runs/edge_eighth_pass.rst` says how far it got).
- Judged with the platform's clock wire estimate (51 ohm/um), the tree
  stage reads about 40 ps more hold on the tiles' outputs into the retry
  registers than with the M5 estimate that the flow's tree and repair use;
  that was the gap between the flow's and the judged hold of the seventh
  pass. Only the routed layout's extraction says which holds.
- Tile utilization: 58.5% of the fixed outline against 52%
  (`scripts/check_floorplan.py`, pending `irl_tile_floorplan_utilization_outline`).
- Surviving mutants, within the bars: the bench now catches the top's
  `link_empty` and `drop_q` survivors and the tile's `miss >= k`,
  `!check_prev`, `APPLY_BUSY` and `last_track` ones (the tile's mutants
  catch 46 of 50 in a helper's run and 96.7% in CI). The ones left change only select positions above the
  frame or on tracks that carry no frame bit, or the receiver's reset for
  the one cycle that the top's restart covers, so no pin the bench sees
  changes.
- The top's cells of its own are far over the planned 18,000 (51,109 at
  synthesis of the present RTL, sign-off's size check), within the 54,000
  that the limits allow at synthesis.
- At the rising-to-falling step in the chains (each chain's lead flop and
  the first falling-edge flop behind it) two cells take the same bit in one
  shift cycle; the shift simulation models this, and a pattern generator
  must be told.
- `SPARES` stays at 16; the planned sizes are corrected in the specification.
- No `tool:` item: no fault of the `signoff` command was found.
