Top fifth pass: tile clock pin lines, a grid sized from the drop map, a second repair
=====================================================================================

Run ``flow/irl_edge`` variant ``base`` (eight threads, detailed routing
fourteen), flow commits 4199fc6 to 3873d1b and grid commit dd92ba3, on the views of the signed-off tile (variant ``eco``), from the
power grid onwards (synthesis and floorplan as in the fourth pass, whose
databases are kept as variant ``pass4``). What changed:

- tile clock pin lines (``edge_tile_pin_lines.tcl``, after the tree);
- the grid over the memories and the core's M6 (``edge_pdn.tcl``);
- after the second global route, slew, setup and hold are repaired once
  more and the design is routed globally a third time
  (``edge_post_grt.tcl``); this run stopped before that step, as told
  below.

The seam window, measured
-------------------------

The fourth pass's sign-off gives each tile's worst seam input at the slow
corner (setup) and the fast corner (hold). Each tile's flops arrive at a
different offset from the top registers' mean (the tile pin plus the
tile's own latency of 261.7 ps slow and 168.5 ps fast, less the mean of
712.3 ps slow and 474.7 ps fast). With that offset taken out, every tile
gives the same window within 2 ps:

.. list-table:: Fourth pass, seam inputs (ps)
   :header-rows: 1

   * - Tile
     - Offset, slow
     - Setup, slow
     - Setup at offset 0
     - Offset, fast
     - Hold, fast
     - Hold at offset 0
   * - 0
     - +3.7
     - -23.2
     - -26.9
     - +9.1
     - -20.9
     - -11.8
   * - 1
     - +1.5
     - -25.0
     - -26.5
     - +6.5
     - -17.9
     - -11.4
   * - 2
     - +9.1
     - -18.0
     - -27.1
     - +13.9
     - -25.9
     - -12.0
   * - 3
     - +7.5
     - -19.5
     - -27.0
     - +10.8
     - -22.6
     - -11.8
   * - 4
     - +17.9
     - -10.2
     - -28.1
     - +21.6
     - -34.4
     - -12.8
   * - 5
     - +26.1
     - -2.4
     - -28.5
     - +28.8
     - -42.0
     - -13.2
   * - 6
     - -5.5
     - -32.1
     - -26.6
     - +1.8
     - -13.4
     - -11.6
   * - 7
     - -11.8
     - -37.8
     - -26.0
     - -4.6
     - -6.4
     - -11.0

At offset 0 the seam inputs would miss setup by about 27 ps at the slow
corner and hold by about 12 ps at the fast corner: no single offset closes
both sides. The rest of each tile's miss is its offset, which spread over
38 ps at the slow corner after routing (5 ps after the tree).

Tile clock pin lines
--------------------

Both corners can take different offsets if the tile pin's path moves more
between corners than the top registers' does. A tile pin on its tap is fed
by the trunk, whose stages carry long wires and move about 30% less than
delay cells between the slow and fast corners. Each line
(``edge_tile_pin_lines.tcl``) starts at a trunk buffer high up, within
300 um of its tile, runs through a repeater every 100 um, two or three
``HBxp67`` delay cells beside the tile and a ``BUFx24`` at the pin, and is
tuned by swapping the delay cells among the four sizes, so that the tile's
flops sit 35 to 44 ps after the mean at the slow corner and 20 to 72 ps
before it at the fast corner. The ring pin gets the same line from the ring
trunk, tuned to arrive with the core pin in test. The end tiles stay on their
taps: on placement parasitics their lines arrived over 100 ps late even
with the smallest delay cells.

After the tree (placement parasitics), with the lines tuned:

.. code-block:: text

   Tile pin line g_link[0].u_tile: none, the trunk reaches within 300 um of its pin only below depth 2
   Tile pin line g_link[1].u_tile/core_clk: from core_trunk_0_2, trunk depth 2, 2 delay cells
   Tile pin line g_link[3].u_tile/core_clk: from core_trunk_0_1, trunk depth 1, 3 delay cells
   Top registers' mean arrival: 674.4 ps slow, 436.5 ps fast
   [INFO RSZ-0032] Inserted 5997 hold buffers.
   worst slack max -61.90
   worst slack min -28.27

