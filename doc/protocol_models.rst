Protocol models
===============

The link protocol of the edge (framing, link states, retry, credits and
retire) is checked in Murphi with rumur before the retry RTL is written. Two
models are kept in ``model/murphi``:

* ``irl_msg.m`` holds the messages between both ends of one link, or of two
  links for retire. Every frame that a state does not expect is an error.
* ``irl_pipe.m`` holds the retry pipeline of one direction cycle by cycle,
  with the sender's tables and the receiver in the tile.

Both are run by ``scripts/run_models.sh``, which is described at the end of
this page together with its figures. The rules they check are those of the
specification's sections Frames, Links, Rows, Credits and Retire. Every rule
that a run has called into question is a constant in the models, so the run
script checks the proposed rule and shows the counterexample to the others
(see `Findings`_).

Message model
-------------

The message model has two ends, A and B. Each link has at each end a sender
and a receiver and a channel in each direction. The single-link variant
carries a row both ways. The retire variant has two links and one row that A
sends to B. B's frames on both links carry no DATA, so only the echoes, drop
states and link states flow back.

.. list-table::
   :header-rows: 1

   * - Part
     - State
   * - sender
     - link state (DOWN, SYNC, RUN), far RUN seen, DOWN hold, ``wr_seq``,
       ``snd_seq``, ``ack_seq``, retry buffer of flit numbers, answer
       records, pending REPLAY, pending ECHO, MARKER with its repeat counter
       and echo flag
   * - receiver
     - ``check_seq``, ``deliver_seq``, drop flag, ``miss``, lost, the row
       that the link carries with its first sequence, the pending assignment
       from a MARKER, and the wait flag of a new link
   * - channel
     - in-order queue of frames in flight: DATA (sequence and flit number)
       or CONTROL (type, ``seq``, link state, drop flag and ``deliver_seq``,
       MARKER row)
   * - fabric
     - transmit credits as the edge counts them and as the fabric holds
       them, receive credits (one slot)
   * - host
     - skip write, ``DEAD`` on each side, a link failure

A slot is one atomic step at one end: the end takes the frame at the head of
its incoming channel and sends the frame that answers it. The loop holds
``LOOP`` frames, so the answer to a frame is the ``LOOP``-th frame that comes
back after it. This stands for the specification's rule that the frame
arriving ``RT_ACK`` cycles after a frame is its answer. The answer records
form a queue of ``LOOP`` entries: DATA with its sequence, REPLAY with its
sequence, other CONTROL, or void once a replay has discarded it. A
corruption turns the frame being taken into a bad frame. Every number of
frames in the model is small (see `Run figures`_), which is where the model
is cut.

Flits carry ghost numbers, 0 to ``FLITS - 1`` for each direction, so the
receiving fabric can check order and completeness. A link-up loses the flits
that its retry buffer holds. The checker then lets the far fabric skip
forward to the last flit written before that DOWN, and no further.

Checks
~~~~~~

Every property below stops the run when it fails. Where a handler meets a
frame that its state does not expect, it stops the run with an error too.

.. list-table::
   :header-rows: 1

   * - Check
     - Error text
   * - no loss, duplication or reordering at the receiving fabric
     - ``flit lost``, ``flit repeated or out of order``
   * - data integrity: a row flit on the row, filler nowhere else
     - ``filler delivered to a row``,
       ``row flit taken on a link that carries no row``
   * - an acknowledgement frees only a flit that the receiver delivered
     - ``acknowledgement frees a flit that the receiver did not take``
   * - at most one replay each way for one corruption or one drop for want
       of a credit
     - ``replay without a corruption or drop to start it``
   * - a good DATA frame is judged bad only while the receiver drops
     - ``good DATA frame judged bad``
   * - a NAK or REPLAY names a held or delivered sequence
     - ``NAK names a sequence that is not held``,
       ``REPLAY skips frames that were never delivered``,
       ``DATA ahead of deliver_seq``
   * - credits: the fabric never holds more than the free slots
     - ``fabric holds more credits than the retry buffer has slots``,
       ``flit written into a full retry buffer``
   * - a dead link's discarded flits are counted
     - ``row flits discarded without being counted``
   * - link-up order
     - ``DATA before the link runs``, ``SYNC frame answers DATA``
   * - the receiver is never ahead of the sender
     - invariant ``receiver never ahead of the sender``
   * - from every state, every flit can still be delivered, the links can
       reach RUN and the retire can end
     - liveness ``every flit can still be delivered``

