Gaylord-IRL link edge specification
===================================

The link edge carries seven logical fabric rows of a wafer-scale processor
across one reticle seam. It is built in ASAP7 as two levels: the hardened
tile ``irl_tile``, placed eight times along the seam, and the top
``irl_edge``, which holds row repair, link retry, the ring master, the TAP and
memory BIST. The block on the far side of the seam is this same layout turned
by 180 degrees, so your tile ``t`` meets its tile ``7 - t``. Links are
numbered 0 to 7 from the west end of this block, and the far block numbers
the same link ``7 - t``.

Ports and registers are specified in :doc:`interface`. The review findings
are kept in :doc:`design_review`.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Derivation
   * - ``BODY``
     - 256 bits
     - one fabric flit
   * - ``FRAME``
     - 272 bits
     - body and CRC-16
   * - ``SPARES``
     - 16 (8 to 24 accepted)
     - see `Cell counts`_
   * - ``TRACKS``
     - 288
     - ``FRAME + SPARES``
   * - rows, links
     - 7, 8
     - one spare link
   * - retry depth
     - 64 frames a link
     - four 64x64 memories; at most 63 held
   * - ``RT_ACK``
     - 28 cycles
     - see `Round trip`_
   * - payload rate
     - 1971.2 Gb/s each way
     - 7 rows x 256 bits x 1.1 GHz

Cell counts
~~~~~~~~~~~

The plan sized the tile at 25,000 cells and the top at 18,000 of its own, about
218,000 in all. The first syntheses counted far more, because the per-track
PRBS checkers (about 7,500 cells), the two shift networks (about 5,800 each)
and the deskew stage (about 4,300) are larger than the plan assumed, and
ASAP7's RVT library has no 2:1 mux cell, so each mux costs two cells.

.. list-table::
   :header-rows: 1

   * - Level
     - ``SPARES``
     - Cells
     - Source
   * - ``irl_tile``
     - 8 / 16 / 24
     - 33,065 / 33,842 / 34,674
     - quick synthesis, RVT, flat
   * - ``irl_tile``
     - 16
     - 40,450
     - the flow's synthesis at the slow corner, run ``tilefix/fix2``
   * - ``irl_edge``
     - 16
     - 46,728 of its own
     - the flow's first synthesis

A spare costs about 100 cells, so no value of ``SPARES`` brings the tile near
25,000. The planned sizes are therefore corrected to about 40,000 cells a
tile and 47,000 for the top, about 370,000 in all. ``SPARES`` is 16 in this
release; the rule of taking the value nearest the planned size would give 8,
which saves about 2% of the tile and halves its repair margin, and that
change is open.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Drives
   * - ``core_clk``
     - ``core_clk``
     - 0.909 ns
     - datapath, retry, steering, MBIST
   * - ``ring_clk``
     - ``ring_clk``
     - 8 ns
     - ring master and the tiles' ring nodes
   * - ``tck``
     - ``tck``
     - 40 ns
     - TAP
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - every domain in shift and capture

The core clock is mesochronous across the seam: both blocks run at the same
frequency from one source. The seam budgets assume that both blocks' reference
registers (below) are clocked by the same edge, because each seam flop samples
at one place and deskew corrects whole cycles only. A seam output changes 0 to
319 ps (909 - 590) after its own block's reference edge, and a seam input may
change 0 to 590 ps after the receiving block's, so a stitched wire of delay
``w`` needs ``0 <= w + p <= 271`` ps in one direction and
``0 <= w - p <= 271`` ps in the other, where ``p`` is the phase between the
two reference registers' clocks. The budgets therefore allow a phase of at
most ``min(w, 271 - w)`` ps either way, and never more than 135 ps. Ring and
TCK are asynchronous to the core clock and to each other.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
   * - ``func``
     - ``core_clk``, ``ring_clk``, ``tck``
     - ``scan_mode = 0``, ``scan_en = 0``
   * - ``shift``
     - ``scan_clk`` in every domain
     - ``scan_mode = 1``, ``scan_en = 1``
   * - ``capture``
     - ``scan_clk`` in every domain
     - ``scan_mode = 1``, ``scan_en = 0``
   * - ``mbist``
     - ``core_clk``, ``ring_clk``, ``tck``
     - ``scan_mode = 0``, BIST instruction loaded

The top switches every domain to ``scan_clk`` through ``irl_clock_mux`` when
``scan_mode`` is 1. The tile has no clock mux: in shift and capture its
``core_clk`` and ``ring_clk`` ports both carry ``scan_clk`` from the top. Its
``mbist`` timing is its ``func`` timing, because the memories are at the top.

