Top ECO on the routed fifth pass
===============================

Run ``flow/irl_edge`` variant ``eco`` (``make edge-eco``, script
``flow/hooks/edge_eco.tcl`` with ``edge_tile_pin_lines.tcl`` and
``edge_port_skew.tcl``, commit 9aeaab2 and the fixes after it), on the routed
fifth pass (variant ``base``) and the views of the signed-off tile. Repair
stage with eight threads, detailed routing with fourteen.

Why an ECO, and why on a fresh global route
-------------------------------------------

The fifth pass missed setup by 241.5 ps (row-steering selects into the
tiles' frame body pins), 281 pins were over the slew limit, and the tile
pin lines sat 40 to 65 ps early at the slow corner, because they had been
tuned on the placement estimate. A full pass takes about four and a half
hours (the global-route stage alone took 2 h 50 min in the fifth pass), so
the fixes were made on the routed layout.

Three probes decided how (``build/probe/eco6``, not committed):

- A global route on the routed layout routes nothing (``GRT-0014 Routed
  nets: 0``, the nets count as routed by their wires), and a global-route
  estimate then stops on the first net whose guide misses a pin
  (``RSZ-0074 ... found route to 19 pins, expected 20``). With every signal
  wire removed first, the global route takes 5 minutes and reads setup at
  -150.9 ps where extraction reads -190.1 ps on the same netlist, and hold at
  -188.99 ps where extraction reads -62.13 ps: global-route parasitics differ
  most on the clock nets, so a repair on them alone would put hold buffers
  where the routed layout needs none.
- Sizing on the extraction alone (``repair_timing -sequence
  sizeup,swap,vt_swap`` with no estimate) stopped the timer with a
  segmentation fault.
- The fifth pass's own repair after global routing ran outside incremental
  routing, so every net it changed was timed on the placement estimate; the
  next global route put setup back from -61 ps to -220 ps.

The ECO therefore removes every signal wire, routes globally afresh, and
reads the extraction again over the global-route estimate: the repair then
times every net that it does not change on its extracted parasitics and
every net that it changes on its incremental global route. Read this way the
timer gives the extraction's figures exactly (setup -241.49 ps, hold
-62.13 ps, before any change). The unchanged nets are routed again in
detail on guides from the same global router, so their extraction should
stay close; the sign-off of the routed result is the measure.

Tool traps met on the way, each fixed in the script:

- ``EST-0104`` (inconsistent parasitics state) at the first repair after
  cells had been swapped, also when swapped in the database rather than by
  ``replace_cell``, and also after a new global-route estimate; a placement
  estimate clears the pending nets, so the script estimates for placement,
  then for global routing, then reads the extraction (``eco_parasitics``).
- ``EST-0005`` on a database read back: the router does not take the saved
  guides back as routes, so a resumed repair routes globally again with the
  same settings.
- A segmentation fault in ``PathExpanded`` when paths found before a cell
  swap were read after it: the delay-cell step collects its cells first.

What the repair stage does
--------------------------

1. Clock drivers of clock pins over 65 ps at the slow corner go up a size
   while any stays over (33 drivers, then 32 again): the 32 memories' clock
   buffers and the TAP register's leaf.
