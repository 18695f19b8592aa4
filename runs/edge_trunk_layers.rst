Top clock trunk on the upper layers
===================================

The seam window record (`Seam window <edge_seam_window.rst>`_) left the seam
class open because the 5% OCV on the long clock paths takes the window at
the slow corner, and because neither path could shorten alone. This record
looks at where the trunk's delay goes and at a way to shorten both paths
together.

Where the trunk's delay goes
----------------------------

On ``eco6`` (the flow's DEF and extraction), the trunk spends about 445 ps
from ``core_clk`` to a column's tap at the slow corner: the clock mux
(53 ps), the root and six BUFx24 stages of 57 to 80 ps, each driving about
100 um of wire. The router put that wire on M4 and M5 at the minimum width
(``core_trunk_1_1_net``: 95 um on M4, 5 um on M5; all 1,347 clock nets:
12,797 um on M4, 8,255 um on M5, 3,214 um on M6, 159 um on M7). By the
kit's layer RC, M4 and M5 have 20.3 and 19.3 ohm/um and 0.189 and
0.172 fF/um, M6 and M7 11.9 and 12.5 ohm/um and 0.176 and 0.147 fF/um.
A column delay buffer with a short wire takes 29 ps, so about half of each
trunk stage is wire. The platform's lowest clock layer is M4.

Review finding R24 (``doc/design_review.rst``) asked for the trunk on M6,
with M7 for the drop from the mux, under a wide and spaced rule, because
a BUFx24 stage over 144 um takes 61 to 67 ps at the slow corner on M6 and
83 to 91 ps on M4. The fifth pass did not name the layers, and the router
chose M4 and M5. ``eco7`` below applies the layer part of that fix by ECO,
without the wide rule.

Probe: the trunk's wire made faster, timed
------------------------------------------

``scripts/probes/trunk_layers/run.sh eco6 build/probe/t7`` sorts the clock
nets by role from the DEF (``trunk``: the 201 nets that the trunk, the tile
pin lines and the column delay buffers drive; ``upper``: the 498 clock nets
with no register or memory clock pin; ``all``: 1,347), scales their
extracted R and C as a move to M6 and M7 would, and times every tile's seam
pins in functional mode (one timer session per case, with the mode's
constraints, so that the mean register is measured again on each). It
changes no layout: it tells whether the move is worth a route.

Setup-plus-hold sum of the seam inputs at the slow corner (ps), the width
of each tile's window, which moving a tile's clock cannot change:

.. list-table::
   :header-rows: 1

   * - Tile
     - ``eco6``
     - trunk R x0.6, C x0.8
     - upper R x0.6, C x0.8
     - upper R x0.35, C x1.0
   * - 0
     - +6.5
     - +34.3
     - +37.5
     - +44.0
   * - 1
     - -2.2
     - +20.9
     - +24.2
     - +29.5
   * - 2
     - -11.7
     - +8.6
     - +11.8
     - +16.2
   * - 3
     - -12.8
     - +5.1
     - +8.4
     - +12.0
   * - 4
     - -12.3
     - +5.3
     - +8.6
     - +12.1
   * - 5
     - -10.9
     - +9.2
     - +12.6
     - +16.7
   * - 6
     - -2.5
     - +20.8
     - +24.0
     - +29.2
   * - 7
     - -7.5
     - +17.8
     - +21.0
     - +27.0

The trunk alone gives 17 to 28 ps back on every tile, and every sum turns
positive; the CTS levels below the taps add about 3 ps more. At the fast
corner the sums are 111 to 117 ps on ``eco6`` and 131 to 138 ps with the
trunk scaled.

The window's centre moves too. With the trunk scaled, the middle tiles'
pins sit late against the mean register: tile 3's seam inputs have setup
+75.4 ps and hold -70.3 ps at the slow corner, hold -27.3 ps at the fast
corner, and its seam outputs setup -69.8 ps. Every one of these asks for
the same change, the tile's pin about 70 ps earlier at the slow corner,
which the tile pin lines give by smaller or fewer delay cells (and a
shorter line spreads less). Tile 0, on its tap with no line, goes the
other way at the two corners (setup -19.3 ps slow, hold -16.0 ps fast), as
on every earlier pass, though by less than on ``eco6`` (-30.8 and
-30.5 ps).

Variant ``eco7``: the trunk routed on M6 and M7
-----------------------------------------------

``make edge-eco7`` (``flow/hooks/edge_eco_trunk.tcl``) on ``eco6``: the 198
nets that the trunk, the tile pin lines and the column delay buffers drive
lose their wires; 16 that reach a tile's clock pin (on M5 under the tile's
M6 obstruction) and 92 spanning under 20 um keep theirs, and the other 90
are routed globally on M6 and M7 alone. Every other net is then routed
globally on the flow's layers, the 90 nets take back their own guides, and
the whole top is routed in detail on its guides with fresh pin access. No
cell moves.