Port budgets at each level count from the register nearest the mean arrival
of that level's clock. The tile's timing views give its core clock pin the
latency of its own reference register as the pin's clock tree path (268 ps at
the slow corner, 171 ps at the fast one in the routed tile), and the top
clocks each tile's pin that much ahead of its own reference register, so
that the two levels' budgets meet at the seam and frame ports. The retry
memories are clocked from the leaf of their own falling-edge input
registers.

Frames
------

Every core cycle each link carries one 272-bit frame each way. Logical frame
bit ``b`` is body bit ``b`` for ``b < 256`` and CRC bit ``b - 256`` above.
Nothing but frames crosses the seam, and the kind of a frame is not sent.

.. list-table::
   :header-rows: 1

   * - Kind
     - Body
     - CRC field
   * - DATA
     - one fabric flit
     - ``R(body) ^ SEED[seq]``
   * - CONTROL
     - the fields below
     - ``R(body) ^ 16'hFFFF``

``R(body)`` is the remainder of ``body(x) * x^16`` modulo
``P(x) = x^16 + x^15 + x^2 + 1`` (0x8005), with body bit 255 as the highest
coefficient, no reflection and a zero start value. ``P(x)`` has the factor
``(x + 1)``, so every column of the check matrix has odd weight and an error of
odd weight gives a syndrome of odd weight. Every seed and ``16'hFFFF`` have
even weight, so no odd-weight error turns any frame into a frame of another
kind or sequence.

The receiver computes the syndrome ``S = R(body) ^ crc``. The frame is a good
CONTROL frame when ``S == 16'hFFFF`` and a good DATA frame at sequence ``q``
when ``S == SEED[q]``. It is judged as DATA only at the one sequence that the
receiver checks next. A frame that passes neither test is bad.

Seed table
~~~~~~~~~~

``SEED`` has 64 entries, indexed by the DATA sequence number modulo 64. The
table is chosen by search, and ``scripts/seed_proof.py`` proves these
properties for every entry over the 272-bit frame:

#. every seed has even weight, is not zero, is not ``16'hFFFF`` and differs
   from every other seed;
#. no error of weight 1, 2 or 3 turns a DATA frame at any sequence into a
   CONTROL frame, or a CONTROL frame into a DATA frame at any sequence;
#. no error of odd weight turns a DATA frame at one sequence into a DATA frame
   at any other;
#. no error of weight 2 turns a DATA frame at sequence ``q`` into one at any
   sequence from ``q - 4`` to ``q + 4``.

A table with property 4 over all 63 other sequences does not exist for this
polynomial and frame length: a randomized search finds no more than 14 seeds that are
pairwise safe against weight-2 errors. The receive rules make the wider
property unnecessary, since the receiver checks DATA only at the next
sequence it needs, and a frame can reach it at another sequence only after an
undetected error. The table is in ``rtl/irl_seed_pkg.sv``, written by
``scripts/seed_proof.py --emit``.

CONTROL body
~~~~~~~~~~~~

Every CONTROL frame carries the whole state of the link as its sender sees
it, so a lost CONTROL frame is repaired by the next one. Unused bits are 0
and are ignored by the receiver.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``type``
     - 0 IDLE, 1 NAK, 2 REPLAY, 3 MARKER, 4 ECHO
   * - 9:4
     - ``seq``
     - NAK: the sequence the receiver needs next. REPLAY: the first sequence
       sent again. MARKER: the first sequence of the new row assignment.
       ECHO: the ``seq`` of the MARKER being echoed.
   * - 11:10
     - ``state``
     - sender's link state: 0 DOWN, 1 SYNC, 2 RUN
   * - 14:12
     - ``link``
     - sender's link number, in the sender's numbering
   * - 17:15
     - ``skip``
     - sender's skip link, in the sender's numbering
   * - 18
     - ``skip_valid``
     - the sender's host has written the skip link
   * - 21:19
     - ``tx_row``
     - row that this link carries from the sender, 7 for none
   * - 27:22
     - ``tx_row_seq``
     - first DATA sequence of that assignment
   * - 30:28
     - ``rx_row``
     - row that the sender's receiver delivers from this link, in the
       sender's own row numbering, 7 for none
   * - 36:31
     - ``rx_row_seq``
     - first DATA sequence of the receiver's assignment
   * - 37
     - ``dead``
     - the sender's host has declared this link dead

