Open misses of the top and the attempts on each
===============================================

Each class of miss that stands in ``signoff/pending`` for ``irl_edge``,
with its best figure, its cause as far as it is known, and every attempt
on it, each with the record that has its tool lines and tables. Figures
of the final layout (variant ``eco6``) come from its record run
(``build/signoff/irl_edge``), its audit (``build/signoff/edge_audit_eco6``)
and its flat timing (``build/flat_timing/eco6``).

Seam window (slack; review R19)
-------------------------------

Best figure, final layout: setup -28.2 ps (538 seam inputs, tile 0), hold
-27.3 ps at the slow corner (218, tile 7) and -42.8 ps at the fast corner
(593; -45.0 ps in shift and capture), seam outputs -16.6 ps in setup.

Cause: the 5% OCV on the two long clock paths that the seam budgets
compare, the mean register's and the tile pin's, takes the whole window at
the slow corner (``edge_seam_window.rst``); the end tiles' pin paths also
differ in their mix of wire and cells from the mean register's, so they
move differently between corners (``edge_eco_grid_sizing.rst``).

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

Slew (electrical)
-----------------

Best figure, final layout: 6 pins over 320 ps at the slow corner only,
worst 331.7 ps; the typical and fast corners pass.

Cause: five of the six are single-load wires of 110 to 140 um driven by a
BUFx3 that placement's repair put in (for example ``place27154`` to
``_56150_/A2`` over ``net27153``); the sixth is the D pin of
``g_link[4].u_retry.rx_fields_q[12]`` on such a net. Each is 1 to 12 ps
over at the slow corner. The sizing ECOs time slew on the layout before
them, and these were not among the pins they repaired.

Attempts: ``eco4``'s size stage (slew drivers; 125 to 19 pins), ``eco5``'s
clock slew stage (19 to 6 pins), ``eco6``'s midway buffer on long wires
(the 474 ps pin mended; 6 pins, worst 331.7 ps).

Port skew (clocks, constraint audit)
------------------------------------

Best figure, final layout: 49.1 ps against 45.45 ps at the slow corner on
48 of 3,654 port registers, 46.0 ps at the fast corner on 2.

Cause: fabric port registers on clock leaves that arrive early against
the mean register.

One attempt aimed at it: the first ECO's delay cells ahead of early
fabric leaves (387 pins over 42 ps early, down to 33 over four rounds;
``edge_eco.rst``). The later ECOs changed it on the way (``eco4`` 51.3 ps
over 96, ``eco5`` 51.1 ps over 84, ``eco6`` 49.1 ps over 48).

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

Best figure, final layout: setup -110 ps (top registers into tiles 5 and 6's
transmit CRC), hold -73 ps (tile 7's seam inputs), -69 to -76 ps in shift
and capture (tile 0's ring pin before its core pin); across the tile edge
-110 and -16 ps. The hold misses are the seam window's. The setup misses
cross the tile edge: sign-off, which times the tile by its Liberty view,
reads -3.9 and -0.5 ps at those tile pins, flat timing -110 ps at the
flops behind them. No attempt was aimed at that gap; the ECOs above were
measured flat each time (``edge_eco_grid_sizing.rst``, ``flat_timing.rst``).
