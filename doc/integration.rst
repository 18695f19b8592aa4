Integration notes
=================

This page is for you when you place the link edge on a reticle and bring it
up. The ports and registers it names are in :doc:`interface`.

Placement on the seam
---------------------

The block sits with its south edge on the reticle seam. The block on the far
side of the seam is the same layout turned by 180 degrees, so its tile
``7 - t`` faces your tile ``t``, and its seam port ``seam_rx_track[i]`` of that
tile lies exactly opposite your ``seam_tx_track[i]``. Each top seam port is on
the die edge below its tile pin, which stands 1.08 um inside the edge; the
stitched wires run straight across the scribe.

The fabric rows leave on the north edge, row ``r`` over tile ``r``; the pins
over tile 7 carry no row. Ring, host port and TAP pins are on the west edge.
Power comes in through bumps on a 50 um pitch, VDD and VSS alternating, onto
the M8 and M9 mesh.

Clocks and resets
-----------------

``core_clk`` must come from the same source as the far block's core clock,
with any fixed phase. ``ring_clk``, ``tck`` and ``scan_clk`` are free-running
and asynchronous. Hold each reset low for at least its minimum time (16 core
cycles, 8 ring cycles, 80 ns for ``trst_n``). ``core_rst_n`` is shared with the
fabric's own edge interface, whose credit state it must also clear.

Bring-up
--------

After the resets the links come up by themselves on an empty map, with every
track in use and no deskew. To repair tracks and align skew, run the training
sequence of the specification on both blocks through the ring, then:

#. Write ``SKIP`` on this block with the link to leave out (7 with no dead
   link) and the far block with ``7 - u``. Rows carry nothing until both are
   written, and ``SKIP_MISMATCH`` shows a pair that does not agree.
#. Read ``LINK_STATE``: every link that is not dead reads RUN.
#. Start the fabric. The edge grants 63 credits for each row; return your
   receive buffer depth on ``fab_rx_credit``.

To retire a link in service, set its ``DEAD`` bit on both blocks if it no
longer passes frames, then write the new skip link on both. ``RETIRE_BUSY``
reads 1 until every moved row runs on its new link. Flits that a dead link
held are lost and counted in ``LOST_FLITS``.

Test
----

Scan has 32 chains at the top, each through one chain of one tile and then a
segment of the top, shifted by ``scan_clk`` with ``scan_mode`` and
``scan_en`` set. Memory BIST runs from the TAP: load ``BIST_CTRL``, shift a 1,
wait about 700 core cycles, then load ``BIST_STATUS`` and shift out 34 bits.
The links are held down while either BIST instruction is loaded.