Track steering
--------------

Each direction of each tile has its own map of ``TRACKS`` bits, in which a set
bit is a dead track. At most ``SPARES`` bits may be set. Logical bit ``b`` is
carried on the ``b``-th live track, counting from track 0, so it moves up by
``d(b)``, the number of dead tracks at or below its track. ``d`` never
decreases with ``b`` and is at most ``SPARES``.

The transmit network moves bits up in five levels with steps of 16, 8, 4, 2
and 1, largest first. The receive network moves them down with steps of 1, 2,
4, 8 and 16, smallest first. A bit moves at a level when the matching bit of
its ``d`` is set, and because ``d`` never decreases no two bits meet at any
level. Each level's selects (one bit a track a level) are derived from the map
when it is applied and are held in core-domain registers, so no select is
computed in the datapath. A map with more than ``SPARES`` bits set is refused
by the apply command, which then sets ``MAP_ERROR`` and leaves the old selects.

Tracks that carry no bit are driven with the track's PRBS-7 sequence, so they
keep toggling and a later training finds their faults.

Training and deskew
~~~~~~~~~~~~~~~~~~~

Training is run by the host over the ring while the link is held down.

#. Set ``TRAIN`` on both sides. Every transmit track then sends its own PRBS-7
   sequence, whatever the map. The generator of track ``i`` starts at
   ``(i mod 127) + 1``; each cycle it sends ``s[6] ^ s[5]`` and shifts that bit
   in, so bit ``n`` equals bit ``n - 6`` XOR bit ``n - 7`` (``x^7 + x^6 + 1``).
#. Set ``CHECK``. Each receive checker predicts the next bit from the last
   seven it saw and sets the track's sticky fault bit on a mismatch, or after
   seven zeros in a row, which a PRBS-7 sequence never sends. It starts
   judging eight cycles after ``CHECK`` rises.
#. Clear ``CHECK``, read the fault bits, and write the maps. A track's fault
   on one side is a dead track in the far side's transmit map too, since the
   far transmit track ``i`` meets receive track ``i``.
#. Write ``MARKER`` on the far side. The receivers are armed for the marker
   when ``CHECK`` falls while ``TRAIN`` is set, so run ``CHECK`` first. The far
   tracks then send 16 cycles of 0, one
   cycle of 1 and 0 until ``TRAIN`` clears. Each receive checker records the
   cycle in which its marker arrived, counted from the earliest marker over
   the tracks without a fault bit. At each ``APPLY`` the delay of track ``i``
   is set to ``latest - arrival(i)`` from the recorded arrivals, where the
   latest is taken over the tracks that are live in the receive map of that
   ``APPLY``. A track whose marker arrives more than two cycles after the
   earliest sets its fault bit and ``LATE``, even when it is dead in the
   receive map. Mark it dead and train again, and judge the new training by
   the fault bits of the live tracks, not by ``LATE``. A second ``MARKER``
   sends the pattern again from its start.
#. Clear ``TRAIN`` and write ``APPLY`` on both sides. The selects are derived
   by one walk over both maps, a track a cycle (``TRACKS + 1`` cycles), during
   which ``APPLY_BUSY`` reads 1. At the pins the walk sends PRBS on every track
   for ``TRACKS`` cycles, and the receiver judges ``TRACKS + 4`` frames bad.
   A core reset starts the same walk over an empty map, so a link
   can come up after a core reset with no training at all.
#. Start the link (``LINK_UP``).

A deskew value can also be written by the host, and an override takes effect
at the next ``APPLY``. The trained delays survive a core reset, so an
``APPLY`` after it restores them; a ring reset clears them.

Links
-----

Link state
~~~~~~~~~~

Each link has its own state at each end, DOWN, SYNC or RUN, sent in every
CONTROL frame. After a core reset, a ``LINK_UP`` request from the host, the
BIST instruction, or a CONTROL frame from the far side in state DOWN, a link
enters DOWN.

.. list-table::
   :header-rows: 1

   * - State
     - Sends
     - Leaves when
   * - DOWN
     - IDLE frames
     - a good CONTROL frame arrives in state DOWN or SYNC with the right link
       number, after the hold below: to SYNC
   * - SYNC
     - IDLE frames
     - a good CONTROL frame arrives in state SYNC or RUN: to RUN; a frame in
       state DOWN is ignored, so the two ends cannot chase each other
   * - RUN
     - frames of every type
     - a CONTROL frame arrives in state DOWN, or a local reason: to DOWN