Deadlock is checked in rumur's ``stuck`` mode, and livelock by the liveness
property. The ``stuttering`` mode is not used because an idle link sends the
same IDLE frames forever, which is a normal state.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* CRC aliasing. A frame is either good or bad. The seed table's proof covers
  errors that turn one frame into another.
* Link numbers, skip mismatch, training and track steering.
* Timing. The NAK repeat and the ``RT_ACK + 4`` MARKER repeat are counted
  in frames received (``LOOP + 3``). The retry memory's read latency
  is not modelled.
* The ``tx_row`` and ``rx_row`` fields of CONTROL frames other than MARKER
  and ECHO. A receiver that took them from IDLE frames would only learn the
  same assignment earlier.
* In the retire variant: data from B to A, core resets and link-up requests,
  and a link failing after the new skip link is written.
* Filler is limited to one frame a link (``FILLS``), which is enough to leave
  the new link's buffer busy when a retire starts.
* The rules listed under `Rules that the models do not hold`_.

Pipeline model
--------------

The pipeline model follows one direction of one link cycle by cycle. It
starts with both ends in RUN and sequences at 6, so the stream wraps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Model
   * - our top
     - fabric flop, retry buffer with ``wr_seq``, ``snd_seq`` and
       ``ack_seq``, bypass from the fabric flop into the frame when
       ``snd_seq`` equals ``wr_seq``, pending REPLAY, and the record of what
       was sent in each of the last ``RT_ACK`` cycles
   * - forward path
     - our tile, the seam and the far tile's deskew, 1 or 2 cycles, chosen
       at the start and fixed, as the trained deskew is
   * - far tile
     - the receiver judges each frame in the cycle it arrives, against
       ``frm_rx_ready`` from a register of the far top, and registers its
       outputs for the next cycle
   * - far top
     - credit count, decremented by last cycle's delivery. ``frm_rx_ready``
       for the next cycle is set only when a credit is left after the
       delivery judged in this cycle
   * - return path
     - the far side's drop state, 2 cycles of turnaround (NAK request
       register and frame selection), then 2 cycles to our top (seam and
       our receive register)

The answer to the frame sent in cycle ``c`` reaches our top in cycle
``c + d + 4`` for a forward delay ``d``, so 5 or 6 cycles. ``RT_ACK`` is 6 in
the model, the worst case. The specification's ``RT_ACK`` of 28 has the same
structure with the tile stages spread out: forward 12, turnaround 2 and
return 12 cycles, which is 26, and two cycles of margin. The record of what
was sent is a shift register ``RT_ACK`` deep in both.