Tries before the route that ran:

- the clock layer range alone (``set_routing_layers -clock M6-M7``) did not
  reach the nets: with no constraints read, the global router counted no
  clock net (GRT-0019 "Found 0 clock nets") and ran 265 extra iterations;
  the signal range is raised too for that route, when no other net is
  unwired;
- with all 182 nets off the tiles' pins raised, a global route probe kept
  overflow in 0.57 um cells at the delay buffers of two columns, three
  BUFx24 side by side; nets spanning under 20 um keep their wires;
- a detailed route of the 90 raised nets alone, every other wire kept,
  found no way from six buffers' pins up to M6 (DRT-0255, 15 minutes), so
  the route of every net followed.

Route: 0 violations after 1 h 52 min on 8 threads, peak 31.8 GB; with the
report and GDS steps, ``make edge-eco7`` took 2 h 19 min
(``build/eco7.log``).

Measured on ``eco7``'s own extraction (the probe's timer session, functional
constraints, ``build/probe/t8``; ``scripts/probes/trunk_layers/lines.sh``
for the offsets), against ``eco6`` measured the same way:

.. list-table::
   :header-rows: 1

   * - 
     - ``eco6``
     - ``eco7``
   * - top registers' mean clock arrival, slow; fast
     - 756.0; 507.6 ps
     - 698.5; 453.2 ps
   * - tile 0's flops from the mean (on its tap), slow; fast
     - +4.3; +11.0 ps
     - -4.0; +3.8 ps
   * - tiles 2 to 5's flops from the mean, slow
     - +35.6 to +40.2 ps
     - +73.4 to +95.3 ps
   * - tile 7's flops from the mean (its line), slow; fast
     - +63.0; +24.4 ps
     - +114.5; +68.2 ps

Seam inputs by tile at the slow corner (setup, hold, their sum) and at the
fast corner (hold), ps:

.. list-table::
   :header-rows: 1

   * - Tile
     - ``eco6`` setup / hold / sum
     - ``eco7`` setup / hold / sum
     - ``eco6`` fast hold
     - ``eco7`` fast hold
   * - 0
     - -30.8 / +37.3 / +6.5
     - -30.8 / +55.3 / +24.5
     - -30.5
     - -15.7
   * - 1
     - -22.5 / +20.3 / -2.2
     - -6.1 / +18.7 / +12.6
     - -4.8
     - -7.6
   * - 2
     - -3.9 / -7.8 / -11.7
     - +35.0 / -34.1 / +0.9
     - +7.4
     - -16.0
   * - 3
     - -8.6 / -4.2 / -12.8
     - +43.3 / -45.8 / -2.5
     - +28.0
     - -9.6
   * - 4
     - -8.8 / -3.5 / -12.3
     - +54.3 / -58.1 / -3.8
     - +31.5
     - -18.6
   * - 5
     - -6.1 / -4.8 / -10.9
     - +34.5 / -34.1 / +0.4
     - +10.7
     - -17.3
   * - 6
     - -18.5 / +16.0 / -2.5
     - +10.9 / -0.4 / +10.5
     - -6.6
     - -23.9
   * - 7
     - +20.9 / -28.4 / -7.5
     - +76.6 / -74.3 / +2.3
     - -45.8
     - -85.5

The move took 57.5 ps off the mean register at the slow corner and
widened every tile's window by 10 to 18 ps, about 60% of what the probe
predicted for the whole trunk set (likely reasons, not measured: the 108
nets that kept their wires, at the tiles' pins and under 20 um, and the via
stacks down from M6). Tiles 2, 5 and 7 now have a window (+0.4 to +2.3 ps), tiles 3
and 4 are 2.5 and 3.8 ps short of one. The tile pin lines sped up less than
the mean register's path, so every line's tile now sits late: tiles 2 to 5
by 35 to 55 ps, tile 7 by about 75 ps at the slow corner, which the seam
outputs show too (setup -28.6 to -68.8 ps). Off the seam, tile 0's frame
pins from the top's registers fell to -66.1 ps in setup (tile 0 on its tap
is early against the faster mean).