On entry to DOWN the link's sequences restart at 0, its retry buffer is
emptied, its receiver leaves the drop state and its receive row is none, and
the receiver is held in restart until the link runs. Every entry to DOWN also
queues a MARKER with the link's current transmit row at sequence 0, so the far
receiver learns the assignment before any DATA. In RUN the sender sends DATA
only after it has seen a frame from the far side in RUN, or a delivered DATA
frame. A CONTROL frame whose
``link`` is not ``7 - t`` at link ``t`` is ignored and counted in
``LINK_MISMATCH``, so a swapped seam never leaves DOWN.

For ``RT_ACK`` cycles after its first DOWN frame enters the tile's input
register, a link in DOWN ignores every frame it receives, so the first frame
it can take is the answer to that DOWN frame. A SYNC frame that arrives
earlier may come from a far side that has gone to RUN on this side's earlier
frames without seeing the DOWN, and a link that took it would run while the
far side never restarted. After every entry to DOWN but a core reset, the
link sends DOWN frames for at least ``RT_ACK`` cycles, so one lost frame
cannot hide the DOWN from the far side. After a core reset the hold runs out
during the identity walk (see `Training and deskew`_), which hides the first
DOWN frames on the seam and is far longer than a round trip, and DOWN frames
follow the walk until the far side answers.

On every entry to DOWN but a core reset, the frames that the retry buffer
held are counted in ``LOST_FLITS`` when row flits are among them, together
with a flit taken from the fabric in the same cycle. Frames that were
delivered but not yet acknowledged are counted too, so ``LOST_FLITS`` can
exceed the gap that the far fabric sees by up to a round trip of frames.
Filler frames still held ahead of the first row flit after the first skip
write are also counted. A core reset clears ``LOST_FLITS``.

Receiver
~~~~~~~~

The receiver of each link lives in the tile beside its CRC check, so every
frame is judged in the cycle it arrives. It keeps ``check_seq``, the sequence
of the next DATA frame in the stream, ``deliver_seq``, the next sequence it has
not yet delivered, the drop flag, and ``miss``, the number of bad frames since
the last good one (0 to 3, then lost). A good DATA frame is one whose syndrome
equals ``SEED[check_seq + k]`` for some ``k`` from 0 to ``miss``; the first
such ``k`` is taken and ``check_seq`` becomes ``check_seq + k + 1``. The
receiver so keeps track of the stream while it drops frames, and judges a
frame bad only when it really fails. After a fourth bad frame in a row it is
lost, and every frame but a good CONTROL frame is bad until a REPLAY.

In RUN, for each frame:

.. list-table::
   :header-rows: 1

   * - Frame
     - Condition
     - Action
   * - good CONTROL
     - any
     - passed to the top; a REPLAY sets ``check_seq`` to its ``seq`` and
       clears the drop flag, ``miss`` and lost
   * - good DATA
     - dropping
     - dropped
   * - good DATA
     - sequence before ``deliver_seq``
     - already delivered: discarded without a NAK
   * - good DATA
     - sequence is ``deliver_seq``, ready
     - delivered with its sequence; ``deliver_seq`` advances
   * - good DATA
     - sequence is ``deliver_seq``, not ready
     - dropped; the drop flag is set and a NAK is requested
   * - bad
     - not dropping
     - dropped; the drop flag is set and a NAK is requested
   * - bad
     - dropping
     - dropped

While the drop flag is set, every bad frame requests the NAK again, and so
does every 24th cycle after the last request. The first rule matters: a REPLAY that is
corrupted must be answered by a NAK within ``RT_ACK``, or the DATA frames that
follow it, which the receiver drops while they are good, would acknowledge
themselves at the sender. A good CONTROL frame other than a REPLAY leaves
``check_seq`` and ``miss`` as they are. A NAK
carries ``deliver_seq``. "Before ``deliver_seq``" means from 1 to 63 behind
it, modulo 64. "Ready" is the top's ``frm_rx_ready``: the row of the link has
room for this frame, a fabric credit or its empty holding register (see
`Credits`_), after every frame that may still be delivered to it, and is not
waiting for a retire (see
`Retire`_). A link that carries no row is always ready, and its DATA frames
are accepted and not delivered. The receiver reports every bad frame to the
top, whether it drops or not, and passes no DATA before RUN.

Sender
~~~~~~

