Integration notes
=================

The link edge ``irl_edge`` is a hard block of 1153.2 x 170.6 um that you
place with its south edge on a reticle seam. Eight hardened tiles
(``irl_tile``, 140.1 x 93.4 um), one a link, stand in a row along that edge.
Above them are the 32 retry memories, the row steering and retry logic, the
fabric flops along the north edge, the ring master, the TAP and memory BIST.
The block on the other side of the seam is this same layout turned by 180
degrees. The design is given in :doc:`specification`, and every port and
register in :doc:`interface`.

Placement and pins
------------------

The tiles stand 1.08 um above the south edge at a pitch of 144.1 um, 4.0 um
apart and symmetric about the block's centre line. Link ``t`` is tile ``t``,
counted from the west end. Each tile has its 288 transmit tracks in the west
half of its seam edge, track 0 furthest west, and its 288 receive tracks
mirrored in the east half, so that ``seam_rx_track[i]`` stands at the tile's
width less the offset of ``seam_tx_track[i]``. Each top seam port
(``seam_tx_track[288*t + i]`` and its receive twin) lies on the die edge
exactly below its tile pin and reaches it by a straight M5 wire.

Because the far block is turned, its tile ``7 - t`` faces your tile ``t``,
and its receive half faces your transmit half. The far
``seam_rx_track[288*(7 - t) + i]`` therefore lies exactly opposite your
``seam_tx_track[288*t + i]``, and the far transmit track opposite your
receive track of the same index, so every stitched wire runs straight across
the scribe. Every CONTROL frame carries its sender's link number, and a link
that hears any number other than ``7 - t`` never leaves DOWN and sets its bit
of ``LINK_MISMATCH``, so a swapped seam shows at bring-up.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - south
     - ``seam_tx_track``, ``seam_rx_track``, each below its tile pin
   * - north
     - fabric row ``r`` (``fab_*``) over tile ``r``, each flit bit over the
       tile pin of the same frame bit, with no fabric pins over tile 7
   * - north
     - ``scan_in[k]`` and ``scan_out[k]`` over tile ``k / 4``
   * - north, centre
     - ``core_clk``, ``scan_clk``, ``core_rst_n``, ``scan_mode``,
       ``scan_en``
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``tck``, ``trst_n``, ``tms``, ``tdi``,
       ``tdo`` and the host port (``ring_req_*``, ``ring_rsp_*``)

Row ``r`` of this block is row ``6 - r`` of the far block. A flit that your
fabric sends on row ``r`` leaves the far block on its row ``6 - r``.

Clocks
------

Every domain has its own clock pin, and the top switches all of them to
``scan_clk`` through its clock muxes at the north edge's centre while
``scan_mode`` is 1. The muxes are plain logic, so set ``scan_mode`` only
while the clocks are stopped.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``ring_clk``
     - ``tck``
     - ``scan_clk``
     - Held
   * - ``func``
     - 909 ps (1.1 GHz)
     - 8 ns (125 MHz)
     - 40 ns (25 MHz)
     - not used
     - ``scan_mode``, ``scan_en`` and ``scan_in`` at 0
   * - ``shift``
     - held at 0
     - held at 0
     - held at 0
     - 10 ns (100 MHz), into every domain
     - ``scan_mode = 1``, ``scan_en = 1``, ``trst_n = 0``
   * - ``capture``
     - held at 0
     - held at 0
     - held at 0
     - 10 ns, into every domain
     - ``scan_mode = 1``, ``scan_en = 0``, ``trst_n = 0``
   * - ``mbist``
     - 909 ps
     - 8 ns
     - 40 ns
     - not used
     - as in ``func``, with a BIST instruction loaded

``core_clk`` must come from the same source as the far block's core clock,
and the same edge must clock the two blocks' reference registers to within
``min(w, 271 - w)`` ps of each other, where ``w`` is the delay of the stitched
wire (the specification, Clocks and modes). ``ring_clk`` and ``tck`` are
asynchronous to ``core_clk`` and to each other. Every clock is timed with
30 ps of setup and 10 ps of hold uncertainty and a 5% early and late
derate. The top's timing models state the insertion delay of each clock pin's
tree (see `Hand-off views`_), so that you can balance your tree against it.

Tile clock pins
~~~~~~~~~~~~~~~

