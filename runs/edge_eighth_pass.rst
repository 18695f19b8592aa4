Top eighth pass: the present RTL from an empty build, on early tile views
==========================================================================

Run ``flow/irl_edge`` variant ``base`` on the top RTL of commit 002d66f
(bench of commit 18070bc), the RTL that holds the retire mend
(``rtl/top/irl_row_steer.sv``) and the TAP mend (``rtl/top/irl_tap.sv``).
The seventh pass of the same RTL (``runs/edge_seventh_pass.rst``) did not
finish in its session, and its build folder is gone. The tile is not
touched by the mends; it was built again by its own flow, which repeats
(eight threads pinned).

Schedule
--------

The build folder was empty at the start. Both levels from an empty build
take longer than a session if each waits for the other, so the top's tree
and routing start on early views of the tile:

- ``make FLOW_CORES=8 tile-abstract``, then ``make FLOW_CORES=8 tile-final``
  (15:35 to ...), then ``make FLOW_CORES=8 -o tile-final tile-views``, the
  tile's ECO and its views (...).
- ``make FLOW_CORES=6 TILE_VIEWS_TARGET=FORCE edge-place`` on the placed
  tile's abstract (15:48 to 16:30).
- ``make FLOW_CORES=8 -o tile-grt tile-views-early`` (commit 0ae754a):
  views of the tile after its global route, on global-route parasitics,
  one corner a session (16:23 to 16:30).
- ``make FLOW_CORES=7 EDGE_ROUTE_STAGE=grt edge-route-early-views``: the
  top's tree and global route on those views (from 16:38).

The tile's clock latency in the views, against the routed tile's views of
the seventh pass (the same tile, 200.3 ps for ``core_clk`` and 205.6 ps for
``ring_clk`` at the typical corner):

.. code-block:: text

   source                           slow    fast    typ    (core_clk, ps)
   4_cts, placement parasitics      290.5   194.9   229.5
   5_1_grt, global-route parasitics 277.7   179.0   214.5
   6_final after the ECO (this pass) 260.7  166.6   200.4

Views of the tree alone would have put the tile's registers 29 ps later
than the routed tile does at the typical corner, the global-route views
14 ps later; the top's tree lines are sized to these latencies, so the top
was built on the global-route views. The tile's views after its ECO
(``make -o tile-final tile-views``, 21:06) put them 17.0, 12.4 and 14.1 ps
earlier than the global-route views at the slow, fast and typical corners:
against the views that sign-off reads, the top's registers stand that much
late on the tiles' registers, which costs setup into the tiles and hold out
of them.

Floorplan check
---------------

``make edge-check`` on the placed top passes every item
(``build/logs/edge_check_s19.log``): 14,525 scan flops on 32 chains of
453 to 454, SLVT 2,967 of 64,044 cells (4.6%).

The exceptions failure
----------------------

Sign-off's early run on the seventh pass's placement failed ``exceptions``:
``set_false_path -from core_clk -to`` the SI pins that
``constraints/irl_edge/scan_inputs.tcl`` counts as reached by more than the
core clock matched no path in any mode. The probe
``flow/probes/scan_inputs_mixed.tcl``, through the judge on this pass's
placement (``make JUDGE_ODB=3_place.odb JUDGE_PARASITICS=placement
JUDGE_PROBE=$PWD/flow/probes/scan_inputs_mixed.tcl edge-judge-func.slow``),
found 14,320 SI pins that only the core clock reaches and 32 others. All 32
are driven by a tile's ``scan_out``, which ``ring_clk`` alone launches,
since each tile's chains end on ring clock registers; no core clock path
reaches any of them. The cut had nothing to cut and went (commit 337270b).
Sign-off's early run on this placement then passed (``signoff run
signoff/irl_edge.toml --early .../3_place.odb``,
``build/signoff/irl_edge.early_s19``):

.. code-block:: text

   PASS  placement    2 of 2 items passed, 50 s
   PASS  exceptions   3 of 3 items passed, 318 s
   PASS  sdc          41 of 41 items passed, 388 s
   PASS  constrained  20 of 20 items passed, 388 s

``constrained`` judged 20 items, not 33, since the tile's ECO views did not
exist yet; the routed run below judges all.

The tile's arcs with two corners loaded
---------------------------------------

The seventh pass left a gap between the flow's hold (-29.9 ps) and the
judged hold (-93.3 ps) on the tiles' outputs at the fast corner. The probe
``flow/probes/tile_arc_corners.tcl`` reports the hold path from tile 0's
``frm_rx_seq[0]`` into ``g_link[0].u_retry.deliver_seq[0]`` at the fast
corner, once with both corners loaded as the flow loads them and once with
the fast corner alone as sign-off does:

- On the placement (ideal clocks), the tile's arc reads 53.8 ps alone and
  -44.9 ps with both corners loaded: the fast corner then takes the slow
  view's clock tree latency (277.7 ps against 179.0 ps) off the arc, 98.7 ps.
- On the built tree before repair (``4_1_tree.odb``, propagated clocks),
  both sessions read the same path: arc 232.8 ps, slack +68.9 ps.

