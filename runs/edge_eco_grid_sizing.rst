Top grid and sizing ECOs on the routed second ECO
=================================================

Two more scripted ECOs on the routed top, each written as a variant of
``flow/irl_edge``:

- variant ``eco3`` (``make edge-eco3``, ``flow/hooks/edge_pdn_eco.tcl``,
  commit 8039c1a): the core's M6 straps split in place, for DRC;
- variant ``eco4`` (``make edge-eco4``, ``flow/hooks/edge_eco_sizing.tcl``,
  commits bb27bd0 and after): cells of the paths that miss setup sped up on
  eco3's own extraction, slew drivers sized, and delay cells put in front of
  the register pins that miss hold in a sign-off mode.

Each was run on this machine with its thread count pinned (grid ECO 4,
sizing 4, the hold lists 2 each, detailed routing 14).

Grid ECO (variant ``eco3``)
---------------------------

Cause. DRC of the final layout (variant ``eco2``,
``build/signoff/edge_drc_eco2``) failed one rule, M6.W.2 (M6 at most
640 nm wide), with 88 markers in the 418 windows judged. The fifth pass's
grid (``edge_pdn.tcl``) had widened the core's M6 straps to 1.056 um to
share the M8 mesh's horizontal current; the fifth pass's own DRC had not
finished, so the rule was first seen on ``eco2``.

Fix. Each 1.056 um strap becomes two, of 0.544 and 0.416 um (pdngen takes
only the widths of the kit's M6 width table: 0.032, 0.16, 0.288, 0.416 and
0.544 um; 0.640 um itself is barred by M6.W.3, an even multiple of 32 nm),
on the low and high edges of the old outline, 0.096 um apart: 0.96 um of
metal a net in place of 1.056. Each via between such a strap and M5 or M7
becomes one via a new strap with the old via's cut size, pitch and columns
and as many rows as fit. ``edge_pdn.tcl`` now draws the same pair for a
future pass.

Two attempts with pdngen came first, and the script's comparison stopped
both before anything was written:

1. The grid ripped up and built again from ``edge_pdn.tcl`` with the pair:
   12,580 shapes differed from the old grid, M5 and M7 pieces among them
   (pdngen splits and trims them differently around the new M6).
2. The same, compared by metal instead of pieces
   (``scripts/floorplan/grid_compare.py``) and against the routed signal
   wires (``scripts/floorplan/signal_shapes.py``): where the wide strap had
   met the tiles' top edge, pdngen had moved it 0.92 um up over each tile,
   while the narrow pair stays on its pitch. The new metal came within
   0.1 um of about 2,500 signal wire and via pieces in the channel above the
   tiles, so a detailed route would have had to move them. A control run
   that built the old 1.056 um definition again reproduced the old metal
   exactly (only the width check failed), so the difference is pdngen's
   placement of the pair, not the rebuild.

The third attempt splits the straps in place with odb and passed the
comparison (``6_eco_grid.log``)::

    PDN ECO: 327 M6 straps split in two, 19989 vias replaced by 39103 (0 with no room left)
    ok    VDD M6: 163 shapes before, 326 after, 1499.077 um2 removed, 0.000 um2 added outside
    ok    VDD V56: 6525 shapes before, 12826 after, 138.792 um2 removed, 0.000 um2 added outside
    ok    VDD V67: 6661 shapes before, 9820 after, 420.589 um2 removed, 0.000 um2 added outside
    ok    VSS M6: 164 shapes before, 328 after, 1609.697 um2 removed, 0.000 um2 added outside
    grid_compare: PASS

Every other layer of both nets is unchanged to the square nanometre. The
comparison has six cases in ``tests/checks/run.sh`` (34 cases pass), four
of which it must fail: an M6 strap over 640 nm, new metal outside the old
grid without a signal file, new metal within 0.1 um of a signal wire, and
an unreadable file.

DRC of ``eco3`` passes (``signoff run --only drc -j 4`` on a copy of
``signoff/irl_edge.toml`` that names ``eco3``'s files,
``build/signoff/edge_drc_eco3``, 3,952 s)::

    PASS  drc          3 of 3 items passed, 3952 s
            note: the deck ran on 418 of the die's 2088 windows; --seed draws others

The flow's own drop analysis in the final report moved from 1.14% to
1.15% on VDD and from 1.25% to 1.27% on VSS (``6_report.log`` of ``eco2``
and ``eco3``); sign-off's IR figure is below.