2. Lines for the end tiles: tiles 0 and 7 stood on their taps and missed
   seam setup by 42 ps. Each gets a line, like its neighbour's, from the
   trunk buffer at depth 2 (``core_trunk_0_2`` and ``core_trunk_1_2``, and
   the ring trunk's), with two delay cells; one tap buffer that fed only a
   ring pin is removed.
3. Every line is tuned on the routed parasitics (delay cells swapped among
   four sizes, two rounds); the lines of tiles 3 and 4, whose cells were all
   at the largest size and still early, get a fourth cell and are tuned
   again.
4. Fabric register clock leaves more than 42 ps early get a delay cell in
   front of their buffer (a smaller leaf buffer made them earlier, since it
   loads its parent less): 387 clock pins on 35 leaves, then 191 on 12, 66
   on 6 and 33 on 3 over four rounds (56 delay cells).
5. Delay cells on paths that miss setup step down a size while every path
   through them keeps the hold margin (55 cells).
6. Inside incremental routing: slew repair (742 buffers in 722 nets),
   setup repair (50% of the violating endpoints, 10 ps margin: 473 cells
   resized, 48 buffers, 4 clones), hold repair (223 buffers), legalization of
   the new and changed cells only (1,892 cells moved, at most 5.1 um), and
   the end of incremental routing.

.. list-table:: Tile flops against the top registers' mean (ps)
   :header-rows: 1

   * - Tile
     - Fifth pass routed, slow
     - Fast
     - ECO after repair, slow
     - Fast
   * - 0
     - -12.3 (tap)
     - -4.7
     - +39.2
     - -26.9
   * - 1
     - +2.1
     - -23.0
     - +16.5
     - -15.4
   * - 2
     - -16.6
     - -56.3
     - +36.9
     - -26.8
   * - 3
     - -27.3
     - -77.4
     - +16.7
     - -55.7
   * - 4
     - -29.9
     - -77.5
     - +26.0
     - -51.5
   * - 5
     - -9.9
     - -51.6
     - +45.1
     - -23.6
   * - 6
     - -6.0
     - -29.5
     - +27.6
     - -12.2
   * - 7
     - -12.9 (tap)
     - -2.7
     - +32.7
     - -25.4

The window at offset zero (fourth pass) asks for +27 ps or more at the slow
corner and -12 ps or less at the fast corner. Tiles 1 and 3 stay about
10 ps short on the setup side and tile 6 about 0 ps on the hold side: their
lines cannot move more between corners from where they start.

.. list-table:: Repair stage, timed on the extraction with the repair's nets on their global route (ps, flow constraints, slow and fast corners together)
   :header-rows: 1

   * - Step
     - Setup
     - Hold
     - Setup TNS
   * - Routed fifth pass
     - -241.5
     - -62.1
     - -92,222
   * - Clock drivers sized, lines built, tuned, fabric leaves delayed
     - -189.6
     - -62.1
     - -47,494
   * - Delay cells stepped down
     - -189.6
     - -62.1
     - -46,891
   * - Slew repaired
     - -160.1
     - -62.1
     - -38,843
   * - Setup repaired
     - -130.7
     - -62.1
     - -1,782
   * - Hold repaired, legalized
     - -130.7
     - -24.9
     - -2,036

The worst setup after repair, -130.7 ps, is a shift path from tile 4's
``scan_out[0]`` into a retry BIST flag's SI pin, timed at the functional
period because the flow's constraints leave the enable free; sign-off's
functional modes no longer time SI pins (commit 9ce7e34: every SE pin follows
``scan_en``, which those modes hold at 0). The worst hold left, -24.9 ps, is
a seam input of tile 5.

Routed, and measured by sign-off
--------------------------------

Detailed routing went from 29,400 violations to 0 in 54 minutes with
fourteen threads (29 GB). Sign-off in pieces on the routed ECO
(``signoff run signoff/irl_edge.toml --only lock,design,size,structure,placement,equiv,macros,parasitics,corners,power,crossings,grid,slack,electrical,levels``,
copied to ``build/signoff/edge_eco1_first``): every piece but slack and
electrical passes.

.. code-block:: text

   fail setup/func/SS: -0.15974 ns, u_row_steer.marker_request[3]$_SDFF_PN0_/QN to g_link[3].u_tile/frm_tx_body[214]; 2118 of 22177 endpoints miss
   fail output_setup/func/SS: -0.1655 ns, g_link[0].u_tile/seam_tx_track[198] to seam_tx_track[198]; 576 of 4167 endpoints miss
   fail hold/func/FF: -0.13115 ns, seam_rx_track[250] to g_link[0].u_tile/seam_rx_track[250]; 1474 of 22138 endpoints miss
   fail hold/shift/SS: -0.17876 ns, seam_rx_track[250] to g_link[0].u_tile/seam_rx_track[250]; 923 of 34900 endpoints miss
   fail slew/func/SS: 126 pins over; worst place22083/A 0.4482 ns (at most 0.32)

Setup inside the top improved from -241.5 ps (3,624 endpoints) to
-159.7 ps (2,118), and slew from 281 pins over to 126, but the lines came
out far from where the repair stage had put them:

.. list-table:: Tile flops against the top registers' mean, routed ECO (ps)
   :header-rows: 1

   * - Tile
     - Repair stage, slow
     - Fast
     - Routed, slow
     - Fast
   * - 0
     - +39.2
     - -26.9
     - +201.7
     - +106.9
   * - 1
     - +16.5
     - -15.4
     - +19.0
     - -12.8
   * - 2
     - +36.9
     - -26.8
     - +24.7
     - -35.8
   * - 3
     - +16.7
     - -55.7
     - -26.9
     - -79.7
   * - 4
     - +26.0
     - -51.5
     - -18.9
     - -78.0
   * - 5
     - +45.1
     - -23.6
     - +37.7
     - -29.9
   * - 6
     - +27.6
     - -12.2
     - +43.1
     - -0.7
   * - 7
     - +32.7
     - -25.4
     - +157.0
     - +76.8

Cause: reading the extraction again over the global-route estimate left
every net that the extraction does not cover with no wire at all, not with
its estimate. The new lines of tiles 0 and 7 (three repeaters over about
300 um each) were tuned as if they had no wire and came out about 150 ps
late; the added cells of tiles 3 and 4 were tuned on nets that had none
either. The tiles' seam inputs then missed hold by up to 176 ps (tiles 0
and 7) and setup by up to 63 ps (tiles 3 and 4). The repair's own changes
were timed on their incremental global route and are not affected.