The sender of each link lives in ``irl_retry`` at the top. Its retry buffer
holds the frames from ``ack_seq`` up to ``wr_seq``; ``snd_seq`` is the next
frame to send. A flit accepted from the fabric is written at ``wr_seq``. In
each slot the sender sends, in this order of priority:

#. in DOWN or SYNC: IDLE; in RUN, no DATA before a frame in RUN or a
   delivered DATA frame has come from the far side;
#. a NAK that its own receiver requested, in the slot after the request;
#. an ECHO of a MARKER that its own receiver took;
#. a REPLAY, after a NAK or a bad frame (below);
#. a MARKER that a retire step needs;
#. DATA ``snd_seq`` when ``snd_seq != wr_seq``, unless a MARKER at that
   sequence waits for its ECHO;
#. on a link that carries no row and is not retiring, a filler DATA frame
   with a PRBS body, written to the retry buffer like a flit;
#. IDLE.

Acknowledgement is implicit. The far side answers every frame within
``RT_ACK`` cycles, counted from the cycle in which the frame enters the tile's
input register to the cycle in which the answer leaves the tile's receive
register. Every slot counts, whatever its kind: the frame sent in cycle ``c`` is
acknowledged, with every frame before it, when the frame that arrives
``RT_ACK`` cycles later is good and is not a NAK. A NAK at sequence
``q`` acknowledges everything before ``q`` and sends the sender back to ``q``:
REPLAY ``q``, then DATA from ``q``. A bad frame counts as a NAK at ``ack_seq``,
the oldest frame held. A replay discards the pending acknowledgements of the
frames sent before it, and they are acknowledged again when they are sent
again. Frames sent in the eight slots after a replay decision are not
recorded for acknowledgement at all; later frames acknowledge them.
A NAK at a sequence outside the held frames restarts from ``ack_seq``. While its receiver is lost every frame is bad, so the sender restarts its
replay in each slot until the far REPLAY brings the receiver back; this costs
about two round trips. Because a REPLAY may name a sequence the far receiver
has already delivered, the receiver discards such frames without a NAK, so replays
do not keep causing each other. Two corruptions can still start three replays
from one sender; no flit is lost or repeated by it (message and pipeline
models).

The sender holds at most 63 frames, so a sequence is never held twice.

Round trip
~~~~~~~~~~

``RT_ACK`` counts the stages that a frame and its answer pass, at their most:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - our tile: CRC, shift (two), seam flop
     - 4
   * - across the seam (mesochronous phase)
     - 1
   * - far tile: seam flop, deskew (up to 3), unshift, syndrome, judgement
     - 7
   * - far top: NAK request register, frame selection into its tile
     - 2
   * - far tile to its seam pin
     - 4
   * - across the seam
     - 1
   * - our tile: seam flop to receive register
     - 7
   * - total
     - 26

``RT_ACK`` is 28, two cycles over the worst case, and below 32, so a NAK
always arrives while its frame is still held and no sequence is reused within
a round trip (design review R2).

Rows
----

Seven logical rows run on eight links. The host writes the skip link ``u``
on both sides, as ``u`` on this side and ``7 - u`` on the far side, and rows
stay stopped, with no credit granted and nothing delivered, until it is
written. A receiver that is told by a marker of a row that cannot run on its
link takes it as no row. Row ``r`` runs on link ``r`` for ``r < u`` and on link ``r + 1``
otherwise, in both directions. With no dead link one side skips link 7 and the
other link 0, so both steering positions are in use and timed.

Because the far block is turned, row ``r`` of this block is row ``6 - r`` of
the far block: a flit sent on ``fab_tx_flit`` row ``r`` here leaves the far
block on its row ``6 - r``.

Every CONTROL frame carries its sender's link number and skip link. When the
far ``skip`` is not ``7 - u`` the receiver delivers nothing, grants no credit
and sets ``SKIP_MISMATCH`` until the host writes both sides again.

Credits
~~~~~~~

Flow control does not cross the seam. Each row exchanges credits with its own
fabric only.

* Transmit: a row gets no credit while its link waits for its MARKER to be
  shown, so no flits queue behind the marker handshake.
* Transmit: the edge grants credits on ``fab_tx_credit`` for free slots of the
  retry buffer of the row's link. The fabric may send one flit on
  ``fab_tx_valid`` for each credit it holds. The edge grants at most 15, in
  every other cycle, and never more than the free slots less the credits that
  are granted and not yet spent.
