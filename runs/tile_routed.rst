Tile to GDS: first routed pass and sign-off
===========================================

Run ``flow/irl_tile`` (variant ``base``, commit d4fff67 with the flow of
that day, eight threads) took the tile from the scan-stitched placement
through the clock tree, routing, fill and GDS, and ``signoff run
signoff/irl_tile.toml`` then ran every check on it (``build/signoff/irl_tile``).

Scan swapped 11,196 flops and stitched four chains of 2,799 flops, each with
two lockup latches (core to ring domain, and the closing latch). The first
clock tree stopped with the two clocks on one port:

.. code-block:: text

   [ERROR CTS-0114] Clock scan_core_clk overlaps a previous clock.

The scan clocks are now deleted for the build and the constraints are read
again after it. Repair on the built tree then ran out of buffers on hold in
shift mode, stuck at -50.8 ps on the chain starts:

.. code-block:: text

   final |  0 | 8855 |  0 | +9.0% | -50.754 | -27868.516 | u_rx_crc.bad$_SDFF_PN0_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The HB delay buffers, which the platform bars with every ``xp`` cell, are
freed for that repair, and the hold margin went from 15 to 8 ps. Hold then
closed inside the tile with 155 buffers after the tree and 1,280 after global
routing, which had no overflow. Detailed routing converged from 16,497
violations to 0 in 50 minutes.

Sign-off results
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - setup, slow corner
     - fail
     - -14.7 ps on 14 seam inputs (``seam_rx_track[60]``)
   * - hold, fast corner
     - fail
     - -1.4 ps on 5 seam inputs in shift and capture; func +1.4 ps
   * - slew
     - fail
     - 43 pins over 320 ps, worst 338 ps
   * - IR drop
     - fail
     - 0.558% (3.9 mV) against the tile's 0.4% share
   * - crossings
     - fail
     - the closing lockup latches to ``scan_out`` were not listed
   * - mutants
     - pass
     - 26 of 30 and 17 of 20; the pending row was removed
   * - coverage
     - pass
     - lines 100%, branches 98.6%
   * - equiv, rtl, gatesim, lvs, drc, clocks, power, grid
     - pass
     - power 20.4 mW, clock latency 296 ps, 0 DRC and router violations

The seam inputs sit in a narrow window between hold at the fast corner and
setup at the slow one. Hold repair put about 250 ps of slow-corner delay in
front of the seam flops, and routing tipped 14 of them over. The second
pass keeps 10 ps of setup margin during hold repair and 15% slew margin in
repair. The IR drop peaks at the clock buffers, where the uniform estimate
that sized the grid (1.4 mV at 20 mW) reads about a third of the measured
drop at the same power. Straps every 2.7 um instead of 5.4 um would meet the
share, but they move the tile's M5 pins and with them the top's floorplan,
so that change waits for the next pass of both levels.

Second pass
-----------

The second pass (variant ``pass2``, copied into ``base`` once finished)
started again from the same placement, with the 10 ps setup margin during
hold repair and the 15% slew margin. Global routing ended at +10.2 ps setup
and +4.6 ps hold in the flow, with no overflow, and detailed routing
converged to 0 violations. Its tree latency is unchanged (268.1 ps slow,
171.5 ps fast), so the top's alignment stands.

.. list-table::
   :header-rows: 1

   * - Check
     - First pass
     - Second pass
   * - setup, slow corner
     - -14.7 ps, 14 endpoints
     - -1.4 ps, 1 endpoint (``seam_rx_track[99]``)
   * - hold, fast corner, shift and capture
     - -1.4 ps, 5 endpoints
     - -1.7 ps, 7 endpoints (``seam_rx_track[13]``)
   * - slew
     - 43 pins over 320 ps
     - none
   * - port buffers
     - not reached
     - ``scan_out[0]`` to ``[3]`` driven by the closing lockup latches
   * - IR drop
     - 0.558%
     - 0.556% (3.89 mV at 20.4 mW)
   * - crossings
     - 2 unlisted
     - pass

Every other check passed again (equivalence, RTL, routing, grid, power,
parasitics, corners, clocks, gate-level simulation, DRC, LVS, coverage and
mutants): ``SIGNOFF FAIL irl_tile`` with 23 checks passed and ir, slack and
electrical failed. Cell area 7,924.7 um2, 50,560 cells placed, utilization
63.3%, clock latency 296 ps and skew 118 ps at the slow corner. The run was
made with ``--record``, which wrote ``runs/signoff.csv``.
The remaining misses are listed in ``signoff/pending``. The seam window and
the port buffers can be closed by an ECO on the routed tile, which keeps its
pins; the IR drop cannot, because denser M5 straps move the tile's pins.

With those rows in ``signoff/pending``, a whole run of the same layout ends
in ``SIGNOFF OPEN irl_tile``: 24 checks pass, the record among them, and ir,
slack and electrical are open.