Sign-off of ``eco3``, the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In pieces, each with its own ``--out`` under ``build/signoff``, all on a
copy of ``signoff/irl_edge.toml`` that names ``eco3``'s files (the
committed configuration names them too since commit 863de3c):

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
     - Folder
   * - drc
     - pass (418 of 2,088 windows, 3,952 s)
     - ``edge_drc_eco3``
   * - ir
     - pass: VSS 1.734% (12.1 mV, at ``memory_clock_delay34940``), VDD
       1.543% (10.8 mV); ``eco2`` read 1.67% and 1.52%
     - ``edge_ir_eco3``
   * - routing, lvs
     - pass: routing 6 of 6 (1,676 s, 1.728 m of wire), LVS 7 of 7
       (551 s; the GDS's metal and vias traced to the cells' pins, as
       signoff does for asap7); ``eco2``'s LVS had not been measured
     - ``edge_route_eco3``
   * - lock, size, structure, design, crossings, grid, equiv, placement,
       macros, power, parasitics, corners, levels
     - pass
     - ``edge_pieces_eco3``
   * - slack
     - fail, as ``eco2`` (same cells and signal wires): setup -155.63 ps
       over 1,597 endpoints in func and mbist; output setup -17.5 ps;
       hold -44.2 ps at the fast corner (tile 7's seam inputs) and
       -68.4 ps in shift and capture (ring master ``cfg_kind`` to
       ``cfg_dead``)
     - ``edge_pieces_eco3``
   * - electrical
     - fail: slew 125 pins over 320 ps at the slow corner, worst 448 ps
       (``place22083/A``)
     - ``edge_pieces_eco3``

Setup now misses at 1,597 endpoints where ``eco2``'s run counted 1,521:
that run read the functional constraints of commit 9ce7e34, which cut every
SI check; these cut the core clock's own paths into SI only, so the 32 SI
pins behind the tiles' scan outputs are timed at the functional period.

The constraint audit of ``eco3`` on the present constraints (``signoff run
--only clocks,sdc,constrained,exceptions -j 4``, patience 3,
``build/signoff/edge_audit_eco3``, 7,265 s beside other runs)::

    PASS  exceptions   3 of 3 items passed, 7248 s
    FAIL  clocks       26 of 32 items passed, 7249 s
    PASS  constrained  33 of 33 items passed, 7250 s
    PASS  sdc          41 of 41 items passed, 7265 s
            fail port_skew/func/SS/core_clk: 0.049643 ns (at most 0.04545), u_fabric_io.fab_rx_flit[1209]$_DFF_P_/CLK at 0.7048, mean 0.7544; 54 of 3654 port registers over
            fail slew/func/TT: 106.38 ps (at most 60), g_link[6].u_retry.read_frame[1]$_DFF_P_/CLK; 12 of 12787 pins over

The audit notes the functional SI cut as a false path inside one clock
that needs the project's proof: ``scan_chains.py``, ``chains:enables``
(every SE pin follows ``scan_en`` through buffers; it fails on two
hand-made cases in ``tests/checks/run.sh``).

The project's checks on ``eco3`` pass (``build/checks_eco3.log``):
``slvt.py`` 4,206 of 72,867 cells SLVT (5.8%), ``scan_chains.py`` 32
chains, ``ir_total.py`` 2.011% at peak (tile 0.276% and top 1.734%)
against 2.4%, 2.51% at 1.25 times peak against 3.0%.

Flat timing of ``eco3`` (``scripts/timing/flat_timing.py --top
build/signoff/edge_pieces_eco3 --top-netlist`` the layout's netlist,
``--jobs 2``, ``build/flat_timing/eco3``) reads as ``eco2``'s, with the new
form of the functional SI cut::

    FAIL  FLAT func slow -0.216 -0.033 4114  [637 s]
    FAIL  FLAT func fast 0.000 -0.076 2083  [662 s]
    FAIL  FLAT shift fast 0.000 -0.079 2142  [376 s]
    FAIL  FLAT capture fast 0.000 -0.079 6521  [452 s]
    FAIL  FLAT mbist slow -0.216 -0.033 4114  [663 s]

Across the tile edge: setup -216 ps (``u_row_steer.marker_request[3]`` into
tile 3's ``u_tx_crc.body_q[214]``), hold -22 ps (tile 3's
``u_rx_crc.body[36]`` into the top's ``rx_fields_q[36]``).

Functional constraints: the SI cut in a form the timer can follow
-----------------------------------------------------------------

Commit 30f6887 had narrowed the functional mode's SI cut to
``set_false_path -from [get_clocks core_clk] -to`` the SI pins of the core
clock's registers (12,544 pins). With it, one functional timing session of
the top did not end: a probe was stopped after 4 minutes where the same
session with ``-to`` alone took 53 s, the ECO's hold list in the functional
and BIST modes ran over 15 minutes (a stack sample showed the timer in
``Tag::to_string`` sorting the exception's pin set), and the constraint
audit of ``eco2`` on those constraints (``build/signoff/edge_audit_eco2n``,
started at the beginning of this session) had spent over an hour in its
functional sessions when it was stopped, unfinished, to free the machine.

``constraints/irl_edge/scan_inputs.tcl`` splits the pins: 12,512 SI pins
whose driver, through buffers, inverters and delay cells, is a flop or
latch of the core clock (only the core clock reaches them, so ``-to``
alone cuts the same paths), and 32 driven from a tile's scan output (a
hardened block may launch from any of its clocks), which keep
``-from core_clk``. The functional session then takes 77 s and reads the
same worst slacks as with ``-to`` alone (setup -155.63 ps, hold
-47.12 ps on ``eco3``). The proof that the SI pins are dead in the
functional mode is unchanged (``scan_chains.py``, ``chains:enables``).
``flow.sdc`` keeps its form: the flow times the scan clock there too.

Sizing ECO (variant ``eco4``)
-----------------------------

Cause, from the final layout's sign-off report (``eco2``, func, slow
corner): the two worst setup classes ran through hold delay cells that the
first ECO's hold repair had put on the shared part of a net:
``hold32971`` (HB3, 102.8 ps at the slow corner) on the BIST write enable
into the 32 memories' BIST write registers (setup -155.8 ps), and
``hold41494`` (HB4, 117.6 ps) after the core reset synchroniser, in front
of its whole fanout (-123.4 ps). Through both, hold had over 85 ps to
spare. The row-steering marker requests (-105.7 ps, 280 endpoints) were
slow from size: a SDFHx1 driving 23 fF with a 303 ps edge, and an INVx1
driving a tile's frame body pin with 306 ps. 126 pins were over the slew
limit of 320 ps.

Fix, by hand on the extraction, since ``repair_timing`` on extracted
parasitics crashed the timer (probe ``eco6``):

- size stage: each cell on a path that misses setup goes to a faster
  threshold voltage (footprint and pins kept, so its wires stay), a hold
  delay cell one size down, and a cell on a path missing by over 10 ps one
  drive strength up; each change is kept only if the setup slack through
  the cell improves and its hold slack keeps 15 ps (or what it had). Then
  drivers of pins over the slew limit go one step up. 1,503 threshold
  swaps, 72 delay cells faster, 159 cells sized up, 131 slew drivers:
  1,516 cells changed in place and 203 with a new footprint.
- hold lists: one session per sign-off mode at the fast corner on the
  sized top. Register-to-register misses only: 18 in func and mbist, 25
  in shift, 119 in capture (the ring master's ``cfg_dead`` -68.7 ps, scan
  inputs behind retry and fabric registers). The misses from input ports
  into the tiles' seam pins (627 to 722) and into port registers (138 to
  188) are windows of the port budgets and the tiles' clock, which a delay
  cell would only move; they were left.