So the mixing touches ideal clocks only, which the flow does not repair
hold on, and does not explain the seventh pass's gap.

Tree
----

The tree's stage (``4_1_cts``) took 50 minutes at seven threads. Its
repair left setup at -154.25 ps and inserted 8,067 hold buffers, stopping
with RSZ-0064 at -31.15 ps on tile 0's seam input ``seam_rx_track[202]``
(the flow's own figures, both corners loaded).

Judged one corner a session with the mode's constraints on placement
parasitics (``make JUDGE_ODB=4_1_cts.odb JUDGE_PARASITICS=placement
JUDGE_TILE_VIEWS=.../irl_tile/early edge-judge-func.{slow,fast}``), the
stage reads very differently with the platform's clock wire estimate
(51 ohm/um) and with the one that the flow's tree and repair use
(``JUDGE_CLOCK_LAYER=M5``, as ``tree_setup.tcl``):

.. code-block:: text

   clock wire        slow setup   fast hold   worst hold group
   platform 51 ohm   -193.4 ps    -95.5 ps    tiles' outputs into u_retry.deliver_seq
   M5                -156.0 ps    -53.8 ps    seam inputs into tile 0

The worst setup groups are the same with both estimates: the row
steering's ``filler_stop``, ``take_below`` and ``take_same`` into the
tiles' ``frm_tx_body``, and the memories' shared write enable into their
mask pins.

With the platform's estimate the tile's clock pins arrive 366 ps before
the retry registers at the fast corner (255.1 against 621.0 ps on tile 3);
with M5 the tiles' outputs meet hold, as the flow saw. This is the gap that
the seventh pass left unexplained. Which estimate the routed layout follows
is for its extraction to say. The seam inputs' hold is judged here on the
tile's views before its ECO, which adds delay cells to exactly those
inputs.

Global route
------------

The first global route (``make FLOW_CORES=7 EDGE_ROUTE_STAGE=grt
edge-route-early-views``, the flow's settings, ``EDGE_GRT_REPAIR =
timing``) started at 17:37. Global routing took 630 s and slew repair
1,274 s; on global-route parasitics setup read -372.4 ps (tile 6's
``frm_tx_body``), against the tree stage's -154.25 ps on placement
parasitics. Setup repair had taken it to -254.3 ps by 19:37 (2,650
iterations, 4,587 endpoints failing), with hold repair, a second global
route and detailed routing still to come. At that rate the layout would
have reached GDS after about 22:30, and its sign-off, about two hours,
would not have ended within the session. The run was stopped at 19:39 and
the stage run again without timing repair at global route, so that the
layout reaches sign-off within the session: ``make FLOW_CORES=7
EDGE_ROUTE_STAGE=grt EDGE_GRT_REPAIR=none EDGE_GRT_FINAL_SLEW=0
edge-route-early-views`` (slew and load repaired once, inside incremental
routing, as in every pass; with no timing repair there is no second global
route for the final slew repair to follow). Setup and hold are then those
of the tree stage's repair on the routed wires.

The stage without timing repair ended at 21:10. The tile pin line report,
which the flow then still ran after slew repair, took from 20:23 to about
21:09 (commit aa901e0 now leaves it out). On global-route parasitics, with
both corners loaded, the flow reads setup -372.38 ps and hold -95.42 ps:
the layout goes to detailed routing with the tree stage's repair alone.
Detailed routing started at 21:10 on 14 threads (``make FLOW_CORES=14
EDGE_GRT_REPAIR=none EDGE_GRT_FINAL_SLEW=0 edge-route-early-views``), beside
the tile's sign-off (``signoff run signoff/irl_tile.toml -j 3``), which
the top's ``levels`` check reads.

Sign-off on the synthesized top
-------------------------------

With the tile's ECO views in place, sign-off's size check passes on the
top's synthesis (``signoff run signoff/irl_edge.toml --only lock,size``,
``build/signoff/edge_size_s19``: 54,578 cells, the tiles' cells not
counted), and its early run on the synthesized netlist, the one that CI
makes, passes exceptions (3 of 3), constrained (33 of 33) and sdc (41 of
41) (``build/signoff/edge_early_synth_s19``).

Routed, finished and judged
---------------------------

The session ran on past its planned end, so the pass went further than
first written. Detailed routing ended at 23:50 (``make FLOW_CORES=14
EDGE_GRT_REPAIR=none EDGE_GRT_FINAL_SLEW=0 edge-route-early-views``), and
the finish on the tile's ECO views (``make FLOW_CORES=8
edge-final-placed-views``, fill, GDS and the final report) at 00:08. The
top's sign-off then started in three parts beside each other: the main
checks (``signoff run signoff/irl_edge.toml -j 6 --only
lock,size,gatesim,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,electrical,rebuilt,goals,faults``,
``build/signoff/irl_edge``), DRC (``build/signoff/edge_drc_s19``) and the
constraint audit (``--only clocks,sdc,constrained,exceptions``,
``build/signoff/edge_audit_s19``).

