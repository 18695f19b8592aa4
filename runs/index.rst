Runs
====

RTL freeze
----------

The RTL is frozen at commit 6292fb6, the fix of review finding R17. The
top's second pass is built from it; the tile's RTL has not changed since
commit 8455cb1, and both passes of the tile are built from that RTL. A later
change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, and is recorded here with it.

Run table
---------

Every row is one run of the flow, named by its work folder under ``build/``.
Timing is setup at the slow corner with 5% OCV and 30 ps uncertainty; hold
is at the fast corner. Figures of routed runs come from ``signoff run``;
the others from the flow. What a run did not reach is marked n/m.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``flow/irl_tile`` first
     - tile
     - placement
     - -155.4
     - -5339.7
     - n/m
     - n/m
     - n/m
     - 5740 (synthesis)
     - `Tile placed timing <tile_placed_timing.rst>`_
   * - ``tilefix/base``
     - tile
     - placement
     - -109.0
     - -2302.5
     - n/m
     - n/m
     - n/m
     - 5819.3
     - `Tile placed timing <tile_placed_timing.rst>`_
   * - ``tilefix/fix2``
     - tile
     - global route
     - +58.7
     - 0
     - n/m
     - 0
     - n/m
     - 5814.5
     - `Tile placed timing <tile_placed_timing.rst>`_
   * - ``flow/irl_tile``
     - tile
     - placement
     - +37.3
     - 0
     - n/m
     - n/m
     - n/m
     - 5812.4
     - this table
   * - ``flow/irl_edge`` first
     - top
     - detailed placement failed
     - -156.1 (during repair)
     - -3609.3
     - n/m
     - n/m
     - n/m
     - n/m
     - `Top placement <edge_placement.rst>`_
   * - ``flow/irl_edge`` 75 um band, trial route
     - top
     - placement, trial global route
     - n/m
     - n/m
     - n/m
     - 0
     - n/m
     - n/m
     - `Top placement <edge_placement.rst>`_
   * - ``flow/irl_tile`` first routed pass
     - tile
     - GDS, whole sign-off
     - -14.7
     - -62.6
     - -1.4
     - 0
     - 0
     - 7925.3
     - `Tile to GDS <tile_routed.rst>`_
   * - ``flow/irl_tile`` second pass (variant ``pass2``, now ``base``)
     - tile
     - GDS, whole sign-off
     - -1.4
     - -1.4
     - -1.7
     - 0
     - 0
     - 7924.7
     - `Tile to GDS <tile_routed.rst>`_
   * - ``flow/irl_edge`` commit a133f45
     - top
     - placement
     - -26.5
     - -273.9
     - n/m
     - n/m
     - n/m
     - n/m
     - `Top placement <edge_placement.rst>`_
   * - ``flow/irl_edge`` commit a133f45, tree
     - top
     - clock tree, global route
     - -69.5
     - n/m
     - -177.9
     - 0
     - n/m
     - n/m
     - `Top clock tree <edge_clock_tree.rst>`_
   * - ``flow/irl_edge`` commit a133f45, routed
     - top
     - GDS, sign-off without drc
     - -279
     - -152,500
     - -132
     - 0
     - 0 (router)
     - n/m
     - `Top to GDS <edge_routed.rst>`_
   * - ``flow/irl_edge`` commit a133f45, routed, whole sign-off
     - top
     - GDS, whole sign-off
     - -279
     - -150,500
     - -201
     - 0
     - 0
     - 10,197.8
     - `Top to GDS <edge_routed.rst>`_
   * - ``flow/irl_edge`` second pass (commit 6292fb6 RTL), tree
     - top
     - clock tree
     - -67.1
     - n/m
     - -54.8
     - n/m
     - n/m
     - n/m
     - `Top clock tree <edge_clock_tree.rst>`_
   * - ``flow/irl_edge`` second pass, global route
     - top
     - global route, slew repair
     - -337.1
     - n/m
     - -167.4
     - 0
     - n/m
     - n/m
     - `Top clock tree <edge_clock_tree.rst>`_
   * - ``flow/irl_edge`` variants ``skew`` and ``skew2``
     - top
     - clock tree trials, stopped
     - -161 (before repair)
     - n/m
     - -217.6 (before repair)
     - n/m
     - n/m
     - n/m
     - `Top clock tree <edge_clock_tree.rst>`_
   * - ``tile_eco`` variant ``eco``, three runs
     - tile
     - ECO route stopped (DRT-1231)
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - `Tile ECO <tile_eco.rst>`_
   * - ``flat_timing/pass2``
     - both
     - flat timing, every mode
     - -317
     - n/m
     - -456
     - n/m
     - n/m
     - n/m
     - `Flat timing <flat_timing.rst>`_
   * - ``flow/irl_tile`` third pass
     - tile
     - GDS, sign-off
     - -7.9
     - -7.9
     - +3.8
     - 0
     - pass
     - 8,169
     - `Tile third pass <tile_third_pass.rst>`_
   * - ``flow/irl_tile`` variant ``eco`` on the third pass, first run
     - tile
     - ECO routed; sign-off fails on slew (52 pins of one net up to 352 ps)
     - pass
     - 0
     - pass
     - 0
     - pass
     - n/m
     - `Tile ECO <tile_eco.rst>`_
   * - ``flow/irl_edge`` variant ``trunk``
     - top
     - clock tree trials on the second pass's placement, no repair
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - `Top clock tree <edge_clock_tree.rst>`_
   * - ``flow/irl_edge`` variant ``p3trial``
     - top
     - whole flow to the tree on the second tile's views; global route stopped (RSZ-3006)
     - -23.5 (after the tree)
     - n/m
     - -42.5 (after the tree)
     - n/m
     - n/m
     - n/m
     - `Top clock tree <edge_clock_tree.rst>`_
   * - ``flow/irl_edge`` variant ``pass3``
     - top
     - global route (not routed)
     - -243.7
     - n/m
     - -112.4
     - 0
     - n/m
     - n/m
     - `Top clock tree <edge_clock_tree.rst>`_
   * - ``flow/irl_tile`` variant ``eco`` on the third pass, third run
     - tile
     - ECO routed, SIGNOFF PASS
     - +5.3
     - 0
     - +5.9
     - 0
     - pass
     - 8,170
     - `Tile ECO <tile_eco.rst>`_
   * - ``flow/irl_edge`` fourth pass (variant ``base``), attempt 4 at global route
     - top
     - routed (0 router violations), sign-off in pieces without DRC and the constraint audit
     - -118.6
     - -34,900
     - -42.8
     - 0
     - n/m
     - n/m
     - `Top fourth pass <edge_fourth_pass.rst>`_
   * - ``flow/irl_edge`` fifth pass (variant ``base``), tile pin lines and a new grid
     - top
     - routed (0 router violations), sign-off in pieces without DRC and the constraint audit
     - -241.5
     - -121,100
     - -47.4 (-62.1 at the slow corner)
     - 0
     - n/m
     - n/m
     - `Top fifth pass <edge_fifth_pass.rst>`_
   * - ``flow/irl_edge`` variant ``eco``: first ECO on the routed fifth pass
     - top
     - routed again (0 router violations), sign-off in pieces without DRC and the constraint audit
     - -159.7
     - -81,500
     - -131.1 (-176.2 at the slow corner; end tiles' seam inputs)
     - 0
     - n/m
     - n/m
     - `Top ECO <edge_eco.rst>`_
   * - ``flow/irl_edge`` variant ``eco2``: second ECO, lines on the first ECO's extraction (final layout)
     - top
     - 43 nets routed again (0 router violations), sign-off in pieces
     - -155.8
     - -38,600
     - -44.3 (-68.5 in shift and capture)
     - 0
     - see `Top ECO <edge_eco.rst>`_
     - 11,149
     - `Top ECO <edge_eco.rst>`_
   * - ``flow/irl_edge`` variant ``eco3``: grid ECO, the core's M6 straps split
     - top
     - grid changed only (no signal wire touched), sign-off in pieces
     - -155.6
     - -39,700
     - -44.2 (-68.4 in shift and capture)
     - 0
     - pass (418 windows)
     - 11,149
     - `Top grid and sizing ECOs <edge_eco_grid_sizing.rst>`_
   * - ``flow/irl_edge`` variant ``eco4``: sizing ECO on ``eco3``'s extraction, every net routed again (final layout before ``eco5``)
     - top
     - GDS (0 router violations, fifth route try), sign-off in pieces
     - -54.9
     - -7,745
     - -42.7 (-43.7 in shift and capture)
     - 0
     - pass (418 windows)
     - 11,163
     - `Top grid and sizing ECOs <edge_eco_grid_sizing.rst>`_
   * - ``flow/irl_edge`` variant ``eco5``: second sizing ECO on ``eco4``'s extraction, clock slew stage, every net routed again (final layout before ``eco6``)
     - top
     - GDS (0 router violations, 8 threads), sign-off in three runs (every check but DRC and the audit, DRC, audit)
     - -54.9
     - -6,309
     - -41.8 (-43.2 in shift and capture)
     - 0
     - pass (418 windows)
     - 11,181
     - `Top grid and sizing ECOs <edge_eco_grid_sizing.rst>`_, `Seam window <edge_seam_window.rst>`_
   * - ``flow/irl_edge`` variant ``eco6``: third sizing ECO on ``eco5``'s extraction, timed against its own mean register (final layout before ``eco9``)
     - top
     - GDS (0 router violations, 8 threads), sign-off in three runs (every check but DRC and the audit with ``--record``, DRC, audit with ``--record``)
     - -28.2
     - -4,711
     - -42.8 (-45.0 in shift and capture)
     - 0
     - pass (418 windows)
     - 11,189
     - `Top grid and sizing ECOs <edge_eco_grid_sizing.rst>`_, `Trunk on the upper layers <edge_trunk_layers.rst>`_
   * - ``flow/irl_edge`` variant ``eco7``: trunk ECO on ``eco6``, 90 trunk nets routed on M6 and M7, every net routed again
     - top
     - GDS (0 router violations, 8 threads); sign-off's slack and electrical only: worse than ``eco6`` (slew 153 pins), not carried on
     - -72.2
     - -4,522
     - -82.2 (-82.9 in shift and capture)
     - 0
     - n/m
     - n/m
     - `Trunk on the upper layers <edge_trunk_layers.rst>`_
   * - ``flow/irl_edge`` variant ``eco8``: lines retuned on ``eco7``'s extraction with per-tile windows
     - top
     - stopped: the incremental route stopped on DRT-1231 at an untouched pin, its route of every net stopped for time; no database
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - `Trunk on the upper layers <edge_trunk_layers.rst>`_
   * - ``flow/irl_edge`` variant ``eco9``: threshold-voltage ECO on ``eco6``, every clock cell on SLVT, lines, memory clocks, port-register leaves and ring lines tuned by flavour, no net routed again (final layout)
     - top
     - GDS (no route), sign-off in three runs (every check but DRC and the audit with ``--record``, DRC, audit with ``--record``)
     - -8.0
     - -110
     - -26.7 (-26.4 in shift and capture)
     - 0
     - pass (418 windows)
     - 11,189
     - `Clock network on SLVT <edge_eco_vt.rst>`_
   * - ``flow/irl_tile`` variant ``eco`` on the fourth pass (RTL f11bd66, the APPLY snapshot)
     - tile
     - ECO routed, SIGNOFF PASS
     - +6.6
     - 0
     - +10.3
     - 0
     - pass
     - 9,356
     - `Tile fourth pass <tile_fourth_pass.rst>`_
   * - ``flow/irl_edge`` sixth pass (variant ``base``), the mended RTL through the main flow, no ECO
     - top
     - routed, SIGNOFF FAIL (slack, electrical, crossings, IR)
     - -194.7
     - -113,400
     - -41.2
     - 0
     - pass
     - 12,015
     - `Top sixth pass <edge_sixth_pass.rst>`_
   * - ``flow/irl_edge`` seventh pass (variant ``base``), the RTL of 002d66f through the main flow with a slew repair after the last global route, tree and routing on the routed tile's views before its ECO
     - top
     - in global routing when recorded; not routed, not signed off
     - -198.6 (tree stage, placement parasitics)
     - -346,862
     - -93.3 (tree stage, placement parasitics)
     - n/m
     - n/m
     - n/m
     - `Top seventh pass <edge_seventh_pass.rst>`_
   * - ``flow/irl_edge`` eighth pass (variant ``base``), the RTL of 002d66f; tree and routing on the tile's early views from its global route, no timing repair at global route
     - top
     - in detailed routing at the session's end; not signed off
     - -156.0 (tree stage, placement parasitics, M5 clock wire)
     - -124,022
     - -53.8 (tree stage, same)
     - n/m
     - n/m
     - n/m
     - `Top eighth pass <edge_eighth_pass.rst>`_