The top drives each tile's ``core_clk`` and ``ring_clk`` pins from taps of
its own trunks, one tap a column (the specification, Clock distribution).
You do not reach these pins, but they decide the timing across the tile edge
when you time the levels flat or rebuild the top.

.. list-table::
   :header-rows: 1

   * - Mode
     - Tile ``core_clk`` pin
     - Tile ``ring_clk`` pin
   * - ``func``, ``mbist``
     - core clock from the column's core tap (tile 0) or through a line of
       its own from high on the trunk (tiles 1 to 7), tuned into the tile's
       seam window
     - ring clock from the column's ring tap (tile 0) or through a line of
       its own
   * - ``shift``, ``capture``
     - ``scan_clk`` through the core mux and trunk
     - ``scan_clk`` through the ring mux and trunk, within 6.7 ps of the
       same tile's ``core_clk`` pin at both corners for tiles 1 to 7, and
       about 51 ps before it for tile 0

The tile's port budgets count from its own reference register, and its
timing views state that register's latency as the pin's clock tree path
(268 ps at the slow corner and 171 ps at the fast one, run ``flow/irl_tile``
second pass). The top's reference register is the one nearest the mean
arrival of its core clock. Clocking each tile pin that latency ahead of it
makes both levels' budgets count from the same instant at the seam and frame
ports. In test the tile is timed with both pins switching together, and its
ring-to-core paths have only 6.7 ps of hold to spare at the fast corner
(review finding R20), so its two pins must arrive together.

The fourth pass was built with this distribution on the signed-off tile's
views. The fifth pass, on which the handed-off layout is built, feeds the
core and ring pins of tiles 1 to 6 through lines of delay cells from high
on the trunk instead, so that those tiles' flops sit after the top's
reference at the slow corner and before it at the fast corner, and tiles 0
and 7 from taps or lines tuned on extraction by the ECOs
(``runs/edge_fifth_pass.rst``, ``runs/edge_eco.rst``).

Both clock paths are long enough that their 5% derate takes much of the
seam window at the slow corner. Of the 319 ps that the 590 ps seam budget
leaves, the uncertainty takes 40 ps and the tile's window over its 288 seam
pins 102 ps; the rest must hold the early-to-late spread of the reference
register's clock and of the tile pin's own clock. On ``eco6``, whose
reference register arrives about 756 ps after ``core_clk``, that left no
window on five of the eight tiles. The final layout (variant ``eco9``) has
every clock cell on SLVT and its column delay buffers on RVT, which puts
the reference register at about 671 ps and leaves every tile a window of 16
to 33 ps there (``runs/edge_eco_vt.rst``). The lines of tiles 1 to 6 are
tuned into those windows. Tiles 0 and 7 are not: their pins would have to
move one way at the slow corner and the other way at the fast corner, so
their seam inputs stay short by up to 8.0 ps in setup and 26.7 ps in hold
(`Not signed off`_). In test, the ring pins of tiles 1 to 7 arrive within
6.7 ps of their core pins at both corners; tile 0's ring pin, on the ring
tap, arrives about 51 ps before its core pin at the slow corner and 46 ps
at the fast corner.

Resets
------

``core_rst_n``, ``ring_rst_n`` and ``trst_n`` are active low and
asynchronous at the pins. Each domain releases its reset through a two-stage
synchroniser of its own, except the TAP, which ``trst_n`` clears without
TCK.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Other domains
   * - ``core_rst_n``
     - 16 core cycles
     - links to DOWN, sequences, retry state, credits of the edge and of its
       fabric, applied selects and deskew to identity, BIST engine
     - ring registers keep the host's values, so write ``APPLY``, ``SKIP``
       and ``DEAD`` again
   * - ``ring_rst_n``
     - 8 ring cycles
     - ring master, ring nodes and every ring register
     - the core domain keeps its maps, skip link and link states, so traffic
       goes on, and no host request is taken while it is low
   * - ``trst_n``
     - 2 TCK cycles, or 80 ns with TCK stopped
     - TAP to Test-Logic-Reset, instruction IDCODE, BIST select off
     - a BIST run stops, and links held down by BIST start again

Note these rules at the pins:

* ``core_rst_n`` is shared with the fabric's own edge interface, whose credit
  state it must clear as well.
