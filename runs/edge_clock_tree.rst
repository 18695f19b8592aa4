Top clock tree: tile alignment and memory clocks
================================================

Run ``flow/irl_edge`` (commit a133f45 RTL, eight threads) built the top's
tree on the placement of the 75 um band, with the routed tile's views.

The first tree treated each tile's clock pin as a register. The timing view
folds the tile's own tree into every arc and states no insertion delay, so
the tree builder clocked the tiles 120 ps after the top's registers, and the
tile's registers another 268 ps later. A trial timed after the tree showed
the seam paths that this breaks:

.. code-block:: text

   856.1 ^ g_link[3].u_tile/core_clk (irl_tile)
   252.2 1118.3   library hold time
          -378.6   slack (VIOLATED)   seam_rx_track[865] -> g_link[3].u_tile
          -229.1   slack (VIOLATED)   g_link[3].u_tile -> seam_tx_track[883]

The tile's port budgets count from its register nearest the mean clock
arrival, and the top's from its own. The tile's views now state that
register's latency as the core clock pin's clock tree path (268.0 ps slow,
171.4 fast, 205.9 typical), which the tree builder reads as insertion delay.
After the build, ``edge_post_cts.tcl`` takes the tree builder's delay
buffers off each tile's branch and puts buffers back until the pin leads the
top's reference register by the tile's latency:

.. code-block:: text

   Tile clock target 562.2 ps: reference g_link[3].u_retry.last_frame[29] at 830.2 ps, tile latency 268.0 ps
   Tile g_link[0].u_tile: clock pin 530.0 ps before, 569.3 ps after, 0 delay buffers off, 1 buffers on
   Tile g_link[3].u_tile: clock pin 548.4 ps before, 563.6 ps after, 3 delay buffers off, 3 buffers on
   Tile g_link[7].u_tile: clock pin 548.8 ps before, 594.0 ps after, 0 delay buffers off, 1 buffers on

In the trial the seam hold went from -378.6 to +51.4 ps and the seam output
setup from -229.1 to +229.3 ps. The pins land within 32 ps of the target,
since one BUFx4 on a tile's long branch is a coarse step.

The memories first joined the leaf net of the nearest register on their
clock, which was often another memory's or the read side's. After the
repair the worst setup was -167.9 ps into the memories' mask pins, which the
falling-edge write registers launch half a cycle ahead. Each memory now
joins the leaf of its own falling-edge input registers, and the worst setup
after the repair became -69.5 ps, on a seam input into a tile.

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup after repair (ps)
     - Hold after repair (ps)
     - Hold buffers
   * - memories on the nearest register's leaf
     - -167.9 (memory mask pins)
     - -177.9
     - 890
   * - memories on their own write registers' leaf
     - -69.5 (``g_link[5].u_tile/seam_rx_track[60]``)
     - -177.9
     - 334

What is left is the top's own skew. The top's registers arrive between
about 740 and 1130 ps at the slow corner, because the tree spans 1.15 mm
and the clock-gated branches land late. In capture mode every domain runs on
``scan_clk``, and the TAP's tree (222 ps) and the core's (909 ps) differ by
almost 700 ps, so the TAP's start bit into the BIST synchroniser misses hold
by 178 ps after repair. Repair after global routing spent over 20 minutes on
such paths without converging, so it is skipped at the top (global routing
had no overflow, 23.5% of the resources used). Balancing the domains' trees
in test mode is open.