``eco7`` is therefore not a layout to sign off as it stands: its lines
must be tuned on its own extraction first.

Variant ``eco8``: the lines tuned on ``eco7``
---------------------------------------------

``make edge-eco8`` runs the second ECO's line script
(``edge_eco_lines.tcl``) on ``eco7`` with no tile put back on a tap and with
each tile's own window (``ECO_LINE_WINDOWS``), read off the tables above:
the offsets of the tile's flops from the mean at which its seam inputs and
outputs keep 2 ps in setup and hold, at each corner. The windows come out
alike for every tile, about +36 to +43 ps at the slow corner and -85 to
-16 ps at the fast corner, and empty at the slow corner for tiles 2 to 5
and 7 by 1.7 to 7.8 ps. Three rounds swapped 28 core and 33 ring delay
cells; 35 nets changed. On ``eco7``'s extraction the script predicts
(its own timer, before the route):

- tiles 2 to 5 within their windows or next to them: +35.4 to +43.9 ps at
  the slow corner, -16.2 to -24.8 ps at the fast corner;
- tiles 1 and 6 cannot move: their windows ask for a later pin at the slow
  corner and an earlier one at the fast corner (+26.7 and +26.9 ps slow
  against about +35; -5.3 and +1.2 ps fast against about -15);
- tile 7 stays at +114.5 and +68.2 ps: its two delay cells are already the
  smallest, and only a shorter line can bring it to its window;
- tile 0 has no line.

Route: the 35 changed nets were routed in detail with every other wire
kept (8 threads). The first two iterations left 321 and 293 violations,
and the third stopped on a pin of a net that the ECO did not touch::

   [INFO DRT-0199]   Number of violations = 321.
   [INFO DRT-0199]   Number of violations = 293.
   [ERROR DRT-1231] Pin g_link\[4\].u_retry.last_frame\[185\]$_DFF_P_/SI does not have access point
   ECO: the incremental route stopped (DRT-1231); routing every net again

as the sizing ECOs' incremental routes did before (``edge_eco_grid_sizing.rst``).
The script's fallback, a route of every net (about two hours on eight
threads, as ``eco7``'s), was stopped after its start, 67 minutes into
``make edge-eco8``, since it could not end within the session
(``build/eco8.log``). ``eco8`` has no routed database; its figures above are
the line script's own predictions on ``eco7``'s extraction, not a
measurement. Next: the same line tuning run with ``ECO_ROUTE_ALL`` set
from the start, then the end tiles' lines (tile 7's without its delay
cells or from a deeper trunk node, tile 0 off its tap) tuned against these
windows.

Sign-off's slack and electrical on ``eco7``
-------------------------------------------

``signoff run`` with a copy of the configuration pointing at ``eco7``
(``--only parasitics,slack,electrical -j 6``, ``build/signoff/edge_pieces_eco7``,
7 min 37 s):

.. list-table::
   :header-rows: 1

   * - Item
     - ``eco6`` (final layout)
     - ``eco7``
   * - setup, slow corner
     - -28.2 ps, 543 endpoints
     - -66.1 ps, 300 endpoints (tile 0's frame pins from the ring master)
   * - seam outputs, setup
     - -16.6 ps, 108
     - -72.2 ps, 1,440
   * - hold, slow; fast (func)
     - -27.3 ps (218); -42.8 ps (593)
     - -74.0 ps (1,350); -82.2 ps (1,310)
   * - slew over 320 ps, slow; typical; fast
     - 6; 0; 0 pins (worst 331.7 ps)
     - 153; 76; 52 pins (worst 447.8 ps)

The worst figures are the lines' late tiles, as the timer probe found. The
slew is new, and comes from the route of every other net: the global route
that followed the trunk's put long nets on the lower layers, where the
sizing ECOs had sized their drivers for M6. For example ``net27483`` to
``_55675_/A2`` was 143 um on M6 on ``eco6`` and is 225 um on M2 to M5 on
``eco7`` (52, 76, 90 and 7 um), with 447.8 ps of slew. A trunk on the upper
layers therefore belongs in the main flow, routed and fixed before the
global route as R24 asks, or in an ECO that routes the trunk's nets alone;
``eco7`` showed the window it gives, but it is not a layout to carry on
from.