* Receive: the fabric returns buffer slots on ``fab_rx_credit``. The edge
  delivers a flit on ``fab_rx_valid`` only against a credit. Each row has one
  holding register at the top for a flit that the tile delivers while the row
  has no credit, and it is emptied first when a credit returns. A frame that
  arrives when the row has neither a credit nor an empty holding register is
  dropped and sent again by the far side.

A core reset clears the credit state of both the edge and its adjoining
fabric, which shares ``core_rst_n``: after it the edge grants 63 credits for
each row and the fabric returns its buffer depth. A link-up without a core
reset keeps the credits that each side holds, since they name free slots
that the emptied buffer still has.

Retire
~~~~~~

Writing a new skip link ``u'`` while the rows run retires a link without
losing, duplicating or reordering a flit. The rows between the old and the new
skip link move by one link each, one row at a time, starting next to the old
skip link. A step moves row ``r`` from link ``A`` to link ``B``, where ``B`` is
the link that carries no row:

#. ``B`` stops sending filler and waits until its retry buffer is empty, and
   the step waits until the far side shows ``A``'s MARKER. A link that has
   entered DOWN holds a MARKER of its row at sequence 0 until it is shown, so
   the far receiver learns that the flits ``A`` takes after the DOWN belong to
   the row before it learns of the move.
#. The row's next flits go to ``B``. ``A`` queues a MARKER with ``tx_row`` 7
   and ``seq`` its ``wr_seq``; ``B`` queues a MARKER with ``tx_row`` ``r`` and
   ``seq`` its ``wr_seq``.
#. Each sender sends no DATA at or after its marker's ``seq`` until the far
   side shows the marker, and sends the MARKER again every ``RT_ACK + 5``
   cycles (33) until it does. The far side shows it when any good CONTROL frame
   from it, an ECHO or any other, carries ``rx_row_seq`` equal to the marker's
   ``seq`` and ``rx_row`` equal to 6 minus the marker's ``tx_row`` (the row in
   the far side's own numbering, or 7 for a marker of no row); ``rx_row``
   reports a pending assignment. The
   ECHO's ``seq`` alone is not enough, since one step can reuse a sequence.
#. The far receiver, on a MARKER, records the new assignment to take effect
   when its ``deliver_seq`` reaches the marker's ``seq``, and sends an ECHO. It
   delivers row ``r`` from ``B`` only after ``A`` has reached its marker's
   ``seq``; until then it is not ready for ``B``, so ``B``'s frames are dropped
   and sent again.
#. The step ends when both echoes have arrived and ``A``'s buffer is empty.
   The next step then moves the next row into ``A``.

The row's granted credits carry over, since ``B``'s buffer was empty when the
row arrived. ``RETIRE_BUSY`` reads 1 until the last step ends. Filler stops on
every link while a retire runs. After the first valid skip, every change of skip is a retire, even while a
mismatch stops the rows. A new skip written during a retire adds steps,
and the first valid skip after a core reset assigns every link at once, with
one marker each. A skip written with its valid bit clear stops the rows.
While a receiver switches rows, ``frm_rx_ready`` is low for a cycle when the
switch could fall within the two frames already judged, which costs one
replay at a switch.

A link that has failed cannot carry its marker. The host then sets the link's
``DEAD`` bit on both sides before writing the new skip link. A dead link
never leaves DOWN; the sender does not wait for its buffer or its echo and
discards the frames it holds, counting them in ``LOST_FLITS``; the receiver
takes the dead link's marker as reached. Those flits are lost, and the far
fabric sees a gap in that row. If the far side sets ``DEAD`` first, its DOWN
frames send this side's link to DOWN, and the frames discarded then are
counted by the rule under `Link state`_.

Latency
-------

Latency is counted from the cycle a flit is on one pin to the cycle it is on
the other, without replay, from the latest track of a frame.

.. list-table::
   :header-rows: 1

   * - Direction
     - Stages
     - Cycles
   * - fabric to seam
     - fabric flop, steering and retry bypass into the tile's input register,
       CRC, shift (one or two), seam flop
     - 5 or 6; one more behind a NAK
   * - seam to fabric
     - seam flop, deskew, unshift, syndrome and seed match, judgement,
       steering and fabric flop
     - 6

The bound is 7 both ways, set by the fabric's credit loop. No stage may be
added to absorb timing.

Resets
------

