Interface
=========

This page gives every port and register of both levels. Times are in core
cycles unless a clock is named. ``TRACKS`` is ``272 + SPARES`` (288). Buses of
several rows or links are flat, with row or link ``k`` in bits
``[k*W +: W]``.

Top ports (``irl_edge``)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - flit clock, 1.1 GHz
   * - ``ring_clk``
     - in
     - 1
     -
     - ring and host port clock, 125 MHz
   * - ``tck``
     - in
     - 1
     -
     - TAP clock, 25 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - test clock, 100 MHz, used when ``scan_mode`` is 1
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, low for at least 16 core cycles
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, low for at least 8 ring cycles
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, low for at least 80 ns
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck`` rising
     - TAP inputs
   * - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - TAP output, 0 when not shifting
   * - ``scan_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` into every domain and bypasses reset synchronisers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - ``scan_clk``
     - scan chains
   * - ``seam_tx_track``
     - out
     - 8 x ``TRACKS``
     - ``core_clk``
     - stitched tracks to the far block, link ``t`` in ``[t*TRACKS +: TRACKS]``
   * - ``seam_rx_track``
     - in
     - 8 x ``TRACKS``
     - ``core_clk``
     - stitched tracks from the far block
   * - ``fab_tx_flit``
     - in
     - 7 x 256
     - ``core_clk``
     - flit from the fabric for row ``r``
   * - ``fab_tx_valid``
     - in
     - 7
     - ``core_clk``
     - ``fab_tx_flit`` of the row holds a flit; spends one credit
   * - ``fab_tx_credit``
     - out
     - 7 x 4
     - ``core_clk``
     - credits granted to the fabric this cycle, 0 to 15
   * - ``fab_rx_flit``
     - out
     - 7 x 256
     - ``core_clk``
     - flit delivered to the fabric for row ``r``
   * - ``fab_rx_valid``
     - out
     - 7
     - ``core_clk``
     - ``fab_rx_flit`` of the row holds a flit
   * - ``fab_rx_credit``
     - in
     - 7 x 4
     - ``core_clk``
     - buffer slots returned by the fabric this cycle, 0 to 15
   * - ``ring_req_valid``
     - in
     - 1
     - ``ring_clk``
     - host request
   * - ``ring_req_ready``
     - out
     - 1
     - ``ring_clk``
     - request taken when valid and ready are both 1
   * - ``ring_req_write``
     - in
     - 1
     - ``ring_clk``
     - 1 write, 0 read
   * - ``ring_req_addr``
     - in
     - 14
     - ``ring_clk``
     - bits 13:10 target (0 to 7 tile, 8 top), bits 9:0 word address
   * - ``ring_req_wdata``
     - in
     - 32
     - ``ring_clk``
     - write data
   * - ``ring_rsp_valid``
     - out
     - 1
     - ``ring_clk``
     - one-cycle response to each request, reads and writes alike
   * - ``ring_rsp_rdata``
     - out
     - 32
     - ``ring_clk``
     - read data, 0 for a write
   * - ``ring_rsp_error``
     - out
     - 1
     - ``ring_clk``
     - target 9 to 15, or an address that no register decodes

The host port takes one request at a time: ``ring_req_ready`` stays 0 from
the cycle after a request is taken through its response cycle, and is 1 again
in the cycle after the response. It is 0 while the ring domain is in reset, and the host port's outputs are
not defined in the first three ring cycles of a reset. A
response comes within 40 ring cycles. A write to ``SKIP``, ``DEAD`` or
``LINK_UP`` is answered once the core domain has taken it, and a read of
``LINK_STATE``, ``LOST_FLITS`` or ``FAB_OVERRUN`` once the core domain has
answered it. If the core clock does not do so within 31 ring cycles the
answer is an error, and a write already sent to the core is still taken whole
when its clock runs. A ``SKIP``, ``DEAD`` or ``LINK_UP`` write that finds an
earlier one still waiting for the core domain is sent only once that one is
taken, so if the earlier one still waits after the 31 ring cycles, the write
is not sent and is answered with an error. ``SKIP`` and ``DEAD`` read the
last value sent to the core domain. A packet that comes back from the ring
unserved is answered with an error. Writes to read-only registers are ignored
without an error.

Fabric rules:

* ``fab_tx_valid`` without a credit held is a fabric error; the flit is
  discarded and ``FAB_OVERRUN`` counts it.
* ``fab_rx_valid`` is 1 only against a credit returned earlier on
  ``fab_rx_credit``. The fabric must not return more than 255 credits a row.
* Flits of a row leave in the order they came, on both sides of the seam.
  Row ``r`` here is row ``6 - r`` of the far block.
* ``fab_tx_credit`` and ``fab_rx_valid`` are 0 from the third ``core_clk``
  edge after ``core_rst_n`` falls until the edge leaves reset, because the
  reset asserts through the same two-stage synchroniser that releases it.
* The edge may take ``fab_rx_credit`` and ``fab_tx_valid`` from the third
  ``core_clk`` edge after ``core_rst_n`` rises. The fabric must hold both at
  0 during core reset and for four core cycles after ``core_rst_n`` rises,
  and starts returning credits from the fifth cycle.

Tile ports (``irl_tile``)
-------------------------

The frame interface is registered on the tile's side in both directions.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``ring_clk``
     - in
     - 1
     - carry ``scan_clk`` in shift and capture
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1
     - asynchronous resets, synchronised inside the tile
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the tile's chains
   * - ``seam_tx_track``, ``seam_rx_track``
     - out, in
     - ``TRACKS``
     - seam tracks
   * - ``frm_tx_body``
     - in
     - 256
     - frame body for this cycle's slot
   * - ``frm_tx_data``
     - in
     - 1
     - 1 DATA, 0 CONTROL
   * - ``frm_tx_seq``
     - in
     - 6
     - sequence of a DATA frame, for its seed
   * - ``frm_rx_body``
     - out
     - 256
     - body of a delivered DATA frame or a good CONTROL frame
   * - ``frm_rx_data``
     - out
     - 1
     - a DATA frame is delivered, at ``frm_rx_seq``
   * - ``frm_rx_seq``
     - out
     - 6
     - sequence of the delivered DATA frame
   * - ``frm_rx_ctrl``
     - out
     - 1
     - a good CONTROL frame arrived
   * - ``frm_rx_bad``
     - out
     - 1
     - the frame was bad
   * - ``frm_rx_nak``
     - out
     - 1
     - the receiver requests a NAK at ``frm_rx_nak_seq``
   * - ``frm_rx_nak_seq``
     - out
     - 6
     - the receiver's ``deliver_seq``
   * - ``frm_rx_ready``
     - in
     - 1
     - the top can take a DATA frame delivered in this cycle
   * - ``frm_rx_run``
     - in
     - 1
     - the link is in RUN; DATA is judged only then
   * - ``frm_rx_restart``
     - in
     - 1
     - restart the receive sequences at 0 and leave the drop state
   * - ``ring_in``, ``ring_out``
     - in, out
     - 48
     - ring packets, on ``ring_clk``

``frm_rx_ready`` is read in the cycle in which the frame is judged, from a
register of the top. The receive path has five register stages from the seam
pin to the ``frm_rx_*`` outputs: seam flop, deskew, unshift, syndrome and seed
match, judgement. Outside RUN the receiver's state is frozen and frames other
than good CONTROL frames are reported bad. ``frm_rx_data``, ``frm_rx_ctrl`` and ``frm_rx_bad``
are never 1 together. Outside RUN only ``frm_rx_ctrl`` and ``frm_rx_bad`` can
be 1.

Ring packets
------------

The ring master sends 48-bit packets through the tiles in order 0 to 7 and
back. Each node registers the packet for one ring cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47
     - ``valid``
     - a packet is present
   * - 46
     - ``write``
     - 1 write, 0 read
   * - 45
     - ``done``
     - a node has served it; read data is in ``data``
   * - 44:42
     - ``hop``
     - nodes still to pass before the target
   * - 41:32
     - ``addr``
     - word address in the target
   * - 31:0
     - ``data``
     - write data, then read data

A node serves a packet that is valid, not done and has ``hop`` 0, and
decrements ``hop`` of every other valid packet that is not done.

Tile registers
--------------

Registers are 32 bits on ``ring_clk``. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ``CTRL``
     - RW
     - bit 0 ``TRAIN``, bit 1 ``CHECK``, bit 5 ``DESKEW_OVERRIDE``; writing 1 to
       bit 2 starts ``MARKER``, to bit 3 ``APPLY``, to bit 4 clears the fault
       bits; bits 2 to 4 read 0
   * - 0x001
     - ``STATUS``
     - RO
     - bit 0 ``APPLY_BUSY``, bit 1 ``MAP_ERROR``, bit 2 ``LATE``, bit 3
       ``MARKER_SEEN``, bits 15:8 ``APPLY_COUNT``
   * - 0x010 onwards
     - ``TX_MAP``
     - RW
     - transmit map, track ``32*w + j`` in bit ``j`` of word ``w``
   * - 0x020 onwards
     - ``RX_MAP``
     - RW
     - receive map, same layout
   * - 0x030 onwards
     - ``FAULT``
     - RO
     - sticky fault bits, same layout; valid while ``CHECK`` is 0
   * - 0x040 onwards
     - ``DESKEW``
     - RW
     - 2 bits a track, track ``16*w + k`` in bits ``2k+1:2k`` of word ``w``;
       reads give the delay applied at the last ``APPLY``, writes the
       override used when ``DESKEW_OVERRIDE`` is 1

Map, fault and deskew registers have as many words as ``TRACKS`` needs, so
their last address grows with ``SPARES``. ``FAULT`` reads 0 while ``CHECK`` is
set, during a command and during an apply, and ``DESKEW`` reads 0 while
``APPLY_BUSY`` is 1; otherwise ``DESKEW`` reads the delay in use, so after an
override it returns the override. An override of 3 counts as 2 and reads
back as 2. A command
written while another is busy is queued. Undecoded addresses read 0.

``APPLY`` takes both maps, the deskew overrides and ``DESKEW_OVERRIDE`` into
the core domain as they stand at the ring cycle after the ``APPLY`` write. It
is refused, with ``MAP_ERROR`` set, when either of those maps has more than
``SPARES`` bits set. ``APPLY_BUSY`` is 1 from the write until the selects are
in place, at most 1,200 core cycles. A write to a map or override while
``APPLY_BUSY`` is 1 is taken by the next apply, not this one, even while the
core clock is stopped. An ``APPLY`` written while two earlier ones still wait
for the core to take their maps replaces the later of the two, and those two
count as one. ``APPLY_COUNT`` counts
finished applies, so a ``STATUS`` read that shows ``APPLY_BUSY`` 0 counts
every apply written before it, counting two merged applies as one.

Top registers (target 8)
------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ``SKIP``
     - RW
     - bits 2:0 skip link ``u``, bit 3 valid; a write with valid set while
       the rows run starts a retire
   * - 0x001
     - ``DEAD``
     - RW
     - bit ``t`` declares link ``t`` dead
   * - 0x002
     - ``LINK_UP``
     - WO
     - writing 1 to bit ``t`` sends link ``t`` through link-up
   * - 0x003
     - ``LINK_STATE``
     - RO
     - bits ``2t+1:2t``: state of link ``t`` (0 DOWN, 1 SYNC, 2 RUN)
   * - 0x004
     - ``STATUS``
     - RO
     - bit 0 ``RETIRE_BUSY``, bit 1 ``SKIP_MISMATCH`` (0 while the far side
       has not written its skip link), bits 15:8 ``LINK_MISMATCH`` (a bit a
       link, sticky until the link runs)
   * - 0x005
     - ``LOST_FLITS``
     - RO
     - frames discarded from retry buffers that held row flits, on every entry
       to DOWN but a core reset and at a dead link's retire step, 16 bits,
       saturating, cleared by a core reset
   * - 0x006
     - ``FAB_OVERRUN``
     - RO
     - flits sent by the fabric without a credit, 16 bits, saturating,
       cleared by a core reset
   * - 0x007
     - ``ID``
     - RO
     - 0x1E1D_0010: bits 7:0 ``SPARES``, bits 31:16 0x1E1D

TAP
---

The instruction register has 4 bits and resets to IDCODE. There is no
boundary register, so EXTEST and SAMPLE are not provided.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - ``IDCODE``
     - 32 bits, 0x0E1D0001
   * - 1000
     - ``BIST_CTRL``
     - 1 bit; a 1 at Update-DR starts a March C- run, and restarts one that
       is running
   * - 1001
     - ``BIST_STATUS``
     - 34 bits, captured: bit 0 ``done``, bit 1 ``running``, bits 33:2 fail
       of memory ``4*t + m`` (link ``t``, memory ``m``)
   * - 1111
     - ``BYPASS``
     - 1 bit
   * - other
     - ``BYPASS``
     - 1 bit

While ``BIST_CTRL`` or ``BIST_STATUS`` is the instruction, every link is held
in DOWN. The memories are on the BIST engine from a start until ``done``. A
March C- run takes about 700 core cycles. ``done`` stays 1 until the next start, the end of the
instruction or a core reset.

Retry memories
--------------

Link ``t`` has memories ``4*t`` to ``4*t + 3``; memory ``m`` of a link holds
frame bits ``[64*m +: 64]`` at address ``seq``. Each is a
``fakeregfile_64x64``: synchronous write on ``wclk`` with a bit mask,
synchronous read on ``rclk`` with the data 218 ps after the edge (typical-only
view). All its inputs come from registers clocked on the falling edge of
``core_clk``. A functional write and a BIST access never meet, because the
buffer is emptied and written nowhere while a run holds the memories. A frame is written to the memory one cycle after it
is taken, and a read of the frame written in the previous cycle waits one
cycle, so a read and a write to the same address never meet.