- hold fix: 119 register pins got 125 delay cells (62 HB1, 39 HB2, 7 HB3,
  17 HB4, two in a chain where one was not enough), each only where the
  slow-corner delay left setup slack at the functional period.
- route: the 328 new or resized cells legalized with every other cell
  held (largest move 6.7 um, 51.8 um in all), their 779 nets routed again.

The route stage has not yet produced a routed ``eco4``. Three tries:

1. Incremental global route, then detailed route: 0 router violations
   after 33 minutes, but 68 of the hold stage's new nets had never been
   routed (incremental global routing took none of them, since they were
   made in an earlier session), and the script stopped on its open-net
   check without writing the database. During this try the disk filled
   (build folders of old passes, 132 GB in all); the route's log lost its
   lines from then on, and the old folders were removed.
2. The same with each touched net's pin connected again inside the
   incremental window: stopped before detailed routing by the new guide
   check (68 nets without a guide), in five minutes.
3. A full global route after the touched nets' wires are removed (it routes
   only nets without wires: ``GRT-0014 Routed nets: 779``, 11 s, probe
   ``build/probe/grt``), then detailed routing: iterations 0 and 1 left
   4,652 and 458 violations, and the router then stopped on a pin of an
   untouched net without an access point (``DRT-1231``, the SE pin of
   ``g_link[3].u_retry.last_frame[57]``), the trap that the tile's ECO met.