``core_rst_n``, ``ring_rst_n`` and ``trst_n`` are asynchronous at the pins.
Each domain synchronises its own reset in two stages and resets its logic
synchronously, except the TAP, whose controller, instruction register and BIST
select are reset asynchronously by ``trst_n`` without TCK.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Other domains
   * - ``core_rst_n``
     - 16 core cycles
     - links to DOWN, sequences, retry state, credits of both the edge and its
       fabric, applied selects and deskew to identity, BIST engine; each
       tile's ``APPLY_COUNT``, fault bits and deskew settings as its identity
       walk ends, not as the reset asserts, because the ring may be reading
       them
     - ring registers keep the host's values; write ``APPLY``, ``SKIP`` and
       ``DEAD`` again
   * - ``ring_rst_n``
     - 8 ring cycles
     - ring master, ring nodes and every ring register to its reset value
     - the core domain keeps its applied maps, skip link and link states, so
       traffic goes on; a host request is refused while it is low
   * - ``trst_n``
     - 2 TCK cycles, or 80 ns with TCK stopped
     - TAP to Test-Logic-Reset, instruction IDCODE, BIST select off
     - a BIST run stops; links held down by BIST start again

A host request is not accepted (``ring_req_ready`` is 0) while the ring domain
is in reset. While the ring domain is in reset, the core domain also takes no
``SKIP``, ``DEAD`` or ``LINK_UP`` write from the ring master and keeps the
values it holds, and each tile's core takes no command, ``TRAIN`` or ``CHECK``
from its ring node. Each of the two sees the ``ring_rst_n`` pin through its own
two-stage synchroniser on ``core_clk``. This covers power-up, where the core
reset can end before the ring domain has cleared its request flags. The fabric ports grant no credit
and deliver nothing while the core domain is in reset. An ``APPLY`` or skip
write that is crossing into the core domain when either reset asserts is
either taken whole or not at all; ``APPLY_BUSY`` and ``APPLY_COUNT`` show
which.

Memory BIST
-----------

Loading the BIST instruction into the TAP holds every link in DOWN. The host
writes ``start`` in the BIST data register. The BIST engine then takes every
retry memory from its link and runs March C- on all 32 in parallel at
``core_clk``: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0),
down (r0), with all-zero and all-one words. Each memory has its own fail bit,
and ``done`` rises at the end, when the memories return to their links.
Leaving the instruction lets the links come up.

Outside a run, a link held by the instruction takes flits from the fabric into
its buffer as in any other DOWN, and sends them once it runs. A run overwrites
every word, so the frames that the buffers hold when it starts, and every flit
taken from the fabric while it runs, are lost and counted in ``LOST_FLITS``.

Test
----

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - scan chains
     - 4 in each tile; 32 at the top, chain ``k`` running through chain
       ``k mod 4`` of tile ``k / 4`` and then a segment of the top
   * - lockup latches
     - at every clock-domain crossing inside a chain and every tile-to-top
       crossing
   * - clock gates
     - ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``
   * - TAP
     - IEEE 1149.1 with BYPASS and IDCODE; no boundary register
   * - SLVT
     - at most 25% of cells at each level

Floorplan
---------

The tile is 140.1 x 93.4 um (3:2), seam pins on the south edge with transmit
in the west half and receive mirrored in the east, frame pins on the north
edge, ring in on the west and out on the east. The top is 1153.2 x 170.6 um.
The eight tiles stand in a row 1.08 um (four rows) above the south edge,
4.0 um apart and symmetric about the centre line. Each seam port lies on the
die edge exactly below its tile pin and reaches it by a straight M5 wire, so
that every seam net is extracted. The memories
stand in mirrored pairs 5 um above their tile with their pin edges facing
10 um channels. The band above the tiles is 75 um, set by routing rather
than cell area: the row steering crosses a tile pitch at every column
boundary on the horizontal layers, and the memories block M1 to M4 over 28
um of the band. The fabric pins lie on the north edge over the tile pins of
the same bit, and the ring and TAP pins on the west edge.

Clock distribution
------------------

The top's core clock is distributed by a designed trunk, not by the tree
builder alone. The core clock mux stands at the north edge's centre beside
the ``core_clk`` and ``scan_clk`` pins. From its output a binary trunk of
``BUFx24`` buffers runs along the band 12 um above the memories to eight
taps, one at the centre of each column. A column is one tile pitch (144.1
um) wide and holds the tile, its four memories and the retry, steering and
fabric registers placed above it. Every tap is reached through the same
number of buffers over the same wire lengths (288, 144 and 72 um to each
side, each branch cut into equal segments of at most 100 um by repeaters),
so the taps are matched by construction rather than by tuning. The wires
must also be routed alike, since a 144 um segment takes about 20 ps more on
M4 than on M6 at the slow corner.