.. list-table:: Tile flops against the top registers' mean (ps), after the tree and at the first global route
   :header-rows: 1

   * - Tile
     - Fed by
     - After the tree, slow
     - After the tree, fast
     - Global route, slow
     - Global route, fast
   * - 0
     - tap
     - -2.0
     - +3.8
     - -36.7
     - -23.6
   * - 1
     - line from ``core_trunk_0_2``
     - +42.6
     - +12.4
     - -9.8
     - -30.4
   * - 2
     - line from ``core_trunk_0_1``
     - +37.1
     - -9.9
     - -16.3
     - -54.7
   * - 3
     - line from ``core_trunk_0_1``
     - +38.6
     - -21.2
     - -28.2
     - -80.0
   * - 4
     - line from ``core_trunk_1_1``
     - +37.1
     - -21.4
     - -38.5
     - -84.6
   * - 5
     - line from ``core_trunk_1_1``
     - +32.3
     - -13.8
     - -35.6
     - -73.9
   * - 6
     - line from ``core_trunk_1_2``
     - +36.1
     - +7.1
     - -8.4
     - -30.5
   * - 7
     - tap
     - -7.4
     - -0.9
     - -68.3
     - -50.3

Each tile's ring pin arrived within 8 ps of its core pin in test after the
tree, and within 25 ps at global route.

Global routing put the top registers' mean 105 ps later at the slow corner
(779.3 against 674.4 ps) and 86 ps later at the fast corner, and moved the
tile pins far less. The lines' spread between corners holds (tiles 3 and 4
move 46 to 52 ps more between corners than the tap tiles), but their level
depends on which parasitics are read. In the first run of this pass the
lines were tuned again on global-route parasitics, which pushed them later
by up to 60 ps at the slow corner, and the timing repair that followed
stopped at once with ``EST-0104`` (inconsistent parasitics state), since the
delay cells had been swapped outside incremental routing. The flow now keeps
the tuning of the tree stage through routing, and ``make edge-eco`` can tune
the lines on extracted parasitics on the routed layout (variant ``eco``).

Global route and repair
-----------------------

.. code-block:: text

   [INFO GRT-0096] Final congestion report (first global route)
   M6             1033176        358657           34.71%             0 /  0 /  0
   Total         11603087       2987418           25.75%             0 /  0 /  0
   [INFO RSZ-0034] Found 1150 slew violations.
   worst slack max -253.75
   worst slack min -153.32
   [INFO RSZ-0099] Repairing 851 out of 4256 (20.00%) violating endpoints...

The wider M6 straps left 31.5% less M6 to the router, and global routing
still had no overflow. Against the fourth pass at the same point (setup
-202.7 ps, hold -79.0 ps), hold is twice as far off: with the lines the
tiles' flops sit 50 to 85 ps before the top registers' mean at the fast
corner on global-route parasitics, so every path from a line tile's outputs
into a top register needs that much more delay. Hold repair took about an
hour here (18 minutes in the fourth pass), and stalled at -51.8 ps on a
retry frame shift path (``g_link[1].u_retry.read_frame[219]/SI``).

To leave time for routing and sign-off in the session, the second repair
and the third global route were dropped from this run: the
database saved after the second global route (``5_1_grt_second.odb``) went
to detailed routing, with 14 threads. On the second route's parasitics
setup was -219.9 ps and hold -74.9 ps (fourth pass -168.0 ps and
-37.0 ps).

.. code-block:: text

   Total         11603084       2994888           25.81%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1866434 um
   worst slack max -219.90
   worst slack min -74.90

Routed
------

Detailed routing went from 29,200 violations to 0 in 55 minutes with
fourteen threads (30 GB). On the extracted parasitics of the routed
layout, read in one session with both corners (``6_final.spef``, which
gives the same figures as sign-off's extraction on the fourth pass), the
top registers' mean lies at 748.3 ps slow and 501.4 ps fast (fourth pass
712.3 and 474.7), the worst setup is -241.5 ps and the worst hold
-62.1 ps.

