Top seventh pass: the retire and TAP mends through the main flow
================================================================

Run ``flow/irl_edge`` variant ``base`` on the top RTL of commit 002d66f,
which mends two defects of the sixth pass's RTL:

- a retire step now waits until the far side has been shown the MARKER of
  the link that gives the row up, so a link that entered DOWN just before
  the step delivers the flits that it took after the DOWN
  (``rtl/top/irl_row_steer.sv``);
- the TAP's BIST select and start reach the core's synchronisers straight
  from falling-edge registers that ``trst_n`` clears asynchronously, with
  no gate between (``rtl/top/irl_tap.sv``).

The tile is not touched by either mend.

Earlier attempts on this RTL
----------------------------

A first run of the top on the mended RTL stopped at global route with
ODB-1200 in ``edge_post_grt.tcl``'s ``insert_buffer``, which buffers each
memory's ``wclk`` and ``rclk`` together: the tree's preparation had hung
the two pins on registers of different leaves. Both pins now take the
register nearest ``wclk`` (commit 70ad9cf). A second run was started on
that fix; its build folder did not outlast the session that started it,
and how far it got was not recorded.

A probe on the routed sixth pass (its build folder is gone too) ran the
flavour ECO of the top of commit 781067c (``flow/hooks/edge_eco_vt.tcl``)
on it, as a rehearsal that was not committed as a layout. Its first stage
(clock cells to SLVT, lines tuned) moved setup at the slow corner from
-194.7 to -174.9 ps and hold at the fast corner from -41.2 to -37.8 ps; its
second stage swapped 990 cells for setup and then reported a worst setup of
-1,409.9 ps, which was not explained; its third stage left hold at
-27.5 ps in shift. A change of flavours alone does not close the reset
synchroniser's and the row steering's paths, which need about 200 ps.

Build
-----

The build folder was empty at the start of this pass, so the tile was
built again from its RTL by its own flow (``make tile-views``, eight
threads, as in its fourth pass, ``build/logs/tile_views_s18.log``). Its
tree repair inserted 10,531 hold buffers, as in the fourth pass. Global
routing ended at 01:50 and detailed routing at about 04:00. The tile's ECO
then removed every wire and routed the whole tile again, which was still
running at 06:20 (seventh iteration, 7 violations).

The top was synthesized and placed on the placed tile's views (``make -o
tile-abstract FLOW_CORES=6 edge-place``) while the tile was routed. The
placed top passes ``scripts/check_floorplan.py`` on every item
(``build/logs/edge_check_s18.log``): 14,525 scan flops on 32 chains of 453
to 454, SLVT 2,967 of 64,044 cells (4.6%), the same figures as the placed
top of the earlier attempt on this RTL.

So that the top's tree need not wait for the tile's ECO, it was built on
the views of the routed tile before its ECO (``make tile-views-routed``,
variant ``routed``, one corner a session, commit 029eee4). The ECO changes
only 25 seam-input delay cells. The abstract of the routed tile equals the
placed one's byte for byte, and the views put the tile's registers at
200.3 ps (``core_clk``) and 205.6 ps (``ring_clk``) at the typical corner.
The top then ran from its placement on those views at 12 threads (``make
FLOW_CORES=12 EDGE_ROUTE_VIEWS=.../irl_tile/routed
edge-final-placed-views``, ``build/logs/edge_final_s18.log``), starting at
04:52.

One change to the flow: slew and load are repaired once more after the last
global route (``EDGE_GRT_FINAL_SLEW = 1``, ``edge_post_grt.tcl``), inside
incremental routing as the first repair is. The sixth pass's sign-off found
223 pins over the slew limit, since slew was repaired only before timing
repair and the second global route.

Tree
----

The tree's stage took 48 minutes. Its repair swapped 838 cells and left
setup at -144.5 ps, then inserted 8,121 hold buffers and stopped with
RSZ-0064 at -29.9 ps on tile 0's seam input ``seam_rx_track[250]``, as in
the sixth pass. These are the flow's own figures, with both corners
loaded. Judged as sign-off reads it, one corner a session on placement
parasitics (``make JUDGE_ODB=4_1_cts.odb JUDGE_PARASITICS=placement
edge-judge-func.slow``, ``build/flow/irl_edge/judge/base``):

