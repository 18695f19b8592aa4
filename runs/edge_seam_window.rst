Seam window at the top's slow corner
====================================

Earlier records put the seam misses on the end tiles only, since sign-off
prints the worst path of each item. Its per-endpoint table for ``eco5``
(``build/signoff/edge_pieces_eco5/timing/MODE/CORNER/sta.tsv``) shows that
the seam inputs of six of the eight tiles miss at the slow corner itself,
and that for five of them setup and hold cannot both be met there at any
clock arrival. The figures below are from that table and from one timer
session on ``eco5``'s extraction with the functional constraints (probe
``build/probe/s6``, ``arr_eco5.log``), whose mean register arrives within
2 ps of sign-off's.

Worst slack by tile, functional mode (ps):

.. list-table::
   :header-rows: 1

   * - Tile
     - input setup, slow
     - input hold, slow
     - setup + hold, slow
     - input hold, fast
     - output setup, slow
   * - 0
     - -20.3
     - +31.1
     - +10.8
     - -34.4
     - +40.5
   * - 1
     - -19.5
     - +22.2
     - +2.7
     - -1.6
     - +31.6
   * - 2
     - -2.5
     - -4.2
     - -6.7
     - +11.4
     - +5.2
   * - 3
     - -6.6
     - -1.2
     - -7.8
     - +32.0
     - +8.2
   * - 4
     - -6.8
     - -0.5
     - -7.3
     - +35.3
     - +8.9
   * - 5
     - -3.9
     - -2.0
     - -5.9
     - +14.6
     - +7.4
   * - 6
     - -16.5
     - +19.0
     - +2.5
     - -2.6
     - +28.4
   * - 7
     - +22.9
     - -25.4
     - -2.5
     - -41.8
     - -16.0

In all: 490 seam inputs miss setup and 175 miss hold at the slow corner, 586
miss hold at the fast corner, and 101 seam outputs miss setup (tile 7). The
seam outputs' hold has 36 ps or more on every tile.

Where the window goes
---------------------

A seam input is launched from the mean register's clock plus 590 ps and
captured at the tile's clock pin, whose timing view asks for setup and hold
at each of its 288 seam pins. Moving the tile's clock moves setup and hold
slack in opposite directions, so their sum at one corner is fixed by the
budget and by the early and late arrivals of the two clock paths. At the slow
corner:

.. list-table::
   :header-rows: 1

   * - 
     - ps
   * - period less the seam input budget (909 - 590)
     - 319.0
   * - uncertainty, setup and hold
     - -40.0
   * - the tile's own window over its 288 seam pins (setup -27.6 ps and hold
       129.4 ps at their worst; 63.8 ps at most on any one pin)
     - -101.8
   * - the mean register's clock, early 706.9 and late 807.6
       (``u_fabric_io.fab_rx_flit[80]``)
     - -100.7
   * - left for the spread of the tile pin's own clock path
     - 76.5

The tile pins' clock paths spread by 64.8 ps (tile 0) to 83.4 ps (tile 3)
between early and late, which leaves the setup-plus-hold sums in the table
above to within 1 ps (76.5 less the spread: +11.7, +3.6, -5.8, -6.9, -6.4,
-5.0, +3.4 and -1.6 ps). The spread is the 5% OCV on each side, compounded
through the slews along the path, and comes to about 13% of the path's
mean latency (12.8% on tile 0's wire-heavy tap, 15.7% on tile 3's line of
HB4 delay cells).

Both clock paths are long because the top's tree is: the mean register sits
about 757 ps after ``core_clk`` at the slow corner (clock mux 53 ps, root
and six or seven trunk stages of 60 to 80 ps, three column delay buffers,
the clock gate and four local levels), and a tile pin must then arrive about
530 ps after ``core_clk`` to sit in its window. The tile's clock position is
tied to the mean register by the budgets, so neither can shorten alone.

What closes it
--------------

No delay on a tile's line or tap can help at the slow corner: a line of
delay cells moves the window's centre but adds its own spread. The window
opens only by shortening both paths or narrowing the tile's own window:

- With the tile pin tied about 227 ps before the mean register, and each
  path spreading by 13 to 16% of its latency, every 100 ps taken off the mean
  register's latency (and so off the tile pins') gives back about 28 ps of
  window. A 10 ps margin on each side of the middle tiles needs about 100 ps
  less (a mean register at about 660 ps), and 20 ps on each side about 170 ps
  less (about 590 ps). That is a trunk with fewer, faster stages to the end
  columns (the present trunk spends about 420 ps on 550 um), so that the
  middle columns need less padding.
- The tile's window over its pins is 38 ps wider than its widest pin:
  aligning the seam flops' clock inside the tile would give up to that
  much back, through a rebuild of the tile.

At the fast corner the sum is large (116 ps on tile 0), and the end tiles'
hold misses there are a matter of their position only, as the first record
of the end tiles found (``edge_eco_grid_sizing.rst``).

Neither change fits into an ECO on the routed top: both are a new pass of
the top's clock distribution, or of the tile. The seam class therefore stays
open with these figures, after the attempts recorded in ``edge_eco.rst``
(lines tuned on the first ECO's estimate), ``edge_eco_grid_sizing.rst``
(end tiles back on their taps and lines retuned on extraction, then hold
repair of the sizing ECOs) and this analysis.