.. list-table:: Tile flops against the top registers' mean on the routed fifth pass (ps)
   :header-rows: 1

   * - Tile
     - Slow
     - Fast
     - Slow less fast
     - Seam setup, estimated
     - Seam hold, estimated
   * - 0 (tap)
     - -12.3
     - -4.7
     - 7.6
     - -39
     - -7
   * - 1
     - +2.1
     - -23.0
     - 25.1
     - -25
     - +11
   * - 2
     - -16.6
     - -56.3
     - 39.7
     - -44
     - +44
   * - 3
     - -27.3
     - -77.4
     - 50.1
     - -54
     - +65
   * - 4
     - -29.9
     - -77.5
     - 47.6
     - -57
     - +66
   * - 5
     - -9.9
     - -51.6
     - 41.7
     - -37
     - +40
   * - 6
     - -6.0
     - -29.5
     - 23.5
     - -33
     - +18
   * - 7 (tap)
     - -12.9
     - -2.7
     - 10.2
     - -40
     - -9

The seam estimates add each offset to the fourth pass's window at offset 0
(setup -27 ps, hold -12 ps). The lines deliver what they were built for,
25 to 50 ps more between corners than the tap tiles' 8 to 10 ps, but they
sit about 40 to 65 ps too early at the slow corner, because they were tuned
on the placement estimate, which put the registers' mean 74 ps earlier
than extraction does. Routed as they are, the lines move the misses from
the hold side to the setup side.

Tuned on extracted parasitics, the lines close most of the window. The
tuning part of ``edge_eco.tcl`` was run on the routed fifth pass as a
what-if (delay cells swapped in the session, timing read again on the same
parasitics, nothing legalized or routed):

.. code-block:: text

   ECO: core lines, round 1: 11 delay cells swapped
   ECO: core lines, round 2: 6 delay cells swapped
   worst slack max -190.10
   worst slack min -62.13

.. list-table:: What-if: tile flops after the ECO's swaps (ps)
   :header-rows: 1

   * - Tile
     - Slow
     - Fast
     - Seam setup, estimated
     - Seam hold, estimated
   * - 1
     - +20.1
     - -14.0
     - -7
     - +2
   * - 2
     - +40.5
     - -25.4
     - +14
     - +13
   * - 3
     - +23.3
     - -50.9
     - -4
     - +39
   * - 4
     - +25.9
     - -49.5
     - -1
     - +38
   * - 5
     - +48.7
     - -22.2
     - +22
     - +10
   * - 6
     - +31.1
     - -10.8
     - +4
     - -1

Tiles 3 and 4 have every delay cell at its largest, and tiles 0 and 7 stay
about 40 ps short on the setup side. The ECO itself (``make edge-eco``:
legalizing the swapped cells and routing their nets again) was not run in
the session.

Sign-off
--------

``signoff run signoff/irl_edge.toml --only
lock,design,size,structure,placement,equiv,macros,parasitics,corners,power,crossings,grid,slack,electrical,levels,goals
--out build/signoff/irl_edge`` (7.5 minutes):

.. code-block:: text

   PASS  lock, size, structure, placement, design, equiv, crossings, grid, macros, power, parasitics, corners, levels
   OPEN  electrical   slew/func/SS: 281 pins over; worst place23671/A 0.5424 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.24149 ns, g_link[4].u_retry.rx_nak_q$_SDFF_PN0_/QN to g_link[4].u_tile/frm_tx_body[58];
                      3624 of 34889 endpoints miss
                      hold/func/SS: -0.062128 ns, g_link[3].u_retry.last_frame[117]$_DFF_P_/QN to
                      g_link[3].u_retry.read_frame[113]$_DFF_P_/SI; 42 endpoints miss (TT -51.5 ps, FF -47.4 ps)
                      hold/shift/FF: -0.051648 ns, u_mbist.bist_fail[5]$_SDFFE_PP0P_/QN to u_tap.dr_shift[7]$_DFFE_PP_/D
   ERROR goals        the bench figures, which this run of pieces does not measure