The tile's whole sign-off on the rebuilt tile ended in SIGNOFF PASS at
00:30 (``build/signoff/irl_tile``: 28 passed; frozen, macros, antenna,
rebuilt, levels and faults not applicable), and the top's ``levels``
check, run after it, passes (``build/signoff/edge_levels_s19``).

The main checks' first results on the eighth pass (00:52):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  placement    4 of 4 items passed, 134 s
   PASS  structure    7 of 7 items passed, 137 s
   FAIL  crossings    13 of 16 items passed, 306 s
           fail pending/unlisted/func: nothing fails under the pending row irl_edge:crossings:unlisted/func: remove the row
           fail pending/unlisted/mbist: nothing fails under the pending row ...: remove the row
           fail pending/synchroniser/u_ring_master.cfg_req: nothing fails under the pending row ...: remove the row
   PASS  grid         7 of 7 items passed, 410 s
   PASS  equiv        6 of 6 items passed, 1939 s
   PASS  macros       11 of 11 items passed, 2494 s
   PASS  power        6 of 6 items passed, 2607 s

Later results of the same run (01:18):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2615 s
   PASS  parasitics   3 of 3 items passed, 2900 s
   OPEN  electrical   12 of 25 items passed, 2904 s
           slew at SS: 43 pins over, worst _42763_/Y 387.7 ps (at most 320); TT 2 pins, FF 1 pin
   FAIL  slack        64 of 84 items passed, 2915 s
           setup/func/SS   -445.0 ps, 5,474 endpoints: u_row_steer.filler_stop[6] into tile 6's frm_tx_body[59]
           setup/func/TT   -158.3 ps, 590 endpoints, the same path
           hold/func/FF     -75.6 ps, 2,589 endpoints: tile 4's frm_rx_ctrl into g_link[4].u_retry.rx_ctrl_q
           hold/func/TT     -57.3 ps, hold/func/SS -50.9 ps: g_link[4].u_retry.filler_word[30] into last_frame[34]
           hold/shift/SS    -66.6 ps: u_row_steer.take_same[6] into g_link[3].u_retry.read_frame[121]/SI
           output_hold/func/FF -18.6 ps, 665 endpoints: tile 3's seam_tx_track[53] to the port seam_tx_track[917]
           (mbist as func; shift and capture alike; 8 more items in report.json)
   PASS  corners      17 of 17 items passed, 2915 s
   PASS  rtl          6 of 6 items passed, 2919 s
   PASS  lvs          7 of 7 items passed, 3234 s
   OPEN  ir           1 of 2 items passed, 3439 s
           drop/VSS 2.05% against 2% (14.3 mV at memory_clock_delay38207)

The main part ended at 01:45 in ``SIGNOFF FAIL irl_edge (not signed off):
14 passed; failed: crossings, slack, goals; open: ir, electrical``, with
``routing`` passing (6 of 6, 5,461 s) and hold reading -79.4 ps at the
fast corner in shift and capture (a memory's BIST flag into a retry frame
register's scan input). ``goals`` erred because this part ran no bench, so
the bench figures that three goals read were not measured in it; the same
figures pass their bars in ``build/signoff/edge_rtl_s19``, but no one run
has judged them as goals. ``crossings`` failed only on the stale pending
rows (below), which then went; slack, slew and IR rows of
``signoff/pending`` now state this pass's figures.

With no timing repair at global route, setup at the slow corner is more
than twice the sixth pass's -194.7 ps, and hold at the fast corner is
-75.6 ps against -41.2 ps; slew (43 pins, 387.7 ps) and the VSS drop
(2.05%) are better than the sixth pass's (223 pins, 672.5 ps; 2.17%).
None of the figures stated for the top of commit 781067c is reached.

``crossings`` now finds nothing wrong on the layout: the three items
that fail are the sixth pass's pending rows for the TAP's gate ahead of the
BIST synchronisers, which the RTL of 002d66f removed, so the rows went
from ``signoff/pending``. The checks still running at that time are
stated in the README with whatever they read when it was last written.

What the next pass can take from this one
-----------------------------------------

- From an empty build: ``make FLOW_CORES=8 tile-abstract``, then
  ``make FLOW_CORES=8 tile-final`` and ``make FLOW_CORES=8 -o tile-final
  tile-views`` beside ``make FLOW_CORES=6 TILE_VIEWS_TARGET=FORCE
  edge-place``; ``make FLOW_CORES=8 -o tile-grt tile-views-early`` once
  the tile's global route ends (about 50 minutes in); the top's tree and
  global route on those views; its detailed route once the tile's ECO has
  freed its 20 GB; ``make edge-final-placed-views`` after the tile's views.
  Here the tile's views were ready at 5.5 h, the top's tree at 2.1 h.
- The top's global route took 90 minutes without timing repair, 45 of
  them in the tile pin line report, which is now left out. With timing
  repair, setup repair alone ran 50 minutes unfinished; it can now be
  bounded (``EDGE_GRT_SETUP_ITERATIONS``).
- With no timing repair at global route the layout enters detailed routing
  at setup -372 ps and hold -95 ps on global-route parasitics: the repair
  is needed there, or as an ECO on the routed top.