Second ECO: lines on the routed ECO's own extraction
-----------------------------------------------------

``make edge-eco2`` (``flow/hooks/edge_eco_lines.tcl``, variant ``eco2``)
reads the routed ECO with its own extraction, puts tile 0 back on its taps
(on that extraction the tap gives -4.3 ps slow and +2.5 ps fast, the line
with its smallest cells about +52 and +24 ps), keeps tile 7's line (its tap
would give -52.0 and -36.3 ps, the line +64.2 and +24.9 ps), tunes every
line in three rounds, legalizes the swapped cells and routes only the 43
changed nets again.

.. list-table:: Tile flops against the mean after the second ECO's tuning, on the first ECO's extraction (ps)
   :header-rows: 1

   * - Tile
     - Slow
     - Fast
     - Ring pin from the core pin in test, slow and fast
   * - 0 (tap)
     - -4.3
     - +2.5
     - -66.4, -54.6
   * - 1
     - +18.5
     - -13.1
     - +0.3, -7.9
   * - 2
     - +39.9
     - -27.0
     - +5.2, -2.4
   * - 3
     - +31.9
     - -50.1
     - -1.2, -7.8
   * - 4
     - +33.8
     - -50.8
     - -13.4, -3.8
   * - 5
     - +37.1
     - -30.2
     - +6.1, +7.5
   * - 6
     - +23.3
     - -10.7
     - +6.1, +6.6
   * - 7
     - +64.2
     - +24.9
     - +9.3, +9.3

Sign-off of the second ECO (the final layout)
---------------------------------------------

The incremental route went from 346 violations to 0 in five iterations
(about 40 minutes with fourteen threads; each iteration sweeps the whole
die). ``signoff run signoff/irl_edge.toml --only
lock,design,size,structure,placement,equiv,macros,parasitics,corners,power,crossings,grid,slack,electrical,levels``
(``build/signoff/irl_edge``): 13 pass, slack and electrical open.

