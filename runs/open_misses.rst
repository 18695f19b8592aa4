Open misses of the top and the attempts on each
===============================================

Each class of miss that stands in ``signoff/pending`` for ``irl_edge``,
with its best figure, its cause as far as it is known, and every attempt
on it, each with the record that has its tool lines and tables. Figures
of the final layout (variant ``eco9``, the threshold-voltage ECO on
``eco6``) come from its record run (``build/signoff/irl_edge``) and its
audit (``build/signoff/edge_audit_eco9``); flat timing is that of ``eco6``
(``build/flat_timing/eco6``) where not said otherwise.

The last routed top (sixth pass, variant ``base``, on the RTL of commit
620e730, routed by the main flow with no ECO, ``edge_sixth_pass.rst``)
stands in ``signoff/pending`` item by item. The present RTL's top, the
seventh pass (``edge_seventh_pass.rst``), was not routed when this was
written. Its sign-off (``build/signoff/irl_edge`` of that run) adds
classes that the figures below, of the top of commit 781067c, do not have:
setup on the core reset synchroniser's fan-out (-194.7 ps at the slow
corner), hold on the TAP's data register scan path (-41.2 ps at the fast
corner), ``crossings`` on the gate ahead of the core's BIST select and
start synchronisers, and IR drop on VSS (2.17% against 2%). Its slew
(223 pins) and seam hold (-22.8 ps typical, -39.9 ps fast) are larger
than below, since none of the ECOs below is run on it.

Seam window (slack; review R19)
-------------------------------

Best figure, final layout: the end tiles alone. Tile 0's seam inputs miss
setup by up to 8.0 ps at the slow corner (33, and one frame pin at -7.5 ps)
and hold by 24.4 ps at the fast corner (288); tile 7's miss hold by 26.7 ps
at the fast corner (288) and 12.3 ps at the typical corner (85); tiles 1
and 6 have one seam input each 0.4 and 0.3 ps short in setup. Every other
seam pin passes, the seam outputs included.

Cause: the 5% OCV on the two long clock paths that the seam budgets
compare, the mean register's and the tile pin's, took the whole window at
the slow corner on ``eco6`` (``edge_seam_window.rst``); ``eco9`` shortened
both and every tile now has a window of 16 to 33 ps there. The end tiles'
pins move differently between corners from the mean register's path, so
each needs its pin later at one corner and earlier at the other, which a
change of cells cannot give (``edge_eco_vt.rst``).

Attempts:

#. Fifth pass: each tile pin fed through a line of delay cells from high
   on the trunk, so that the flops sit after the mean at the slow corner
   and before it at the fast corner (``edge_fifth_pass.rst``).
#. First and second ECOs: lines retuned on the routed layout's extraction,
   the end tiles back on their taps (``edge_eco.rst``).
#. Three sizing ECOs (``eco4`` to ``eco6``): hold repair of the seam
   inputs' window with delay cells, setup repaired elsewhere
   (``edge_eco_grid_sizing.rst``); setup went from -241.5 to -28.2 ps,
   the seam's own misses stayed.
#. Trunk on M6 and M7 (``eco7``, review finding R24's layers by ECO):
   every tile's window widened by 10 to 18 ps at the slow corner, tiles 2,
   5 and 7 got one and tiles 3 and 4 came within 4 ps; but the lines sat
   late and the route of every other net raised slew on 153 pins, so
   sign-off read it worse than ``eco6``. The lines' retune (``eco8``) did
   not route. The end tiles still need lines of another make-up
   (``edge_trunk_layers.rst``).
#. Clock network on SLVT (``eco9``): every clock cell to SLVT, the column
   delay buffers on RVT, each line, memory clock and early port-register
   leaf tuned by the flavours of its own cells, no net routed again. The
   mean register moved from 756 to 671 ps at the slow corner and setup went
   from -28.2 to -8.0 ps, hold from -45.0 to -26.7 ps, the middle tiles
   with 7 to 10 ps on each side (``edge_eco_vt.rst``).

Slew (electrical)
-----------------

Best figure, final layout: 2 pins over 320 ps at the slow corner only,
worst 331.7 ps (``_56150_/A2``, and ``_55348_/A2`` at 322.7 ps); the
typical and fast corners pass.

Cause: both are single-load wires of 110 to 140 um driven by a BUFx3 that
placement's repair put in (``place27154`` and ``place26779``), already on
SLVT. A larger driver or a buffer midway needs a route.

Attempts: ``eco4``'s size stage (slew drivers; 125 to 19 pins), ``eco5``'s
clock slew stage (19 to 6 pins), ``eco6``'s midway buffer on long wires
(the 474 ps pin mended; 6 pins, worst 331.7 ps), ``eco9``'s slew drivers to
SLVT (6 to 2 pins).

Port skew (clocks, constraint audit)
------------------------------------

Best figure, final layout: 46.9 ps at the slow corner, 46.8 ps at the
typical and 47.2 ps at the fast corner against 45.45 ps, on 13 of 3,654
port registers at each corner (``build/signoff/edge_audit_eco9``).

Cause: the fabric output registers of one clock leaf
(``clkbuf_leaf_30_core_trunk_1_1_0_1_net_regs``) arrive early against the
mean register.

Attempts aimed at it: the first ECO's delay cells ahead of early fabric
leaves (387 pins over 42 ps early, down to 33 over four rounds;
``edge_eco.rst``); ``eco9``'s port skew step, which moved 14 of 15 early
leaves to a slower flavour and left this one, since RVT brings it to
43.2 ps, inside the bar but not inside the step's 3 ps margin
(``edge_eco_vt.rst``). The
other ECOs changed it on the way (``eco4`` 51.3 ps over 96, ``eco5``
51.1 ps over 84, ``eco6`` 49.1 ps over 48).

``port_buffers`` (electrical)
-----------------------------

4,609 ports meet logic with no buffer or pad between: the 4,608 seam ports,
which the top wires straight to the tiles' seam pins, where the
requirements put the seam flops and each tile pin meets a buffer inside the
tile (the tile's own ``port_buffers`` passes), and ``scan_clk``, which
meets its clock mux. No attempt: a buffer on each seam port would add its
delay and OCV to the seam paths, the class above; the row stays open.

Flat timing (project check)
---------------------------

Best figure, final layout (``build/flat_timing/eco9`` and
``build/flat_timing/eco9_cm``): setup -102 ps (top registers into tiles 5
and 6's transmit CRC), hold -63 ps (tile 0's seam inputs), -50 to -68 ps in
shift and capture; across the tile edge -102 and -15 ps. The hold misses are
the seam window's and, in test, tile 0's ring pin, which arrives about
51 ps before its core pin. The setup misses cross the tile edge: sign-off,
which times the tile by its Liberty view, passes those tile pins, flat
timing reads -102 ps at the flops behind them. No attempt was aimed at that gap; the ECOs above were
measured flat each time (``edge_eco_grid_sizing.rst``, ``flat_timing.rst``).
