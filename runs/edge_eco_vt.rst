Clock network on SLVT (variant eco9)
====================================

The seam window at the slow corner is taken by the 5% OCV on two long clock
paths, the mean register's (about 756 ps on ``eco6``) and the tile pin's
(`Seam window <edge_seam_window.rst>`_). Every 100 ps taken off both gives
back about 28 ps of window. The trunk ECO (``eco7``,
`Trunk on the upper layers <edge_trunk_layers.rst>`_) shortened them by
moving wire to M6 and M7, at the price of a route of every net. This ECO
shortens them by the cells instead.

A cell of the kit has the same footprint and pins in its three flavours
(the LEF macros of BUFx24 in LVT and SLVT differ only in the implant layers
of their obstructions), so a change of flavour needs no new wire, and the
routed layout's extraction stays exact. ``make edge-eco9``
(``flow/hooks/edge_eco_vt.tcl``) works on ``eco6`` in three timer sessions,
each on the database of the one before, with ``eco6``'s extraction at the
slow and fast corners and the mode's own constraints:

#. ``core`` (functional mode): every cell that drives a clock net, 1,340 of
   1,343 (BUFx24 in LVT, delay cells in RVT, clock gates, the clock muxes),
   goes to SLVT. The column delay buffers, which feed the top's registers
   and not the tile pins, then take the flavour that leaves the best worst
   seam slack, and each tile's core pin is brought into its window by the
   flavours of the cells that feed that pin alone (its line: source buffer,
   repeaters, delay cells and pin buffer). Each memory's clock delay buffers
   are chosen the same way against its write and read paths.
#. ``paths`` (functional mode): the tile pins are tuned again against the
   register at the new mean (see below); clock leaves whose port registers
   sit more than 42.45 ps (the 45.45 ps port skew bar less 3 ps) early of
   the mean go to a slower flavour where that brings them inside and the
   hold slack at their registers keeps 5 ps; cells on data paths that miss
   setup go to a faster flavour where the hold slack at their output keeps
   5 ps; and the drivers of pins over the slew limit go to SLVT.
#. ``ring`` (shift mode): each tile's ring pin is brought to its core pin in
   test by the flavours of its own line, and cells that feed only scan
   inputs that miss hold go to a slower flavour.

A flavour choice for a line is made from measured steps: each cell is
swapped to each other flavour alone, the shift of the pin's clock at both
corners is read, and every combination is scored by the worst seam slack
that it predicts (a later tile clock gives its inputs setup and takes hold,
and the other way round for its outputs). Three rounds correct what the
steps' sum gets wrong, about 5 ps in the first round.

What the clock cells' flavour gives
-----------------------------------

From the ECO's log (``6_eco_vt_core.log``), worst seam slacks of each tile
in functional mode; setup and hold of the seam inputs and their sum at the
slow corner, ps:

.. list-table::
   :header-rows: 1

   * - Tile
     - ``eco6``
     - every clock cell on SLVT
   * - 0
     - -30.8 / +37.3 / +6.5
     - +35.3 / +2.0 / +37.4
   * - 1
     - -22.5 / +20.3 / -2.2
     - +15.9 / +19.8 / +35.7
   * - 2
     - -3.9 / -7.8 / -11.7
     - +0.3 / +33.5 / +33.8
   * - 3
     - -8.6 / -4.2 / -12.8
     - -17.5 / +52.9 / +35.4
   * - 4
     - -8.8 / -3.5 / -12.3
     - -18.8 / +54.7 / +35.9
   * - 5
     - -6.1 / -4.8 / -10.8
     - -3.0 / +38.0 / +35.0
   * - 6
     - -18.5 / +16.0 / -2.5
     - +16.4 / +19.6 / +36.0
   * - 7
     - +20.9 / -28.4 / -7.5
     - +57.2 / -26.8 / +30.5

The mean register moved from 756.0 to 638.9 ps at the slow corner and from
507.6 to 469.5 ps at the fast corner, and every tile's window grew by 23 to
46 ps, more than the trunk ECO gave (10 to 18 ps) and without a route.
The window's centre moved too: the middle tiles' pins now sat early, the end
tiles' late.

