Tile fourth pass: the APPLY snapshot
====================================

Run ``flow/irl_tile`` variant ``base`` and its ECO, variant ``eco``
(``make tile-views``, eight threads), on the tile RTL of commit f11bd66. That
RTL takes nothing from the ring node while the ring reset is held, snapshots
the maps, the overrides and ``DESKEW_OVERRIDE`` one ring cycle after each
``APPLY`` write, and copies the snapshot to the core only once the core has
taken the apply before it. The snapshot adds 2,304 ring flops. The flow,
floorplan and ECO are those of the third pass, with two changes made for this
run: a delay cell on each ``scan_in`` after the tree, and a 40% buffer
allowance for hold repair after the tree.

Outline and utilization
-----------------------

The outline stays as fixed at RTL freeze, 338 rows (140.136 x 93.42 um),
so the tile's die-area goal holds. Synthesis grew from 5,812 to 6,576 um2,
which with 12% for scan fills 58.5% of the core against the 52% target.
``scripts/check_floorplan.py`` reports this miss, and it stands in
``signoff/pending`` as ``irl_tile_floorplan_utilization_outline``. The placed
tile fills 60.8% of its core.

Hold repair after the tree
--------------------------

.. code-block:: text

   [INFO RSZ-0046] Found 14690 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10531 hold buffers.

The third pass needed 155. A probe of the placed tile found the ring node's
word, snapshot and copy flops (about 3,560) spread over the whole core among
the core's gated clusters, whose subtrees (``history_clk``, ``setting_clk``)
end up to 384 ps late. That is a likely cause, not a proven one. With the
stock 20% allowance the repair stopped short (RSZ-0060), so the flow now
passes ``-max_buffer_percent 40`` (``REPAIR_TREE_LIMITS`` in the tile's
``config.mk``). A probe at an 8 ps margin needed 7,800 buffers.

Routing and ECO
---------------

Global routing had no overflow (34% of the resources on M2 to M6, 405 mm of
wire). Detailed routing ended with 0 violations after 1 h 17 min on eight
threads (20 GB). The ECO stepped 25 seam-input delay cells down one size and
added none, then routed again. The views were written one corner a session.

Sign-off
--------

``signoff run signoff/irl_tile.toml -j 4 --out build/signoff/irl_tile``
(49 min 48 s) passed every check but ``record``, whose figures still held
the third pass's. A second run with ``--record`` (55 min 49 s, same
folder) wrote the new figures to ``runs/signoff.csv`` and ended in SIGNOFF
PASS, 27 checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass (``eco``)
     - Fourth pass (``eco``)
   * - Synthesized cells
     - 40,444
     - 44,806
   * - Cell area (um2)
     - 8,170
     - 9,356
   * - Wire length (um)
     - 276,108
     - 312,790
   * - Setup slack (ps)
     - +5.3
     - +6.6
   * - Hold slack (ps)
     - +5.9
     - +10.3
   * - Timed endpoints
     - 92,328
     - 110,850
   * - Power (mW)
     - 20.9
     - 20.5

DRC, LVS, equivalence, crossings, the bench (16 items), coverage, mutants
and the gate-level simulation all pass. The project's own checks of the
routed tile (SLVT share, scan chains) were run only as part of
``make tile-check`` on the placed tile: SLVT 5.5% of 45,783 cells, 13,509
scan flops on 4 chains within 0.0%.