The script now does what the tile's ECO does on that stop: every signal
wire removed and the whole top routed on its guides with fresh pin access
(about an hour on 14 threads, as the first ECO's route), and with
``ECO_ROUTE_ALL=1``, which ``make edge-eco4`` sets, it goes there at once,
since the same inputs stop the same way. A fourth try of this kind was
started at the end of the session (``build/eco4_route4.log``); the
session's end stopped it in its second detailed-routing iteration.

5. The same route again in the next session (``make edge-eco4``, log
   ``build/eco4_route5.log``): the whole top routed on its guides with
   fresh pin access, 29,400 violations after iteration 0 and 0 at the end
   of detailed routing (56 min 24 s on 14 threads, peak 31.2 GB), no
   antenna violation. Two faults of my own in that run, neither in the
   routed database: I edited ``edge_eco_sizing.tcl`` while the run was
   reading it, and OpenROAD, which reads a script as it goes, stopped with
   ``invalid command name "S)"`` just after ``write_db`` of
   ``6_1_fill.odb`` (the two SDC copies that follow were already there from
   an earlier try, and equal ``eco3``'s); and ``make edge-eco4`` without
   ``TILE_VIEWS_TARGET=tile-views`` gave the run the placed tile's Liberty.
   The route reads its cells from the database, not from those files, so
   it is not affected, but the report and GDS steps would have merged the
   placed tile's GDS: they were stopped and run again with the tile's ECO
   views, which every ECO target now passes whatever ``TILE_VIEWS_TARGET``
   says (``orfs_edge_eco`` in ``flow/flow.mk``).

Figures of the size stage, both corners loaded with the flow's
constraints, the sized database read afresh against ``eco3``:

.. list-table::
   :header-rows: 1

   * - 
     - ``eco3``
     - after the size stage
   * - worst setup
     - -155.63 ps
     - -130.91 ps
   * - total negative setup
     - -78,299.8 ps
     - -48,073.5 ps
   * - endpoints missing setup
     - 2,810
     - 1,868
   * - slew report lines over the limit
     - 125
     - 57
   * - worst hold
     - -73.88 ps
     - -73.88 ps

In the ECO session itself the timer read -5,113 ps after the first round,
where a fresh load of the same database reads -130.91 ps: the session's
incremental update after about 1,600 swaps is not to be trusted, and the
figures above are the fresh ones. Sign-off is the measure (below).

Tool traps met, fixed in the script:

- ``insert_buffer`` renames the cell it is given (``eco_hold_1`` came out
  as ``eco_hold_3141972``): the new cells are found by difference.
- The database's names keep their backslashes (``g_link\[2\]...``); read
  as a Tcl list they lose them, and the cell is not found: lines are
  split, not read as lists.
- Reading a path found by ``find_timing_paths -path_delay min`` after a
  setup query crashed the timer (signal 11 in
  ``sta::Properties::getProperty(PathEnd*)``): the paths are read first.

Sign-off of ``eco4``, the final layout
--------------------------------------

Sign-off in pieces of the routed ``eco4`` (a copy of ``signoff/irl_edge.toml``
with ``eco4``'s paths, the form that the committed configuration now has):
``build/signoff/edge_pieces_eco4`` (lock, size, structure, design,
crossings, grid, equiv, placement, macros, power, parasitics, corners,
levels, slack, electrical; 634 s with ``-j 6``), ``edge_ir_eco4``,
``edge_drc_eco4``, ``edge_route_eco4`` (routing and LVS) and
``edge_audit_eco4`` (clocks, sdc, constrained, exceptions).

.. list-table::
   :header-rows: 1

   * - 
     - ``eco3``
     - ``eco4``
   * - setup, func and mbist, slow corner
     - -155.6 ps, 1,597 endpoints
     - -54.9 ps, 618 endpoints (by 7.7 ns in all)
   * - worst setup path
     - BIST write enable into ``ram_bist_we``
     - ``fab_tx_flit[1404]`` into ``u_fabric_io.tx_flit[1404]``
   * - seam output setup
     - -17.5 ps (tile 7)
     - -16.3 ps (tile 7), 105 endpoints
   * - hold, func and mbist, fast corner
     - -44.2 ps (tile 7's seam inputs)
     - -42.7 ps (tile 7's seam inputs)
   * - hold, shift and capture, fast corner
     - -68.4 ps (ring master ``cfg_kind`` to ``cfg_dead``)
     - -43.7 ps (tile 7's seam inputs); the ring master's paths pass
   * - slew over 320 ps, slow / typical / fast
     - 125 / 59 / 49 pins
     - 19 / 2 / 1 pins, worst 476 ps
   * - IR drop VSS / VDD
     - 1.734% / 1.543%
     - 1.734% / 1.538%
   * - DRC (418 windows)
     - pass, 3,952 s
     - pass, 4,254 s
   * - routing, LVS
     - 6 of 6, 7 of 7
     - 6 of 6 (1,405 s), 7 of 7 (622 s)
   * - audit: port skew, clock slew
     - 49.6 ps (54 registers), 106.4 ps (12 pins)
     - 51.3 ps (96 registers), 108.5 ps (12 pins)
   * - cells placed
     - 72,867
     - 72,992

The worst setup path now starts at a fabric input port: its input carries
three HB4 hold delay cells (``hold41698``, ``hold30684``, ``hold30685``,
381 ps at the slow corner) that the main flow's and the first ECO's hold
repair put there against the port's minimum budget of 0 ps, and the
fabric port register is clocked about 130 ps before the mean register
that the budget counts from, the derates included. The worst slew pin,
``u_row_steer.marker_request[0]``'s D at 476 ps at every corner, hangs
on 211 um of wire from the repeater ``wire35052`` (x = 317 um) to the
register (x = 106 um): a wire slew, which no size of its driver mends;
a repeater half way does.

Constraint audit of ``eco4`` (``build/signoff/edge_audit_eco4``, patience
3, 8,020 s, beside DRC and the route of ``eco5``): sdc, constrained and
exceptions pass; clocks stays open: port skew 51.3 ps at the slow corner
against 45.45 ps (96 of 3,654 port registers, the earliest
``u_fabric_io.fab_rx_flit[1209]`` at 704.7 ps against a mean of 756.0 ps;
``eco3`` 49.6 ps over 54) and 45.96 ps at the fast corner (2 registers),
and clock slew 108.5 ps at the typical corner on 12 register clock pins
against 60 ps (``eco3`` 106.4 ps). At the slow corner on ``eco4``'s
extraction (the clock stage of ``eco5`` below, the flow's timer, not
sign-off's), 33 clock drivers have pins over 55 ps: two retry read-clock
leaves, a BUFx24 with 14 and 16 sinks of which four or five sit 15 to
35 um away (110.9 and 98.5 ps), three more leaves (58.5 to 69.1 ps), the
BUFx24 ``wire28500``, which drives a long wire and a TAP data register
beside it (79.7 ps), and 27 memory clock drivers, a BUFx10 up to about
29 um from the memory's clock pins (55.1 to 79.5 ps).

Project checks on ``eco4`` (``build/checks_eco4.log``): SLVT 6.4% (4,676
of 72,992 cells) passes, the 32 scan chains pass, ``ir_total`` 2.010%
passes (2.51% at 1.25 times peak). Final-netlist simulations
(``build/netsim_eco4.log``): the four-state run (every control output known
for 1,000 ns after reset) and BIST through the TAP (all 32 memories pass
March C-, memory 13's planted stuck bit reported, IDCODE read) pass; the
scan shift of the 32 chains (3,209 bits in and out) passes
(``build/scan_eco4.log``).

Flat timing of ``eco4`` (``scripts/timing/flat_timing.py --top
build/signoff/edge_pieces_eco4 --top-netlist`` the layout's netlist,
``--jobs 1`` beside the other runs, ``build/flat_timing/eco4``)::

    FAIL  FLAT func slow -0.104 -0.032 2964  [748 s]
    FAIL  FLAT func fast 0.000 -0.074 2094  [822 s]
    FAIL  FLAT shift slow 0.000 -0.070 710  [418 s]
    FAIL  FLAT shift fast 0.000 -0.076 1905  [469 s]
    FAIL  FLAT capture slow 0.000 -0.070 1816  [510 s]
    FAIL  FLAT capture fast 0.000 -0.076 6449  [503 s]
    FAIL  FLAT mbist slow -0.104 -0.032 2964  [853 s]
    FAIL  FLAT mbist fast 0.000 -0.074 2094  [869 s]

Setup -104 ps (``eco3`` -216 ps) on ``u_fabric_io.tx_flit[1746]`` into
tile 6's ``u_tx_crc.body_q[210]``, across the tile edge; hold -74 ps on
tile 7's seam inputs (``seam_rx_track[2059]`` into
``u_rx_seam.tracks[43]``) and -76 ps in shift and capture on tile 0's
ring-to-core paths (``u_regs.check`` into ``u_control.u_check_sync.stage1``),
its ring pin before its core pin in test. Across the tile edge: setup
-104 ps, hold -35 ps (tile 3's ``u_rx_crc.body[32]`` into the top's
``rx_fields_q[32]``; ``eco3`` -22 ps).

Electrical also fails an item that no pending row or record had named
until now: ``port_buffers``, "4609 ports meet logic with no buffer or pad
between". It failed the same way on ``eco3`` and ``eco2`` (the top's
sign-off runs still on disk), under the
pending row ``irl_edge:electrical:*``, whose reason gave only the slew.
A count on ``eco4``'s database (probe ``build/probe/clk5/ports.tcl``)
gives 2,304 ``seam_rx_track`` inputs and 2,304 ``seam_tx_track`` outputs
wired straight to the tiles' pins, and ``scan_clk`` (``core_clk`` too, in
the count) straight into the clock mux's AO22. The seam ports meet the
tiles by design: the requirements put the seam flops at the tile's pins
inside the seam budget, and each tile pin meets a buffer inside the tile,
whose own ``port_buffers`` passes; a buffer at the top would cost each
seam path its delay in a window that is already short on the end tiles
(below). The clock ports could take a buffer each ahead of the mux. The
item stays open, with this reason, in the pending row.

Seam window of the end tiles: why no tap or line of the present trunk closes it
-------------------------------------------------------------------------------

Probe ``build/probe/seam`` (one session, ``eco3`` with its extraction, the
functional constraints of ``constraints/irl_edge``, ``report_checks
-format full_clock_expanded`` into tracks 0 and 250 of tiles 0, 3 and 7).
Every seam input's budget counts from the mean register's clock
(``g_link[5].u_retry.last_frame[88]``: 808.8 ps at the slow corner with
the late derate, 470.3 ps at the fast corner with the early one), and the
tile's model asks 52.6 to 70.8 ps of setup and 107.5 to 120.2 ps of hold at
its pins. The tiles' core clock pins arrive at:

.. list-table::
   :header-rows: 1

   * - Tile
     - Fed by
     - slow (ps)
     - fast (ps)
     - slow / fast
     - seam setup, track 0 / 250 (ps)
     - seam hold, track 0 / 250 (ps)
   * - 0
     - tap ``core_trunk_0_0_0_1``
     - 463.2
     - 370.6
     - 1.25
     - -6.4 / +11.1
     - -16.9 / -29.2
   * - 3
     - line from ``core_trunk_0_1`` beside the root: source buffer, three HB4 and one HB1, pin buffer
     - 485.4
     - 310.9
     - 1.56
     - +15.9 / +33.3
     - +42.8 / +30.5
   * - 7
     - line from ``core_trunk_1_2``, three repeaters, two HB1
     - 519.1
     - 388.5
     - 1.34
     - +49.6 / +67.0
     - -34.8 / -47.1

Sign-off of ``eco3`` over all 288 tracks: tile 0 setup -29.7 ps and hold
-26.3 ps, tile 7 hold -44.2 ps. Tile 3's window holds with 16 ps or more on
both sides at 485 ps slow and 311 ps fast, on a short line of delay cells.
Its pin needs that mix: the registers' mean path runs through
clock gates and leaf buffers whose delay grows about 1.7 times from the fast
to the slow corner, while wire delay is the same at both corners. The
trunk's long segments to the west end carry about 150 ps of wire at both
corners, so tile 0's tap arrives 60 ps late at the fast corner and 22 ps
early at the slow one. Tile 7's line adds three repeaters and about 65 ps of
wire to the east end (slow / fast 1.33 over the line). Neither can be moved
into the window by delay: a pin needs to lose about 58 ps at the fast corner
while losing at most 34 to 49 ps at the slow one, and every cell removed or
made faster takes 1.3 to 2.5 times as much from the slow corner as from the
fast. The cause is the composition of the path, not its length; a next
pass would feed the end tiles from the trunk's root on a line of cells
with few long wires (a line of BUFx24 every 100 um or so and HB4 cells,
about 1.5 over the whole path), tuned on its own extraction.

Second sizing ECO (variant ``eco5``), a candidate not yet signed off
-------------------------------------------------------------------

``make edge-eco5``: the sizing ECO's stages once more on ``eco4``'s own
extraction, with two additions.

- Clock slew stage (``flow/hooks/edge_eco_clock.tcl``, between size and
  hold): each clock driver of a register or memory clock pin over 55 ps at
  the slow corner (a margin under sign-off's 60 ps at the typical corner)
  gets, if it drives more than two sinks, a twin on the same input net at
  the middle of its sinks over the bar, which take their pins from it, as
  the tree builder splits a leaf; otherwise one drive strength more. On
  ``eco4``'s extraction: 33 drivers, six twins (the two read-clock leaves
  took four and five sinks) and 27 memory clock drivers from BUFx10 to
  BUFx12; 18 nets routed again.
- The hold stage takes register pins that an input port feeds
  (``ECO_HOLD_PORTS=1``) where their setup slack covers the delay cell.

Size stage: 38 threshold swaps, 10 delay cells faster, 16 slew drivers
(129 cells on failing paths). Hold lists on the sized top: 725 endpoints
in func and mbist, 743 in shift, 932 in capture, most of them the end
tiles' seam inputs; 197 register pins got 198 delay cells (56 HB1, 93 HB2,
45 HB3, 4 HB4). Route: 242 cells legalized (largest move 0.8 um), then
every net routed again on its guides (``ECO_ROUTE_ALL``), on 8 threads so
that it fitted in memory beside the sign-off of ``eco4``: 0 violations
after 1 h 32 min, peak 29.0 GB (``build/eco5_route.log``). A first start
on 14 threads was stopped in global routing for that reason.

Sign-off in pieces (``build/signoff/edge_pieces_eco5``, the same checks as
``eco4``'s): the 13 other checks pass; slack and electrical stay open.

.. list-table::
   :header-rows: 1

   * - 
     - ``eco4``
     - ``eco5``
   * - setup, func and mbist, slow corner
     - -54.9 ps, 618 endpoints, 7.7 ns in all
     - -54.9 ps, 597 endpoints, 6.3 ns in all
   * - seam output setup (tile 7)
     - -16.3 ps
     - -16.0 ps
   * - hold, fast corner, func / shift and capture
     - -42.7 / -43.7 ps
     - -41.8 / -43.2 ps
   * - slew over 320 ps, slow / typical / fast
     - 19 / 2 / 1 pins
     - 6 / 1 / 1 pins (the same 476 ps wire)
   * - clock pins over 60 ps at the slow corner (flow's timer, probe
       ``build/probe/clk5/clk2.tcl``), worst
     - 31, 110.9 ps
     - 8, 76.6 ps (a memory's read clock pin behind its BUFx12)

``eco5`` mends the register leaves but not all the memory clock pins, whose
BUFx12 is still about 29 um away; the constraint audit, which judges clock
slew at the typical corner, was not run on it (about 2 h 15 min, which did
not fit before the end of this session). The fabric port registers'
worst setup did not move (-54.9 ps, behind the same three HB4 cells of
earlier hold repairs). The hold stage put delay cells at the
``u_fabric_io.tx_flit`` registers that missed hold on ``eco4``'s
extraction (-10.2 ps at worst), reading +133 ps as the least setup slack
over those pins in its own timer session, where sign-off reads -54.9 ps
at the worst fabric register of the same layout (the cause was found
afterwards, below). Its IR drop passes (VSS 1.735%, VDD
1.542%; ``build/signoff/edge_ir_eco5``), routing (6 of 6, 1,430 s) and LVS
(7 of 7, 680 s) pass (``edge_route_eco5``), and DRC passes (418 windows,
5,116 s, ``edge_drc_eco5``). The constraint audit is what it still lacks
to be weighed against ``eco4`` as the final layout; it was then made the
final layout (below).

Sign-off of the final layout (variant ``eco5``)
-----------------------------------------------

``eco5`` became the final layout in commit 02c0577. A whole
``signoff run signoff/irl_edge.toml -j 4 --record`` was started on it and
stopped after 80 minutes: its DRC and its constraint audit shared the four
cores, two DRC windows and two audit sessions at a time, and at 82 of 418
windows and 2 of 12 audit sessions the run would have ended after this
session. Its finished checks (``build/signoff/irl_edge_whole_eco5_stopped.log``)
agree with the runs below. The final layout's sign-off is therefore three
runs on the same database:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - ``signoff run ... --record --only`` every check but DRC and the
       audit (``build/signoff/irl_edge``, 69 min 40 s)
     - lock, size, structure, design, placement, equiv, crossings, bench,
       grid, coverage, power, macros, parasitics, corners, LVS, IR,
       gatesim, routing, rtl, mutants, levels, goals
     - 22 pass; slack and electrical open; record failed only on its own
       pending row, which had nothing left under it and was removed; 12
       figures written to ``runs/signoff.csv``
   * - DRC (``build/signoff/edge_drc_eco5``, same GDS)
     - drc
     - pass, 418 windows, 5,116 s
   * - constraint audit with ``--record`` (``build/signoff/edge_audit_final``)
     - clocks, sdc, constrained, exceptions
     - sdc, constrained and exceptions pass; clocks open on port skew alone (51.1 ps at the slow corner on 84 port registers, 45.7 and 46.8 ps at the typical and fast corners), its clock slew item passing (``eco4`` 108.5 ps on 12 pins); 4 figures written; 170 min 18 s; record failed on the same pending row

The reference pin in the ECOs' timer sessions
---------------------------------------------

The size stage of both sizing ECOs read the flow's SDC (``6_final.sdc``),
which each ECO copies from the layout that it starts from. Its port budgets
carry the reference pin that ``at_mean_arrival`` chose on the main flow's
layout, ``g_link[4].u_retry.echo_seq[5]``, not the register at the mean of
the layout being timed. A probe on ``eco5`` (``build/probe/s6``, the same
fabric input into ``u_fabric_io.tx_flit[1363]``) reads:

.. list-table::
   :header-rows: 1

   * - Constraints
     - reference register, late arrival at the slow corner
     - setup slack
   * - flow's SDC (``6_final.sdc``)
     - ``g_link[4].u_retry.echo_seq[5]``, 760.6 ps
     - -7.9 ps
   * - ``constraints/irl_edge/func.sdc``, mean measured on this layout
     - ``g_link[5].u_retry.last_frame[88]``, 809.2 ps
     - -56.5 ps
   * - sign-off
     - ``u_fabric_io.fab_rx_flit[80]``, 807.6 ps
     - -54.9 ps

So every port budget in the size stage was about 47 ps easier than sign-off's
on ``eco5`` (the gap on ``eco4`` was not measured). The size stage could not
see the fabric inputs' setup miss, and did not step
their HB4 hold cells down. The +133 ps that the hold stage printed on
``eco4`` was read with the same stale reference, over the port registers
that missed hold, which carry fewer delay cells than the worst setup pin;
how much of the gap each cause makes was not measured. The hold stage's
choices were not affected, since it takes each pin's setup slack as the
least over the modes' own constraints and the flow's SDC.

Third sizing ECO (variant ``eco6``)
-----------------------------------

``make edge-eco6`` runs the stages of ``eco5`` on ``eco5``'s extraction
with two changes: the size stage reads the functional constraints
(``ECO_TIMING_SDC``), so that it times against this layout's mean register
as sign-off does, and a pin still over the slew limit at the end of a wire
of 100 um or more gets a buffer midway (``ECO_SLEW_SPLIT``). Its stages up
to the route ran in this session (``build/eco6_size.log``,
``build/eco6_clock.log``, ``build/eco6_hold.log``):

- size: the session read -56.5 ps before any change (sign-off -54.9 ps);
  92 threshold swaps, 268 delay cells one size down, one cell sized up,
  four slew drivers; -21.9 ps after, which is tile 0's seam inputs (see
  ``edge_seam_window.rst``), TNS -7,563 to -4,357 ps;
- slew: ``eco_slew_repeater_0`` midway on the 245 um of ``net35051`` to
  ``u_row_steer.marker_request[0]``;
- clock: 17 memory clock drivers one size up (pins over 55 ps at the slow
  corner, worst 76.6 ps);
- hold: 609 to 795 endpoints a mode miss hold at the fast corner, nearly
  all seam inputs; 110 register pins got a delay cell (93 HB1, 14 HB2, 3 HB3).

Route: every net routed again on its guides on 8 threads, 0 violations
after 1 h 47 min 50 s, peak 29.3 GB (``build/eco6_route.log``), beside the
final layout's constraint audit. Sign-off's slack and electrical on it
(``build/signoff/edge_pieces_eco6``, a copy of the configuration with the
layout's paths changed): setup -28.2 ps over
543 endpoints, TNS 4.71 ns (``eco5`` -54.9 ps over 597, 6.31 ns). The 89
fabric inputs' misses are gone; outside the seam only three tile pins
(-13.0 ps) and two memory pins (-6.3 ps) miss setup, and the worst is a seam
input of tile 0, which moved from -20.3 to -28.2 ps with the route. Hold
-27.3 ps at the slow corner (218 seam inputs) and -42.8 ps at the fast
corner (-45.0 ps in shift and capture), seam outputs -16.6 ps. Slew: 6 pins
over at the slow corner only, worst 331.7 ps; the 474 ps wire is mended and
the typical and fast corners pass. ``port_buffers`` fails as before. DRC,
IR, routing, LVS and the constraint audit were not run on it then; the
next section has them.

Sign-off of ``eco6``, the final layout
--------------------------------------

``eco6`` became the final layout (``EDGE_FINAL``, the sign-off
configuration, ``make signoff`` and the scan flush; commit 31e46e7) once
the first two of its three sign-off runs had passed what they judge. All
three ran side by side on one database with ``-j 4``:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
     - Time
   * - ``build/signoff/irl_edge`` (``--record``)
     - every check but DRC and the audit
     - 22 pass; slack and electrical open; 12 figures in ``runs/signoff.csv``
     - 71 min 47 s
   * - ``build/signoff/edge_drc_eco6``
     - DRC
     - pass, 418 windows
     - 5,776 s
   * - ``build/signoff/edge_audit_eco6`` (``--record``)
     - clocks, sdc, constrained, exceptions
     - sdc, constrained, exceptions pass; clocks open on port skew alone;
       4 figures in ``runs/signoff.csv``
     - 10,649 s

Against ``eco5``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``eco5``
     - ``eco6``
   * - setup, slow corner
     - -54.9 ps, 597 endpoints (89 fabric inputs)
     - -28.2 ps, 543 endpoints (538 seam inputs, 3 tile frame pins, 2 memory address pins)
   * - hold, fast corner (func; shift)
     - -41.8 ps; -43.2 ps
     - -42.8 ps; -45.0 ps
   * - seam outputs, setup
     - -16.0 ps (101)
     - -16.6 ps (108)
   * - slew over 320 ps
     - 6 pins slow, 1 typical, 1 fast; worst 474 ps
     - 6 pins slow only; worst 331.7 ps
   * - port skew (slow; typical; fast)
     - 51.1 ps (84); 45.7 ps (1); 46.8 ps (25)
     - 49.1 ps (48); pass; 46.0 ps (2)
   * - IR drop (VSS; VDD), ``ir_total``
     - 1.735%; 1.542%; 2.012%
     - 1.767%; 1.542%; 2.043%
   * - flat timing: setup; hold; hold in test; across the edge
     - -105; -74; -88 to -91; -105 and -13 ps
     - -110; -73; -69 to -76; -110 and -16 ps

The project's checks on ``eco6``: SLVT 6.5% of 73,307 cells, the 32 scan
chains and ``ir_total`` pass (``build/checks_eco6_part.log``, run piece by
piece while the record run held the cores); the four-state and BIST
netlist simulations pass (``build/netsim_eco6.log``); the scan flush
shifts 3,209 bits through all 32 chains (``build/scan_eco6.log``). Flat
timing ran one session at a time (``build/flat_timing/eco6``).