* ``fab_tx_credit`` and ``fab_rx_valid`` are 0 from the third ``core_clk``
  edge after ``core_rst_n`` falls, since the reset asserts through the edge's
  two-stage synchroniser, and stay 0 until the edge leaves reset.
* The edge may take ``fab_rx_credit`` and ``fab_tx_valid`` from the third
  ``core_clk`` edge after ``core_rst_n`` rises. Hold both at 0 during core
  reset and for four core cycles after ``core_rst_n`` rises, and have your
  fabric return credits from the fifth cycle.
* ``ring_req_ready`` is 0 during ring reset, and the host port's outputs are
  not defined in the first three ring cycles of a reset.
* The core reset may end before the ring reset. The core domain takes no
  ``SKIP``, ``DEAD`` or ``LINK_UP`` write while its own copy of
  ``ring_rst_n`` is low (review finding R17).
* With ``scan_mode`` at 1 the synchronisers are bypassed, and
  ``core_rst_n`` and ``ring_rst_n`` act directly as synchronous resets.

Inside the block every path from a reset pin is bounded (two core periods
for ``core_rst_n``, one ring period for ``ring_rst_n``, half a TCK period for
``trst_n``), and no path from a reset pin has a hold check.

Port budgets
------------

Each figure is the time outside the block, given as the maximum input or
output delay. The minimum is 0 everywhere. A budget counts from the register
nearest the mean arrival of the port's clock. The budgets take every input as
driven by a ``BUFx4_ASAP7_75t_R``, every output as loaded by 5 fF and each
``seam_tx_track`` by 20 fF for the stitched wire.

.. list-table::
   :header-rows: 1

   * - Ports of ``irl_edge``
     - Clock
     - ``func``, ``mbist``
     - ``shift``, ``capture``
   * - ``seam_rx_track`` in, ``seam_tx_track`` out
     - ``core_clk``
     - 590 ps
     - 3 ns
   * - ``fab_tx_flit``, ``fab_tx_valid``, ``fab_rx_credit`` in, and
       ``fab_tx_credit``, ``fab_rx_flit``, ``fab_rx_valid`` out
     - ``core_clk``
     - 360 ps
     - 3 ns
   * - ``ring_req_*`` in, ``ring_req_ready`` and ``ring_rsp_*`` out
     - ``ring_clk``
     - 4 ns
     - 3 ns
   * - ``tms``, ``tdi`` in
     - ``tck``
     - 20 ns
     - 3 ns
   * - ``tdo`` out
     - ``tck``
     - 10 ns
     - 3 ns
   * - ``scan_in`` in
     - ``scan_clk``
     - held at 0
     - 3 ns
   * - ``scan_out`` out
     - ``scan_clk``
     - 100 ps, nominal
     - 3 ns

In test every port runs on ``scan_clk``, and the tester has 30% of the
10 ns period at each data port. Drive the inputs at most 3 ns after a rising
edge and strobe the outputs in the last 3 ns before the next one. The host
drives ``tms`` and ``tdi`` from the falling edge of TCK and samples ``tdo``
on the rising edge. ``tdo`` leaves on the falling edge, so the TAP keeps a
quarter period and the host the rest. Nothing samples ``scan_out`` outside
scan mode, so its functional figure is nominal. ``scan_en`` is held in each
mode and ``scan_mode`` is static.

The tile's own budgets are those that the top was built to:

.. list-table::
   :header-rows: 1

   * - Ports of ``irl_tile``
     - ``func``, ``mbist``
     - ``shift``, ``capture``
   * - ``seam_rx_track`` in, ``seam_tx_track`` out
     - 590 ps
     - 3 ns
   * - ``frm_tx_*`` in
     - 600 ps
     - 3 ns
   * - ``frm_rx_ready``, ``frm_rx_run``, ``frm_rx_restart`` in
     - 300 ps
     - 3 ns
   * - ``frm_rx_*`` out
     - 600 ps
     - 3 ns
   * - ``ring_in`` in, ``ring_out`` out (``ring_clk``)
     - 4 ns
     - 3 ns

Supply
------