Below each tap the tree builder builds one tree for the tile's ``core_clk``
pin and one for the column's registers. The tile's registers arrive the
tile's own latency after its pin (the latency its timing view states on the
pin), so the column's registers must arrive as late. Each register tree
therefore starts with a line of ``BUFx24`` buffers, and the column's two clock
gates hang behind the line's first buffer, so that the gated registers are
delayed with the rest. Each tile pin hangs on its tap directly, and each
line starts beside its tap. Every core column gets a line of the same
length, sized from the mean shortfall over the core columns, so that the
columns stay matched. The ring's columns and the TAP hold fewer registers
and shallower trees, so their lines are sized to their own shortfall. The tile pins are then compared with the top's own
reference register (the one nearest the mean arrival, from which the top's
port budgets count) less the tile's latency, at both corners. A line of
buffers scales by about 1.67 from the fast to the slow corner and the tile's
latency by 1.56, so a pin that meets its target at the slow corner lands
about 10 ps late at the fast one. The tile keeps 15 ps of hold margin at
its seam inputs for this.

Each memory's clock pins join the leaf net of its own falling-edge write
registers after the build, so that the memory and its write registers
share one leaf and the derates on the path to it cancel. The write registers
launch on the falling edge, and a falling edge crosses the tree's buffers
more slowly than a rising one, so the write registers' clock lags the
memory's by the tree's rise and fall difference (about 60 to 90 ps at the
slow corner). Synthesis merges the four
memories' equal write registers, so one write enable register drives the
enable and all 64 mask pins of four memories. Each memory's pins on such a
shared net get buffers of their own beside the memory, one for every 33
pins. The write path then has half a period (454.5 ps) less 30 ps of
uncertainty and the memory's 50 ps setup with its 10% derate (55 ps), which
leaves 369.5 ps for the rise and fall difference, the register's clock to
output, the buffers and the wires.

In shift and capture every domain runs on ``scan_clk``. The ring and TAP clock
muxes stand beside the core's, the ring and TCK pins reach them through
repeaters, and ``scan_clk`` reaches the three over short, equal wires. The
ring clock has its own trunk, a copy of the core trunk 2.16 um above it, to
eight ring taps that drive each tile's ``ring_clk`` pin and the ring
registers of that column, with the same register lines as the core's. The
tile balances its ring tree to its core tree's insertion delay, and its view
states that latency on the ``ring_clk`` pin, so each tile's two clock pins
arrive together in test. The TAP's clock follows the core trunk's path to the
column nearest the TAP's registers, and its register tree gets a line sized
so that its registers meet the core's in test. In functional mode the ring
and TCK paths are longer than before, which moves only the reference of
their port budgets, since both clocks are asynchronous to the core.

Every clock path from the mux to a register is derated by 5% early and late,
and a port's reference register earns no reconvergence credit. With about
600 ps of insertion at the slow corner, an input port therefore loses about
60 ps of hold against a register at the same arrival, which hold repair
puts back at each fabric input. Insertion delay is kept low for this reason.

Targets at the slow corner after the tree: the core registers within about
30 ps of each other, port registers within 10 ps of the mean, each tile pin
within 10 ps of its target at both corners, each tile's ring and core pins
within 5 ps of each other in test mode at the fast corner (the tile's own
ring-to-core paths have about 7 ps of hold to spare there), and hold repair
in hundreds of buffers apart from the fabric inputs.

Power
-----

Static IR drop is at most 3% per rail at 1.25 times peak power, so 2.4% at
the peak workload, because the drop is linear in current. The tile takes 0.4%
of it and the top 2.0%. The peak workload has every row carrying random flits
both ways, every retry buffer writing, and the spare link carrying filler.
Each memory counts 3 mW.

The tile's grid has M1 and M2 rails, M5 straps every 2.7 um and M6 straps
every 5.4 um with its power pins. The M5 pitch is sized from the second
routed tile's measured drop (0.556% with straps every 5.4 um, four times the
uniform estimate), and clock buffers are kept four sites apart. The top's own cells have M5 straps every 2.7 um and M6
every 5.4 um, M7 straps of 0.544 um every 5.4 um, which also reach the tiles'
M6 pins, and a mesh of 2 um M8 and M9 straps every 6 um under the bumps.
Sign-off feeds the mesh at nine points under each bump's pad. The first
routed top, with M5 every 5.4 um and the mesh every 10 um, dropped up to
4.5%, about twice its share.