.. code-block:: text

   fail setup/func/SS: -0.15576 ns, u_mbist.mem_we$_SDFF_PN0_/QN to g_link[7].u_retry.ram_bist_we$_DFF_P_/D; 1521 of 22177 endpoints miss, by 38.55 ns in all
   fail output_setup/func/SS: -0.019634 ns, g_link[7].u_tile/seam_tx_track[198] to seam_tx_track[2214]; 175 of 4167 endpoints miss
   fail hold/func/FF: -0.044316 ns, seam_rx_track[2266] to g_link[7].u_tile/seam_rx_track[250]; 784 of 22138 endpoints miss
   fail hold/shift/FF: -0.068491 ns, u_ring_master.cfg_kind[1]$_DFF_P_/QN to u_ring_master.cfg_dead[3]$_SDFFE_PN0P_/D; 917 of 34900 endpoints miss
   fail slew/func/SS: 126 pins over; worst place22083/A 0.4482 ns (at most 0.32)
   figures: placed_cells=72867 cell_area_um2=11149 power_mw=530.91 setup_slack_ns=-0.15576 hold_slack_ns=-0.068491

.. list-table:: Seam inputs by tile, sign-off of the final layout (ps, worst and endpoints below zero)
   :header-rows: 1

   * - Tile
     - Setup, slow
     - Hold, fast
     - Fifth pass, setup and hold
   * - 0 (tap)
     - -29.7 (229)
     - -26.3 (288)
     - -42.3, -10.1
   * - 1
     - -18.4 (141)
     - -2.2 (6)
     - -31.6, met
   * - 2
     - +4.3
     - +7.4
     - -51.0, met
   * - 3
     - -7.5 (31)
     - +33.4
     - -63.2, met
   * - 4
     - -4.3 (8)
     - +33.9
     - -65.0, met
   * - 5
     - -2.0 (4)
     - +13.2
     - -44.6, met
   * - 6
     - -11.7 (66)
     - -6.5 (47)
     - -39.1, met
   * - 7 (line)
     - +26.4
     - -44.3 (288)
     - -42.7, -12.0

The functional hold misses of the fifth pass on SI pins (-62.1 ps) are no
longer timed (commit 9ce7e34). What stays, by class:

- setup, 1,521 endpoints: the BIST write enable, one register for 32
  memories (review R23), the row-steering marker requests into the tiles'
  frame body pins, the core reset synchroniser's fanout, and retry writes
  into the memories;
- hold: the seam inputs of tiles 0 and 7 at the fast corner (the window
  at each tile's own offset, review R19), and ring-to-core paths of the ring
  master in shift and capture (-68.5 ps);
- slew: 126 pins; the first ECO's slew repair was timed on the fifth pass's
  extraction, and the nets routed again came out longer.

The project's checks on the final layout: ``slvt.py`` passes (5.8% of
72,867 cells) and ``scan_chains.py`` passes with ``chains:enables`` (32
chains).

IR drop of the final layout (``signoff --only ir``, ``build/signoff/edge_ir_eco2``, 50 minutes on a loaded machine):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3029 s
   drop/VDD: 1.5186 % (at most 2), 10.6 mV at long_leaf28844 (1054.08, 114.75)
   drop/VSS: 1.667 % (at most 2), 11.7 mV at memory_clock_delay34940 (31.698, 128.52)
   PASS ir_total: 1.943% (13.60 mV) at peak power against 2.4% (16.8 mV of 700 mV), so 2.43% at 1.25 times peak against 3.0%

Runs lost to memory: with DRC, the constraint audit, IR, the routing and
LVS check, flat timing (four sessions) and a CI run on the machine at once,
the kernel's out-of-memory killer ended a flat timing session, a 10 GB
python process and a 10 GB openroad process; the routing and LVS run ended
with no verdict, and four flat timing sessions ran past their 30-minute
limit. Both are to be run again on a quieter machine.

DRC of the final layout (``signoff --only drc -j 4``, ``build/signoff/edge_drc_eco2``, 102 minutes on a loaded machine):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 6125 s
         fail rule/M6.W.2: 88 of 'Max. vertical width of M6 : 640nm' at (575.78, 126.28) in irl_edge, (575.97, 127.43) in irl_edge, (575.78, 131.68) in irl_edge and 85 more; stock blocks have none
         note: the deck ran on 418 of the die's 2088 windows; --seed draws others

