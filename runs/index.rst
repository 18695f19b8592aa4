Runs
====

Every row is one run of the flow, named by its work folder under ``build/``.
Timing is setup at the slow corner with 5% OCV and 30 ps uncertainty; no run
has reached clock tree synthesis yet, so hold, routing overflow and DRC are
not measured (n/m) except where a global route was made.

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