Choices and their limits
------------------------

Column delay buffers. Each flavour was scored by the best worst seam slack
over all tiles (``ECO: column delays on``): RVT gave -32.4 ps, LVT
-39.6 ps, SLVT -42.2 ps, so RVT was kept. It puts the mean register 32 ps
later at the slow corner and 10 ps later at the fast corner. Tile 0, on its
tap with no cell of its own, moves only by this.

Lines. A slower flavour moves a pin about three times as far at the slow
corner as at the fast corner. Tiles 2 to 5 have windows of 16 to 22 ps at the
slow corner and their lines centre them; tiles 1 and 6 meet both corners
with a few ps. The end tiles cannot: tile 7's line is on SLVT throughout
and its pin is still about 27 ps late for hold at the fast corner, and
tile 0 would need its pin later at the slow corner and earlier at the fast
corner. Both need the mean register later at the fast corner only, which no
flavour gives, since every cell slows more at the slow corner than at the
fast one.

Reference register. The constraints choose the register nearest the mean
as the port budgets' reference when they are read. The ``core`` stage read
them on ``eco6``, whose register then sat about 7 ps off the new mean at the
slow corner, so its tile figures were 7 ps too good there; the ``paths``
stage reads them on the ``core`` stage's layout, as sign-off does, and tunes
the lines again (tiles 1 and 6 from -8.3 to 0.0 ps of setup).

Memories. On SLVT throughout, the write address of one memory missed setup
by 13.6 ps at the slow corner (its clock delay buffers had been LVT, and
the falling-edge write registers give the memory half a cycle). The first of
each memory's two clock delay buffers went to RVT; the second, which drives
both clock pins (about 50 fF), stays on SLVT, since a slower flavour would
take their slew towards the 60 ps clock slew limit. The worst predicted
slack at a memory rose from -13.6 to -4.0 ps, and the data path stage
took the rest (sign-off: no memory pin misses).