.. list-table:: Seam inputs by tile, sign-off of the fifth pass (ps, worst and endpoints below zero)
   :header-rows: 1

   * - Tile
     - Setup, slow
     - Hold, fast
   * - 0 (tap)
     - -42.3 (283)
     - -10.1 (94)
   * - 1
     - -31.6 (242)
     - met
   * - 2
     - -51.0 (288)
     - met
   * - 3
     - -63.2 (288)
     - met
   * - 4
     - -65.0 (288)
     - met
   * - 5
     - -44.6 (287)
     - met
   * - 6
     - -39.1 (274)
     - met
   * - 7 (tap)
     - -42.7 (283)
     - -12.0 (129)

Every seam input meets hold at the typical corner too. Against the fourth
pass (setup -37.8 ps, hold -42.0 ps at the fast corner and -18.9 ps at the
typical one) the lines took the hold side, and the setup side lost what the
estimates above say. The other classes are worse than in the fourth pass,
since this run skipped the repair after the second global route: setup
-241.5 ps over 3,624 endpoints (retry NAK and row-steering selects into the
line tiles' frame body pins, which now capture up to 30 ps earlier; and the
core reset synchroniser's fanout at -160 ps), 281 slew pins against 220,
and hold from a retry frame register into the next one's scan input
(-62.1 ps at the slow corner), a shift path that the first repair left
at -51.8 ps.

The drop check and the routing checks ran apart:

.. code-block:: text

   build/signoff/edge_ir_pass5 (--only lock,ir)
   pass  drop/VDD: 1.4987 % (at most 2), 10.5 mV at long_leaf28844 (1054.08, 114.75)
   pass  drop/VSS: 1.6323 % (at most 2), 11.4 mV at memory_clock_delay34936 (3.294, 124.74)
   FAIL  ir           pending/*: nothing fails under the pending row irl_edge:ir:*: remove the row (row removed)

   build/signoff/edge_route_pass5 (--only lock,routing,lvs,antenna)
   PASS  lvs          7 of 7 items passed, 600 s
   N/A   antenna      the kit has no antenna rules
   PASS  routing      6 of 6 items passed, 1183 s

DRC of the fifth pass (``-j 4 --only drc``, build/signoff/edge_drc_pass5)
had worked 114 of its 418 windows after 28 minutes beside the other
checks and CI, and was not finished when this record was written; the new
grid's vias and wide M6 straps are therefore not yet checked.

The worst drop has left the memories: it is now at a clock buffer on the
die's west edge, far from any VSS bump. ``scripts/checks/ir_total.py``
passes: 0.276% + 1.632% = 1.908% at peak against 2.4% (2.39% at 1.25 times
peak against 3.0%).

Own checks on the fifth pass: ``slvt.py`` passes (3,935 of 71,451 cells
SLVT, 5.5%), ``scan_chains.py`` passes (32 chains of 3,196 or 3,197 flops,
10 lockups at this level).

Power grid
----------

Sign-off puts about 9 mW on each memory (its Liberty view plus the
memories' share in the power budget), three times the floorplan's
estimate. Reading sign-off's drop analysis of the fourth pass with one
layer at a time made ideal gave the share of each: the M8 mesh carried
about 10 of the worst memory's 17.5 mV on VSS, as current crossing between
bump columns 100 um apart, and most of the rest was the memory's own M5
straps and their two-cut vias to M6. M8 is at its widest already, so the
core's M6 straps were widened from 0.288 to 1.056 um to share the lateral
current, and each memory's M5 straps went from 0.12 um every 2.16 um to
0.216 um every 1.08 um. On a copy of the fourth pass with the grid rebuilt
this way, sign-off's drop check alone read:

.. list-table:: Drop on a copy of the fourth pass (sign-off ``ir``)
   :header-rows: 1

   * - Grid
     - VSS
     - VDD
   * - fourth pass
     - 2.505% (17.5 mV)
     - 2.161% (15.1 mV)
   * - memory M5 only
     - 2.05%
     - n/m
   * - memory M5 and M6 at 0.8 um
     - 1.72%
     - n/m
   * - memory M5 and M6 at 1.056 um (this pass)
     - 1.649% (11.5 mV)
     - 1.489% (10.4 mV)

The wider M6 takes about 41% of M6's tracks in the band instead of 12%.