Only the stalls and bypasses that the specification states are modelled:
the bypass of a new flit from the fabric flop, REPLAY ahead of DATA, and the
slots that our own NAKs take. The reverse direction's data is abstracted.
With ``NAK_EVERY_SLOT`` (the pipeline's name for ``NAK_IN_CONTROL``) the far
side's answer carries its drop state in every cycle, and a corrupted answer
starts a window of ``RT_ACK`` cycles in which our sender sends no DATA, which
stands for our own receiver's drop until the far REPLAY arrives. Without it
the far side NAKs when the drop begins, on each bad frame (``NAK_ON_BAD``)
and every ``NAK_REPEAT`` cycles, and a corrupted answer costs our sender one
slot for its own NAK.

A 6-cycle round trip cannot keep every ratio of the specification's
numbers, so the repeat is set for each question. The default,
``RT_ACK - 1`` (5), is the current 24 cycles as a share of 28 and keeps the
repeat far longer than the margin of ``RT_ACK`` over the real round trip.
``RT_ACK + 4`` (10) is the first written 32 cycles as an offset from 28.
``RT_ACK - 4`` (2) is the current 24 as an offset from 28, and is run too.

The pipeline model checks the same delivery properties as the message model,
that no acknowledgement frees a slot whose frame the receiver did not take,
that no delivery is made without a fabric credit, and that one corruption or
drop starts at most one replay.

Findings
--------

The specification's NAK rules changed while the models were written, so the
models carry each rule as a constant and are run with three sets.

.. list-table::
   :header-rows: 1

   * - Constant
     - As first written
     - Current specification
     - Model default
   * - ``DOWN_HOLD``
     - false
     - true
     - true
   * - ``EARLY_NAK`` (NAK before a frame in RUN has come)
     - false
     - true
     - true
   * - ``NAK_ON_BAD`` (NAK again on each bad frame while dropping)
     - false
     - true
     - true
   * - ``MISS_ON_DATA_ONLY``
     - false
     - true
     - true
   * - ``NAK_IN_CONTROL``
     - false
     - false
     - true
   * - ``IGNORE_STALE_NAK``
     - false
     - false
     - true
   * - ``COUNT_DOWN_LOSS``
     - false
     - true
     - true

The default set passes every check in both models. The current
specification keeps every flit in both models, but one corruption can start
more than one replay the same way, which its text says cannot happen.

Each counterexample is kept as a short trace in ``tests/cases`` and is found
again by the run script.

.. list-table::
   :header-rows: 1

   * - Trace
     - Minimal scenario
     - Rule that fixes it
   * - ``murphi_stale_sync.txt``
     - A leaves a core reset while SYNC frames that B sent before it saw A's
       DOWN are still on the way. A takes one and goes to SYNC, then to RUN
       on B's RUN frames, while B never went DOWN. B keeps its sequences and
       takes A's IDLE answer as an acknowledgement of DATA that A ignored.
     - On entry to DOWN a link ignores every frame it receives for
       ``RT_ACK`` cycles, so every frame it takes after that answers one of
       its own DOWN frames (``DOWN_HOLD``). Now in the specification.
   * - ``murphi_silent_drop.txt``
     - A frame to B is corrupted, so B drops and sends one NAK at 6. A
       answers with REPLAY 6 and DATA 6, but the REPLAY is corrupted. B keeps
       dropping and drops DATA 6 without a NAK. Its answer is a good frame
       that is no NAK, so A frees flit 0, which B never delivered.
     - Fixed in the current specification by ``NAK_ON_BAD`` with a repeat
       shorter than the round trip, and by ``NAK_IN_CONTROL``.
   * - ``murphi_pipe_first_written.txt``
     - The same loss cycle by cycle. The repeated NAK comes
       ``RT_ACK + 4`` cycles after the first, after the slot that
       acknowledges the dropped frame.
     - As above.
   * - ``murphi_replay_chain.txt``
     - A drops DATA 7 for want of a credit and NAKs it, so B replays from 7.
       B's REPLAY is corrupted, and A's sender replays once for it. A, still
       dropping, judges the replayed DATA 7 bad because its check window
       moved on with the first copy. Its sender takes that frame as a NAK and
       replays a second time for the one corruption.
     - ``IGNORE_STALE_NAK``: a NAK, or a bad frame taken as a NAK, at
       sequence ``q`` starts no replay while a REPLAY from ``q`` is decided
       and less than ``RT_ACK`` cycles old.
   * - ``murphi_miss_cleared.txt``
     - DATA 6 is corrupted, so the receiver drops with ``miss`` 1. A good
       IDLE clears ``miss``, so DATA 7 falls outside the check window, is
       judged bad, and starts a second replay.
     - ``MISS_ON_DATA_ONLY``, now in the specification.
   * - ``murphi_nak_before_far_run.txt``
     - A has entered RUN but has not yet seen a RUN frame from B. B's first
       RUN frame is DATA 0 and is corrupted. A's NAK waits behind "IDLE
       before a frame in RUN has come", so its IDLE answer acknowledges
       DATA 0.
     - ``EARLY_NAK``, now in the specification, and ``NAK_IN_CONTROL``.
   * - ``murphi_current_replays.txt``
     - Current rules. A drops at 6 and NAKs while B's DATA 6 and 7 are on
       the way, so A's check window moves past 6. B's REPLAY 6 is corrupted
       too. A judges the replayed DATA 6 and 7 bad and asks for a NAK on
       each, and B replays for every NAK, so two corruptions start three
       replays. No flit is lost.
     - ``NAK_IN_CONTROL`` with ``IGNORE_STALE_NAK``, or drop the claim of
       one replay for each corruption from the specification.
   * - ``murphi_pipe_stale_window.txt``
     - Current rules with ``IGNORE_STALE_NAK`` added alone. The NAK that
       B sends for a corrupted REPLAY comes back one cycle inside the
       ``RT_ACK`` window, because the real round trip is shorter than
       ``RT_ACK``, and is ignored as stale. B drops the next DATA silently
       and its answer frees the flit.
     - Ignore stale NAKs only when the far side repeats its NAK in every
       slot while it drops, that is with ``NAK_IN_CONTROL``.
   * - ``murphi_dead_far_first.txt``
     - The host sets ``DEAD`` for link 0 on B first while the link still
       works. B's DOWN frames send A's link 0 to DOWN, which empties its
       retry buffer, so a row flit is lost without being counted in
       ``LOST_FLITS``.
     - Every flit discarded from a retry buffer on entry to DOWN is counted
       in ``LOST_FLITS`` (``COUNT_DOWN_LOSS``). Now in the specification.

``NAK_IN_CONTROL`` means: while its receiver drops, a sender sends no DATA,
and every CONTROL frame it sends, IDLE included, carries the drop flag and
``deliver_seq`` and acts as a NAK at that sequence. It replaces the NAK frame
and its repeat, and needs seven more bits in the CONTROL body.

The remaining cases of the retire and credit rules hold as the specification
states them. The broken-rule runs below show that the model would catch each
of them if the rule were dropped.

Rules that the models do not hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These rules of the current specification came after the models and are not
in them, so they are not checked:

* the MARKER queued on every entry to DOWN, and the receive row set to none
* a MARKER shown by the ``rx_row`` fields of any CONTROL frame rather than by
  the ECHO's ``seq``
* acknowledgement of every frame before an answered slot, and the eight
  unrecorded slots after a replay decision
* a NAK outside the held frames restarting from ``ack_seq`` (the models stop
  with an error there, and no run reached it)
* ``frm_rx_ready`` held low for a cycle at a row switch, no credit while a
  MARKER waits, and credits granted every other cycle
* filler stopped on every link during a retire, and skip writes during a
  retire

Decisions
---------

These choices were made where the specification leaves room, and the models
follow them.

* A replay discards the pending acknowledgements of every frame sent before
  the replay is decided, that is when the NAK or bad frame arrives, not when
  the REPLAY frame is sent. Acknowledging in between could free the frames
  to be replayed.
* A good DATA frame that a dropping receiver judges bad is reported as bad,
  as the receiver's lost state does. Outside the drop state it is an error.
* Accepted filler advances ``deliver_seq`` on a link without a row, so the
  receiver reaches a MARKER's sequence.
* On two links with the same row, the link that took the row by a MARKER
  waits until the other has let it go (the wait flag). The old link stays
  ready.
* A first version of the model sent and received in separate steps, so one
  end could take several frames before answering any. That made the
  state space far larger and is less faithful than one frame each way in
  every slot, so the model takes a frame and sends its answer in one step.
* An epoch bit in CONTROL frames was tried before ``DOWN_HOLD``. Two DOWN
  entries in quick succession bring the bit back to a stale value, so the
  hold on received frames was chosen instead.
* The flit stream is bounded (``FLITS`` a direction) so that the system
  drains and the liveness property can ask for every flit. An endless stream
  made every rotation of the sequence numbers a separate state. The runs
  that start in RUN start at sequence 6, so the sequences still wrap.
* The model default is ``NAK_IN_CONTROL`` with ``IGNORE_STALE_NAK``, the only
  set found that keeps one replay for each corruption in both models. The
  stale-NAK window alone is not safe in the pipeline, because the message
  model pairs a frame with its answer exactly and the pipeline does not.
* The replay count allows one replay each way for each corruption and for
  each drop for want of a credit, up to three pending at a time.

Broken rules
------------

Each run below breaks one rule on purpose (``BREAK`` or a size) and must
fail with the error shown.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule broken
     - Error seen
   * - ``break_stale_nak``
     - a NAK from before a replay starts another replay
       (``IGNORE_STALE_NAK`` off)
     - ``replay without a corruption or drop to start it``
   * - ``break_nak_delivered``
     - the receiver NAKs DATA it has already delivered (replays that keep
       causing each other)
     - ``replay without a corruption or drop to start it``
   * - ``break_control_in_drop``
     - good CONTROL frames are not taken in the drop state (design review
       R7)
     - ``replay without a corruption or drop to start it``
   * - ``break_reset_credits``
     - a core reset clears the edge's credit count and not the fabric's
     - ``fabric holds more credits than the retry buffer has slots``
   * - ``break_reset_one_side``
     - a core reset restarts one end without link-up (design review R8)
     - ``receiver never ahead of the sender``
   * - ``break_marker_switch``
     - the receiver switches rows when a MARKER arrives, not at its
       sequence
     - ``row flit taken on a link that carries no row``
   * - ``break_data_past_marker``
     - the sender sends DATA past its MARKER before the ECHO
     - ``row flit taken on a link that carries no row``
   * - ``break_busy_new_link``
     - a row moves to a link whose retry buffer still holds filler
     - ``flit written into a full retry buffer``
   * - ``break_wait_credits``
     - a retire waits until the fabric holds no credit (design review R3)
     - liveness ``every flit can still be delivered``
   * - ``break_pipe_stale_nak``
     - pipeline: a stale NAK starts a replay (``IGNORE_STALE_NAK`` off)
     - ``replay without a corruption or drop to start it``
   * - ``break_pipe_ready``
     - pipeline: ``frm_rx_ready`` ignores the delivery in flight
     - ``delivery without a fabric credit``
   * - ``break_pipe_late_check``
     - pipeline: the expected sequence advances one cycle late (design
       review R5)
     - ``good DATA frame judged bad``
   * - ``break_pipe_round_trip``
     - pipeline: the round trip is one cycle longer than ``RT_ACK`` (design
       review R2)
     - ``acknowledgement frees a flit that the receiver did not take``

Running the models
------------------

You run every model and every expected failure with::

   scripts/run_models.sh

The script needs ``rumur`` (Debian package ``rumur``) and ``gcc``. It copies
each variant into ``build/murphi`` with its constants set, generates the
checker with ``rumur --deadlock-detection stuck``, compiles it with
``gcc -O2 -mcx16`` and runs it for at most 300 s. The checker uses two
threads, and ``MODEL_THREADS`` sets another count. A missing tool, a rumur or gcc
error, a time-out, an error in a model that must pass, or a failure other
than the expected one fails the script. It prints each step, the outcome and
the state count of every run, then a summary table. The checker's own log of
each run, with its counterexample trace, is ``build/murphi/<run>.log``.

Run figures
~~~~~~~~~~~

The sizes are the smallest at which requests collide: sequences modulo 8, a
retry buffer of 3 frames, 2 or 3 flits each way and one fabric slot.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Time (s)
   * - ``msg_errors``
     - one link, both ways, start in RUN at sequence 6, 3 flits, loop 3,
       2 corruptions
     - 1,523,017
     - 91
   * - ``msg_restart``
     - one link, start in DOWN, 2 flits, loop 3, 1 corruption, 1 core reset,
       1 link-up request
     - 3,843,218
     - 197
   * - ``msg_retire``
     - two links, one row, 3 flits, loop 2, 1 corruption, one filler a link
     - 1,014,743
     - 82
   * - ``msg_dead``
     - two links, link 0 may fail and be declared dead, 3 flits, loop 2,
       no corruption
     - 1,867,827
     - 133
   * - ``pipe``
     - one direction, ``RT_ACK`` 6, forward delay 1 or 2, 4 flits,
       2 fabric slots, 3 corruptions
     - 229,266
     - 21
   * - ``msg_current``
     - as ``msg_errors`` with the current NAK rule, ``miss`` up to 3 and the
       replay count off
     - 1,985,160
     - 107
   * - ``pipe_current``
     - as ``pipe`` with the current NAK rule, repeat 5, replay count off
     - 330,901
     - 29
   * - ``pipe_current_short``
     - as ``pipe_current`` with repeat 2
     - 300,988
     - 28

The times were measured with two checker threads and include rumur's
liveness pass, which takes about half of each. Every expected failure stops
within 25 s, and the whole script takes about 23 minutes with compilation.

A single model with both resets and
two corruptions, or the retire variant with a loop of 3 and a link failure
together, ran past 300 s, so these runs are split as the table shows. The
split leaves out a corruption during a restart that also sees a second
corruption, and a corruption during a link failure.