Port skew. The first sign-off of this ECO (``build/signoff/edge_pieces_eco9``,
before the port skew step) read port skew 46.8, 46.7 and 47.2 ps at the slow,
typical and fast corners against 45.45 ps, on 14 to 29 fabric output
registers of one column (``u_fabric_io.fab_rx_flit[1732]`` at 624.3 ps
against a mean of 671.0 ps), with clock slew passing (``eco6``: 49.1 ps).
The column delay buffers' RVT had moved the mean later than those leaves.
The port skew step took 14 of the 15 early leaves to RVT or LVT, with their
port registers then within 39.9 to 42.4 ps of the mean. It left the
fifteenth, ``clkbuf_leaf_30_core_trunk_1_1_0_1_net_regs``, as it was, and
the final layout's audit finds its 13 fabric output registers still 46.9 ps
early at the slow corner and 47.2 ps at the fast corner
(``u_fabric_io.fab_rx_flit[1732]``). A probe on the final database
(``leaf30.log`` of variant ``vt_test``, the ECO's timer) reads the leaf's
registers at -47.2 to -45.7 ps from the mean on SLVT, -46.0 to -41.4 ps on
LVT and -43.2 to -33.4 ps on RVT, with their hold slack at 76.9 ps or more.
RVT would have brought them inside the 45.45 ps bar, but not inside the
step's own 42.45 ps, since the fast corner moves about a third as far, so
the step kept SLVT. The next round of this ECO takes a flavour within the
bar where none meets the margin.

Ring pins. Tiles 1 to 7 come within 6.7 ps of their core pins in test
(from -85.6 to +6.5 ps). Tile 0's ring pin, on the ring tap, stays 51.4 ps
before its core pin at the slow corner and 45.7 ps at the fast corner, as on
``eco6``; it has no cell of its own.

Sign-off
--------

``eco9`` is the final layout. Its sign-off is three runs on one database,
side by side with four jobs each, as for ``eco6``:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - ``build/signoff/irl_edge`` (``--record``)
     - every check but DRC and the constraint audit
     - 22 pass; slack and electrical open; 12 figures in ``runs/signoff.csv``; 44 min 37 s
   * - ``build/signoff/edge_drc_eco9``
     - DRC
     - pass, 418 windows, 3,453 s
   * - ``build/signoff/edge_audit_eco9`` (``--record``)
     - clocks, sdc, constrained, exceptions
     - sdc, constrained, exceptions and clock slew pass; clocks open on port skew alone; 4 figures in ``runs/signoff.csv``; 104 min 28 s

Against ``eco6`` (sign-off figures; worst slack and failing endpoints):

.. list-table::
   :header-rows: 1

   * - Item
     - ``eco6``
     - ``eco9``
   * - setup, slow corner
     - -28.2 ps, 543 (538 seam inputs, 3 tile frame pins, 2 memory pins)
     - -8.0 ps, 36 (tile 0: 33 seam inputs and one frame pin; tiles 1 and 6 one seam input each, -0.4 and -0.3 ps)
   * - hold, slow corner
     - -27.3 ps, 218
     - pass
   * - hold, typical corner
     - -38.1 ps, 294
     - -12.3 ps, 86 (tile 7; one of tile 0's at -0.1 ps)
   * - hold, fast corner (func; shift and capture)
     - -42.8 ps, 593; -45.0 ps
     - -26.7 ps, 576 (tiles 0 and 7, -24.4 and -26.7 ps); -26.4 ps, and one scan input at -0.5 ps in shift
   * - seam outputs, setup
     - -16.6 ps, 108
     - pass
   * - slew over 320 ps, slow corner
     - 6 pins, worst 331.7 ps
     - 2 pins, worst 331.7 ps (drivers already SLVT; a larger driver needs a route)
   * - port skew (bar 45.45 ps)
     - 49.1 ps slow, 46.0 ps fast
     - 46.9 ps slow, 46.8 ps typical, 47.2 ps fast, 13 registers at each corner, all on one leaf (before the port skew step 46.8, 46.7 and 47.2 ps on 14 to 29)
   * - IR drop, VDD; VSS; with the tile
     - 1.542%; 1.767%; 2.043%
     - 1.81%; 1.80% (the SLVT clock cells' leakage); 2.088% against 2.4%
   * - SLVT share
     - 6.5% of 73,307
     - 8.2% of 73,307 (5,990 cells)

The seam class is now the two end tiles alone, as the lines section above
found: tile 0's inputs miss setup by up to 8.0 ps at the slow corner and
hold by 24.4 ps at the fast corner, tile 7's hold by 26.7 ps at the fast
corner. Each needs its pin later at one corner and earlier at the other
against the mean register, which no choice of flavours gives; a line of
another make-up (more wire, fewer cells) or the trunk of review finding R24
can. The project's checks on ``eco9`` pass: SLVT and the 32 scan chains
(``build/checks_eco9_part.log``), the four-state and BIST netlist
simulations (``build/netsim_eco9.log``) and the scan flush of 3,209 bits
through 32 chains (``build/scan_eco9.log``); the total IR drop
(``build/checks_eco9.log``).

Flat timing of ``eco9`` (``scripts/timing/flat_timing.py``, func and shift
in ``build/flat_timing/eco9`` one session at a time, capture and mbist in
``build/flat_timing/eco9_cm``) reads setup -102 ps in func at the slow
corner (top registers into tile 5's and 6's transmit CRC, as on ``eco6``:
sign-off times those tile pins by the tile's view and passes them), hold
-63 ps in func at the fast corner (tile 0's seam inputs), -50 and -68 ps
in shift and -51 and -68 ps in capture at the slow and fast corners, and
mbist as func; across the tile edge setup
-102 ps and hold -15 ps (tile 2's receive CRC into the top's
``rx_data_q``). ``eco6`` read -110, -73 and -69 to -76 ps, and -110 and
-16 ps across the edge.
