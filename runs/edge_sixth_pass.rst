Top sixth pass: the mended RTL through the main flow
===================================================

Run ``flow/irl_edge`` variant ``base`` (eight threads), on the tile of the
fourth pass (variant ``eco``, its views written one corner a session) and
the top RTL of commits 14492ce, e5953b2 and the TAP's falling-edge
registers without an asynchronous reset. The floorplan, grid, tree, tile
pin lines and repair hooks are those of the fifth pass. None of the ECOs
that followed the fifth pass is run (their targets are in
``flow/edge_eco_781067c.mk`` and run at commit 781067c).

Size
----

The holding register of each row first came with a load mux on each bit.
Sign-off's size check failed on that synthesis:

.. code-block:: text

   FAIL  size         1 of 2 items passed, 30 s
           fail cells: 54487 cells (at most 54000), buffers and ties aside; 36000 planned

Each row's holding register now takes a gated clock (an ICG with its test
enable on ``scan_en``), as the retry's frame registers do, and the check
passes with 51,109 cells (``build/signoff/edge_size``). A first run of the
flow on the mux version was stopped during hold repair at global route
(below), since its RTL could not be signed off.

First run (load muxes), stopped
-------------------------------

Figures from the flow's own reports, one corner session with both corners
loaded, so they only guide:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - after the tree, before repair
     - -87.0
     - -117.7
     -
   * - after the tree's repair
     - -12.8
     - -25.1
     - 6,193 hold buffers
   * - global route, before repair
     - -188.4
     - -76.5
     - no overflow, 24.3% of resources
   * - global route, after setup repair
     - -35.8
     - n/m
     - worst a seam input of tile 4; the new path from the tile's
       ``frm_rx_nak`` to ``frm_rx_ready`` was at -67.7 ps during repair

Hold repair at global route then stayed at -23.4 ps on tile 0's seam input
``seam_rx_track[250]`` for over 3,000 iterations while its total fell slowly
(-4,407 to -4,134 ps), the seam window of the end tiles that the ECOs of
the fifth pass met only in part. Its database was not kept.

Placement checks
----------------

On the first run's placed database: ``scripts/check_floorplan.py`` passes
every item (14,527 scan flops on 32 chains, 453 to 454 each, SLVT 3.5% of
67,200 cells) once its chain trace follows the top's port buffers, repair
buffers and the tiles' chains. The scan shift simulation with the routed
tile (``make -C tests/unit/scan STAGE=3_place TILE_STAGE=6_final edge``)
shifts 3,844 bits through all 32 chains. The TAP's seven falling-edge
registers sit in chain 16 behind a lockup latch.

Second run
----------

Started from synthesis on the gated version (``build/logs/edge_final.log``).
Placement passes ``scripts/check_floorplan.py`` (14,527 scan flops on 32
chains, SLVT 4.0% of 63,282 cells), and the scan shift simulation of the
placed top with the routed tile shifts 3,844 bits through all 32 chains
(``build/logs/scan_placed2.log``). After the tree:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Note
   * - after the tree, before repair
     - -121.9
     - -110.7
     -
   * - after the tree's repair
     - -21.3
     - -30.2
     - 316 hold buffers; repair stopped with RSZ-0064 on tile 0's seam
       input ``seam_rx_track[250]``, hold total -11,826 ps

Global routing then had no overflow (24.8% of the resources, 855 s) and
found 821 pins over the slew limit, which repair_design took 1,292 s on.
The first run had placed 6,193 hold buffers at the tree's step and reached
-25.1 ps. Where its 7,941 hold endpoints went, and why the repair stopped
so early here, was not looked into. Timing repair at global route was running
when this record was written; its figures and those of the route, if it ends, belong
in the next version of this record.