The block has one supply, ``VDD`` and ``VSS``. It is fed from bumps on a
50 um pitch over the whole block, with VDD and VSS alternating along each
row and column. The floorplan centres three rows of 23 bumps on the die, VDD
at the south-west corner, and sign-off feeds the mesh at nine points under
each bump's 16 um pad (``signoff/irl_edge.bumps.toml``, written by
``make edge-bumps``). The drop figures below hold for bumps at those places,
joined to the M9 straps under each pad.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M8, M9
     - 2 um VDD and VSS straps every 6 um over the whole block, under the
       bumps, with no signals
   * - M7
     - 0.544 um every 5.4 um, down to the top's M6 straps and onto the
       tiles' M6 supply pins
   * - M5, M6
     - M5 every 2.7 um and M6 every 5.4 um over the top's cells, and M5 and
       M7 straps of each memory's own, stacked up to the mesh
   * - M1, M2
     - rails

Each tile's supply pins are its M6 straps, which keep a 5.4 um pitch so that
the top's M7 straps land on them. You never reach a tile's supply directly.

Static IR drop is at most 3% per rail at 1.25 times peak power, so 2.4% at
the peak workload, shared as 0.4% in the tile and 2.0% in the top. The drop
is counted from the bump pads, so the drop in your package and
redistribution layer comes on top of it. The first routed top drew
358.1 mW at the workload (run ``flow/irl_edge``, commit a133f45, whole
sign-off), and a tile 20.4 mW (run ``flow/irl_tile`` second pass). Each
memory counts 3 mW.

Bring-up
--------

After the resets each link comes up by itself on an empty map, with every
track in use and no deskew. To repair tracks and align skew, run the
training sequence of the specification (Training and deskew) on both blocks
through the host port, then:

#. Write ``SKIP`` on this block with the link to leave out and its valid bit
   (link 7 with no dead link), and ``SKIP`` on the far block with ``7 - u``.
   Rows carry nothing until both are written, and ``SKIP_MISMATCH`` shows a
   pair that does not agree.
#. Read ``LINK_STATE``. Every link that is not dead reads RUN.
#. Start the fabric. The edge grants 63 credits for each row, and your
   fabric returns its receive buffer depth on ``fab_rx_credit``, at most 255
   a row.

To retire a link in service, write the new skip link on both blocks.
``RETIRE_BUSY`` reads 1 until every moved row runs on its new link, and no
flit is lost, repeated or reordered. If the link no longer passes frames,
set its ``DEAD`` bit on both blocks first (see `Known limitations`_).

Test access
-----------

Scan has 32 chains at the top. Chain ``k`` runs from ``scan_in[k]`` through
chain ``k mod 4`` of tile ``k / 4`` and then a segment of the top to
``scan_out[k]``, with a lockup latch at every clock-domain crossing and every
tile-to-top crossing. In the second pass of the top the chains hold 3,196 or
3,197 flops each, 2,799 of them in the tile (run ``flow/irl_edge`` second
pass). To run scan:

#. With the clocks stopped, set ``scan_mode`` to 1 and hold ``trst_n`` low
   for the whole test, which keeps the TAP in Test-Logic-Reset and the
   memories on their functional inputs.
#. Hold ``core_clk``, ``ring_clk`` and ``tck`` at 0 and run ``scan_clk`` at
   10 ns.
#. Shift with ``scan_en`` at 1 and ``core_rst_n`` and ``ring_rst_n`` at 1,
   and capture with ``scan_en`` at 0.

The clock gates take ``scan_en`` as their test enable. The synchronisers'
stages, the TAP's reset flops and the 32 memories are not scanned, so ATPG
sees their outputs as unknown. The chain list and test protocol of each level
are among the hand-off views.

Each top ``scan_out`` port is driven by an AND gate of its chain and
``scan_mode``, so it reads 0 whenever ``scan_mode`` is 0. The gates were
added to the scan stitcher after the second pass was routed, and no routed
top holds them yet. In that pass's netlist, which the hand-off takes,
``scan_out`` follows the last flop of its chain and is unknown after reset
(row ``fourstate`` under `Not signed off`_). The tile's ``scan_out`` ports
feed the top's chains and keep a plain buffer.

Memory BIST runs from the TAP, with ``core_clk`` running and ``core_rst_n``
and ``trst_n`` high:

#. Load ``BIST_CTRL`` (1000) and shift a 1 into its data register. Update-DR
   starts March C- on all 32 memories at ``core_clk``.