Cause: the fifth pass's grid (``flow/hooks/edge_pdn.tcl``) widened the
core's M6 straps to 1.056 um to share the M8 mesh's horizontal current,
above the rule's 640 nm. The fifth pass's own DRC was stopped before it
reached them; the fourth pass, with narrower M6, passed. The ECOs did not
touch the grid. Fix for the next pass: M6 at 640 nm or less (two straps
where one stood) and the drop measured again (1.67% now against 2.0%).

Flat timing of the final layout (``scripts/timing/flat_timing.py --jobs 2``, ``build/flat_timing/eco2``, on the sign-off runs' netlists and extraction of both levels):

.. code-block:: text

   FAIL  FLAT func slow -0.216 -0.032 4057  [526 s]
   FAIL  FLAT func fast 0.000 -0.074 2020  [547 s]
   FAIL  FLAT shift slow 0.000 -0.072 822  [420 s]
   FAIL  FLAT shift fast 0.000 -0.079 2175  [420 s]
   FAIL  FLAT capture slow 0.000 -0.073 1833  [459 s]
   FAIL  FLAT capture fast 0.000 -0.079 6433  [472 s]
   FAIL  FLAT mbist slow -0.216 -0.032 4057  [595 s]
   FAIL  FLAT mbist fast 0.000 -0.074 2020  [600 s]
   FLAT TIMING FAIL

- Setup, -216 ps: ``u_row_steer.marker_request[3]`` into tile 3's transmit
  CRC body register, the same class as the top's own setup miss.
- Hold at the fast corner, -74 ps: tile 7's seam inputs.
- Hold in shift and capture, -79 ps: tile 0's ring-to-core path
  (``u_regs.check`` to ``u_control.u_check_sync.stage1``). Back on its tap,
  tile 0's ring pin arrives 55 to 66 ps before its core pin in test (the
  second ECO's line report), and the tile keeps 6.7 ps of hold there.
- Across the tile edge: setup -216 ps (above), hold -22 ps at the fast
  corner from tile 3's receive CRC into the retry's field register.

Constraint audit of the final layout (``signoff --only clocks,sdc,constrained,exceptions -j 4``, patience 3, ``build/signoff/edge_audit_eco2``, 142 minutes on a loaded machine), on the constraints of commit 9ce7e34:

.. code-block:: text

   OPEN  clocks       26 of 32 items passed, 8490 s
         fail port_skew/func/SS/core_clk: 0.049683 ns (at most 0.04545), u_fabric_io.fab_rx_flit[1209]$_DFF_P_/CLK at 0.7049, mean 0.7546; 55 of 3654 port registers over
         fail slew/func/TT: 106.39 ps (at most 60), g_link[6].u_retry.read_frame[1]$_DFF_P_/CLK; 12 of 12787 pins over
   FAIL  exceptions   1 of 3 items passed, 8490 s
         fail reasons: 1 of 27 exceptions have no reason (...): set_max_delay at constraints/irl_edge/test.tcl:38
         fail paths: 1 of 35 exceptions match no path in any mode: set_false_path at constraints/irl_edge/test.tcl:20
   FAIL  constrained  31 of 33 items passed, 8490 s
         fail crossings/func: core_clk to ring_clk: no bound on the paths to u_ring_master.cfg_kind[2]$_DFF_P_/SI, ... ring_clk to core_clk: no bound on the paths to g_link...
   PASS  sdc          41 of 41 items passed, 8505 s

The fabric leaves delayed by the first ECO took port skew from 55.2 ps over
410 registers to 49.7 ps over 55, and the sized memory clock buffers took
clock slew from 38 pins to 12. The cut of every SI check removed the bound
of clock crossings into SI pins, and the capture-mode cut matched no path;
commit 30f6887 narrows the cut to the core clock's own paths into its
registers' SI pins and takes the capture cut out (``make early-edge``
passes). That version has not been audited: the audit takes over two
hours.