.. code-block:: text

   == func: worst -198.6 ps, total -346861.9 ps, 5193 endpoints below zero
     -198.6    260  u_row_steer.take_below[*] -> g_link[*].u_tile/frm_tx_body[*]
     -184.3    574  u_row_steer.filler_stop[*] -> g_link[*].u_tile/frm_tx_body[*]
     -170.5    743  u_row_steer.take_same[*] -> g_link[*].u_tile/frm_tx_body[*]
     -136.7   1008  g_link[*].u_retry.g_ram[*].u_ram.write_enable -> ...u_macro/wmask_in[*]
     -134.7   1963  seam_rx_track[*] -> g_link[*].u_tile/seam_rx_track[*]

At the fast corner (``edge-judge-func.fast``) the tree stage reads
-93.3 ps of hold, against the flow's own -29.9 ps:

.. code-block:: text

   == func: worst -93.3 ps, total -84999.6 ps, 3562 endpoints below zero
     -93.3     24  g_link[*].u_tile -> g_link[*].u_retry.deliver_seq[*]/D
     -87.4    115  g_link[*].u_tile -> g_link[*].u_retry.rx_fields_q[*]/D
     -62.6   1018  g_link[*].u_tile -> u_fabric_io.fab_rx_flit[*]/D

The worst hold paths leave the tiles' outputs. The eighth pass found why
the flow's repair saw far less on them (``runs/edge_eighth_pass.rst``):
the judge estimated clock wires at the platform's 51 ohm/um, and the flow's
tree and repair at M5's 19 (``tree_setup.tcl``). The judge reads the mode's own constraints,
and the flow reads its SDC, so the two differ in more than parasitics.

The worst path starts at ``u_row_steer.take_below[4]``, whose clock
arrives at 848.3 ps against 423.3 ps at tile 4's clock pin, and crosses
four buffers of 46 to 121 ps on its way into the tile. The row steering's
registers sit late on the tree, as on every top so far, and none of the
earlier ECOs that moved them is part of the main flow.

RTL checks
----------

Sign-off's design check failed on the bench of commit 002d66f, which had a
thirteenth run and read signals inside the design. Commit 18070bc moves
that case into the ``retire`` run and watches it at the pins alone.
``signoff run signoff/irl_edge.toml -j 4 --only
lock,design,size,bench,coverage,mutants`` then passed lock, design, bench,
coverage and mutants (``build/signoff/edge_rtl_s18``). Size could not run
before the tile's ECO views existed.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 2035 s
           note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_payload_gbps=1971.4 bench_fabric_to_seam_cycles=5 bench_seam_to_fabric_cycles=6
   lines 99.5%, branches 98.7%, mutants 93.3% and 95%

``.ci/run`` on a clean clone of commit 524fe63, with an empty HOME and pinned
to six cores beside the flow runs, passed in 84 minutes
(``build/logs/ci_s18.log``).

Early constraint checks
-----------------------

Once the tile's ECO views existed, sign-off's size check passed on the
top's synthesis (``build/signoff/edge_size_s18``), and its early run on
the placed top (``signoff run signoff/irl_edge.toml --early
.../3_place.odb``, ``build/signoff/irl_edge.early``, ideal clocks, no
parasitics) read three of the audit's four checks:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 48 s
   FAIL  exceptions   2 of 3 items passed, 262 s
           fail paths: 1 of 27 exceptions match no path in any mode: set_false_path at constraints/irl_edge/func.sdc:35
   PASS  constrained  33 of 33 items passed, 266 s
   PASS  sdc          41 of 41 items passed, 287 s

The exception that matches no path is the core clock's cut into the scan
inputs that a tile's scan output also drives. Why it matches nothing on
this placement was not looked into, and the whole audit, with ``clocks``,
has not run on this pass.

Where it stands
---------------

Global routing began at about 05:41 and had no overflow (24.6% of the
resources). When this record was written at 06:30, the stage's repair was
running; detailed routing, fill, GDS and every sign-off of this layout were
still to come. From an empty build the tile alone took about five hours
with its ECO, and the top needs about four more from its tree to GDS, and
one to three for its sign-off, so this pass cannot end within the session
that started it, and its build folder does not outlast that session.

The last top that was routed and signed off remains the sixth pass
(``edge_sixth_pass.rst``), on the RTL of commit 620e730.