#. Wait about 700 core cycles.
#. Load ``BIST_STATUS`` (1001) and shift out its 34 bits: bit 0 ``done``,
   bit 1 ``running``, and in bits 33:2 the fail bit of memory ``4*t + m``
   (link ``t``, memory ``m``).

Every link is held in DOWN while either BIST instruction is loaded, and the
links come up again when you leave it. The TAP also has IDCODE (0001,
0x0E1D0001) and BYPASS, and no boundary register. On the hand-off netlists of
both levels (the top's fourth pass, ``runs/handoff.rst``) the BIST passes
all 32 memories and reports a fault injected in memory 13, and IDCODE and
BYPASS pass.

The seam tracks are tested by the training sequence through the host port.
Its PRBS-7 checkers set a sticky fault bit on each track that fails.

Hand-off views
--------------

``make handoff`` writes the views of both levels under ``build/handoff``
(``HANDOFF=`` names another folder). It takes the routed databases of the last
flow runs and the tile's views from ``make tile-views``, and it fails when a
view cannot be built or fails its check. ``make -j3 handoff`` keeps within four
cores and took 27 minutes on the second pass of both levels, most of it in the
netlist simulations. Each level has a folder of its own, ``irl_tile/`` and ``irl_edge/``,
which holds these files (``LEVEL`` is the level's name):

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, in which the top holds the tile's layout as checked against
       the tile's own GDS
   * - ``LEVEL.lef``
     - abstract with the signal pins, the ``VDD`` and ``VSS`` pins and
       obstructions over every layer in use
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing models at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C
   * - ``LEVEL.v``
     - final netlist with scan
   * - ``LEVEL.spef``
     - parasitics of the final layout, for all three corners
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``,
       ``LEVEL_mbist.sdc``
     - constraints of each mode
   * - ``LEVEL.chains``, ``LEVEL_chains.json``
     - scan chains in shift order, as a plain list and as JSON with the
       registers that no chain holds
   * - ``LEVEL_scan_protocol.txt``
     - scan test protocol
   * - ``LEVEL_views.log``
     - check of the abstract and the timing models against the netlist
   * - ``irl_edge/sim/bist.log``, ``idcode.log``, ``bypass.log``
     - memory BIST, IDCODE and BYPASS through the TAP on the final netlists
   * - ``irl_edge/sim/scan_shift.log``
     - every chain shifted on the final netlists with the protocol's holds

``MANIFEST.txt`` lists every file with its size and SHA-256 digest and names
the databases that they came from. ``cases.log`` shows each check of the
hand-off failing on a bad case.

The top's GDS contains the eight tiles. The retry memories
(``fakeregfile_64x64``) have no layout in the kit, so their cell is empty and
must be filled with the memory's layout when the chip is streamed out.

The timing models of the tile are those that the top was built with. Those of
the top were each written in an OpenROAD session holding that corner alone,
because with several corners loaded the fast model takes the slow
clock-to-output times. Every clock pin of the top's models carries the
insertion delay of its tree as minimum and maximum clock tree paths, so your
clock tree can be balanced against it. The tile's models state it for
``core_clk`` alone, which is the pin that the top aligns.

Sign-off extracts parasitics at the slow, typical and fast corners, but ASAP7
has one set of extraction rules, so the three files are equal. The flow's own
extraction uses the same rules, and on the second pass of both levels it gave
the same file apart from its date. It is handed off as ``LEVEL.spef`` for
every corner.

Each SDC file was written by OpenROAD's ``write_sdc`` after the final
database, its parasitics and the project's constraints of that mode had been
read. It is flat, in ps and fF, and sources no other file. A port delay names
the register that its budget counts from with ``-reference_pin``, chosen
nearest the mean clock arrival at the three corners together. Every file has
been read back on its final netlist in a fresh OpenSTA session with no other
file, and the hand-off stops on any warning.

The scan chain list gives every cell in shift order with its scan input pin,
the clock of its domain and its active edge, and marks the lockup latches.
The protocol file says what must be held during the test, which clock muxes
select ``scan_clk`` at the top and how the resets are held. At the top,
``trst_n`` is held low for the whole test, which keeps the TAP in
Test-Logic-Reset and the memories on their functional inputs.

Known limitations
-----------------

Flits that a link held when it is declared dead are lost (review finding S5).
A dead link never leaves DOWN, and its sender discards the frames it holds
and counts them in ``LOST_FLITS``, so the far fabric sees a gap in that row.
The same count is made on every entry to DOWN but a core reset, so it also
covers a far block that sets ``DEAD`` first and sends this link to DOWN
(review finding R16). A ``LINK_UP`` request and a BIST instruction take links
down in the same way, and a March C- run empties the buffers again when it
starts and while it runs, since it overwrites the retry memories. ``LOST_FLITS`` counts frames
that were delivered but not yet acknowledged as well, so it can exceed the
gap that the far fabric sees by up to a round trip of frames. It has 16 bits,
saturates and is cleared by a core reset.

Each direction of each tile repairs at most 16 dead tracks (``SPARES``), and
each block has one spare link. A track whose training marker arrives more
than two cycles after the earliest sets ``LATE`` and must be marked dead
before training again.

The retry memories (``fakeregfile_64x64``) have only a typical timing view,
derated by 10% early and late in every corner, so every figure that rests
on them is an estimate.

Not signed off
--------------

The design is not signed off. The tile is: its third pass with its ECO ends
in SIGNOFF PASS, and the views handed off are that tile's. The top's views
are built from its final layout, the fifth pass with seven ECOs on the
routed layout, the last of which moves the clock network's cells to SLVT
and tunes the tile pin lines by flavour (``make edge-eco9``,
``runs/edge_eco.rst``, ``runs/edge_eco_grid_sizing.rst``,
``runs/edge_eco_vt.rst``; ``make handoff``, ``runs/handoff.rst``). It was
signed off in three runs (the constraint audit, DRC and every other check),
and every miss of that sign-off stands in ``signoff/pending``. The table
follows that list, each row with the run that gave its figure, and a row
leaves it when the list drops it.

In the functional, capture and BIST modes the top's constraints cut the
scan flops' SI checks: each SE pin follows ``scan_en`` through buffers
(``scan_chains.py``, ``chains:enables``), and those modes hold it at 0. If
you time the top flat with constraints of your own, do the same or expect
shift paths timed at the functional period.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Target
     - Run
   * - ``irl_edge:electrical``
     - 2 pins over 320 ps at the slow corner only (worst 331.7 ps);
       ``port_buffers``: the 4,608 seam ports meet the tiles' pins with no
       buffer at the top (each tile pin meets a buffer inside the tile),
       and ``scan_clk`` meets its clock mux
     - 320 ps; a buffer or pad at each switching port
     - ``flow/irl_edge`` variant ``eco9``, sign-off record run
       ``build/signoff/irl_edge``
   * - ``irl_edge:slack``
     - the end tiles' seam inputs: tile 0's miss setup at the slow corner
       (33, worst -8.0 ps) and hold at the fast corner (288, -24.4 ps),
       tile 7's hold at the fast corner (288, -26.7 ps) and the typical
       corner (85, -12.3 ps); one seam input each of tiles 1 and 6 in
       setup (-0.4 and -0.3 ps); off the seam tile 0's frame pin
       ``frm_tx_body[15]`` (-7.5 ps) in setup and one scan input in shift
       (-0.5 ps) in hold
     - 0 ps
     - ``flow/irl_edge`` variant ``eco9``, sign-off record run
       ``build/signoff/irl_edge``; ``runs/edge_seam_window.rst``,
       ``runs/edge_eco_vt.rst``
   * - ``irl_edge:clocks``
     - port skew 46.9 ps at the slow corner and 47.2 ps at the fast corner
       (13 of 3,654 port registers, the fabric output registers of one
       clock leaf); clock slew passes
     - 45.45 ps, 60 ps
     - ``flow/irl_edge`` variant ``eco9``, constraint audit
       (``build/signoff/edge_audit_eco9``)
   * - ``flat_timing``
     - ``func`` and ``mbist`` setup -102 ps and hold -63 ps, ``shift`` and
       ``capture`` hold -50 to -68 ps; across the tile edge setup -102 ps,
       hold -15 ps
     - 0 ps
     - ``flat_timing/eco9`` and ``flat_timing/eco9_cm`` (final layout)
