Verification
============

The top-level testbench ``irl_edge_tb`` places ``irl_edge`` once, as ``dut``,
between a model of its own fabric and a behavioural model of the far block.
It was written from the Gaylord-IRL link edge specification and the interface
description alone. Every run checks itself and ends with ``BENCH PASS`` or
``BENCH FAIL``, and each stops at a watchdog.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``irl_edge_tb``
     - clocks, resets, the runs and their checks
   * - ``irl_far_edge``
     - the far block: frames, CRC and seeds, maps, deskew, training, link
       states, receiver and sender, credits and retire
   * - ``irl_fabric_model``
     - seven fabric rows, used on both sides: flits against credits, credit
       return, and the check of every delivered flit
   * - ``irl_seam_channel``
     - one direction of the seam: skew of 0 to 2 cycles per track, stuck and
       noisy tracks, single-track bit errors, one-cycle glitches on chosen
       tracks
   * - ``irl_ring_host``
     - host port requests and the rules of its handshake
   * - ``irl_tap_host``
     - TAP state sequences, with TDO held to 0 outside the shift states
   * - ``irl_bench_pkg``
     - CRC tables, the seed table in use, flit signatures and CONTROL fields

The bench acts on the falling edge of ``core_clk``: it samples the outputs that
the rising edge set and drives inputs for the next rising edge. ``ring_clk``
(8 ns), ``tck`` (40 ns) and ``scan_clk`` (10 ns) run in every run, and
``core_clk`` takes its period from ``+period_ns``.

The far block
~~~~~~~~~~~~~

The far model is the same design turned by 180 degrees. Its link ``7 - t``
meets link ``t`` track for track, its row ``6 - r`` is row ``r``, and the host
writes its skip link as ``7 - u``. It follows the receiver table, the sender
priority list, the link states and the retire steps of the specification as
written, and it imports the seed table from ``irl_seed_pkg``. Its CRC is its
own implementation of the polynomial in the Frames section. Its receivers
learn their rows only from this block's MARKER frames, and each of its own
markers counts as shown once a CONTROL frame of this block carries the marker's
row and sequence in ``rx_row`` and ``rx_row_seq``.

The model judges a frame in the cycle after it reaches its pins and drives a
frame one cycle after it decides it, so it has none of a real block's stages
but these two. A real block with the largest stages of the Round trip table
adds 4 cycles before its pins and 5 after them, so the model's acknowledgement
window is ``RT_ACK - 7`` cycles (21), counted from its decision to its
judgement. A NAK that reaches it later than the window allows is reported as
an acknowledged frame that this block never took.

Checks in every run
~~~~~~~~~~~~~~~~~~~

Each flit carries its side, its source row and an index, and the rest of its
256 bits is a hash of those three. The receiving fabric checks every bit, the
row crossing (row ``r`` here is row ``6 - r`` there), and that indices arrive
in order with none lost or repeated. Loss is accepted only inside a window
that a run opens around a reset, a BIST run or a dead link, and such a window
closes once the links run again. At the end of a run both fabrics stop, and
every flit sent must arrive within the drain time.

The fabric models also check the credit rules: no credit and no delivery
during core reset or while the rows are stopped, at most 63 credits held
against the retry buffer, and no delivery without a returned credit. The far
model checks every CONTROL frame of this block: unused bits 0, a known type and
state, the link number, the ``dead`` bit the host wrote, and ``tx_row``
against the skip link once it has been steady for 16 cycles. It keeps the
body of each DATA frame it takes over the last 32 sequences and compares
every frame that arrives again at one of them with that body. While a run
watches a retire, a filler frame on a link that the retire left without a row
is accepted only once every live link shows, in a CONTROL frame that the far
model has sent, the row that the skip link gives it. The host driver
checks the handshake of the port (``ring_req_ready`` 0 from the take until the
cycle after the response, a response within 40 ring cycles, 0 read data for a
write, ready 0 and no response during ring reset). Ready and responses are
not judged in the first three ring cycles of a reset, while the reset passes
the two-stage synchroniser.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Rule or finding
   * - ``workload``
     - Every row carries random flits both ways at full rate, every retry
       buffer writes and the spare link carries filler. Over 2,000 cycles it
       measures the payload and the pin-to-pin latency, with no skew, and
       requires no NAK, REPLAY or bad frame on either side. Its activity is
       the power workload.
     - Latency, Credits, Sender; R1, R5
   * - ``training``
     - Sixteen dead tracks each way on two links (stuck at 1, stuck at 0,
       noisy, at both ends of the bus), random skew of 0 to 2 cycles on every
       track of every link. The host trains over the ring on every tile:
       ``TRAIN``, ``CHECK``, fault bits, maps, ``MARKER``, ``LATE`` and a
       second round, ``APPLY``, then ``DESKEW`` against the skew (it reads
       the delay in use, so only after ``APPLY``) and ``LINK_UP``; then
       traffic runs over the repaired links without a bad frame or a NAK. A map with one dead track
       too many is refused with ``MAP_ERROR``. The far model checks the shape
       of every marker of this block: at least 16 zeros before its 1, and no
       second 1 while ``TRAIN`` holds. After each round of ``CHECK`` every
       live transmit track must be the same number of PRBS-7 steps from its
       own seed, once the skew is taken off. At the end, tiles 0 and 6 get new
       receive skew, and the host writes every ``DESKEW`` word as an override
       (3 on every other track that needs 2), applies it with
       ``DESKEW_OVERRIDE``, reads it back and runs traffic without a NAK.
     - Track steering, Training and deskew; R10
   * - ``repair``
     - Four rounds of training from power-on on every tile, with no injected
       fault. Every word of both maps of every tile is written and read back.
       One glitch before ``CHECK`` rises must leave no fault bit, and glitches
       on 16 tracks in 16 cycles once the checkers judge must each leave one.
       The first three rounds and ``training`` shift the skew, so each track
       meets every skew of 0 to 2 with a latest arrival of 2. The last round
       puts the dead tracks latest, so the latest over live tracks is 1 on
       even tiles and 0 on odd ones. The third round has 16 dead tracks each
       way on every tile, on alternate tracks low on the bus, so that live
       tracks meet every dead count from 1 to 16, and the last has 0 to 15 on the 16 tile directions, at both
       ends, in the last frame positions and above bit 271. ``DESKEW`` and the
       far side's delays are checked after each ``APPLY``, and in the two
       rounds with dead tracks traffic runs over the new maps on every link
       without a bad frame or a NAK. A ``CLEAR`` written on its own after the
       glitches must empty the fault bits.
     - Track steering, Training and deskew, tile registers; R10
   * - ``errors``
     - Under full load both ways, random errors of 1 to 3 bits in frames and
       single-track flips on the wires, half of the NAKs and a fifth of the
       REPLAYs corrupted, the closest weight-2 alias of each seed, and bursts
       of five bad frames that drive a receiver into its lost state. No flit is
       lost, repeated or reordered and no link goes down. The second half
       sends flits at 40%, so that a replay reads a frame written in the cycle
       before. A last phase has rare single errors toward the far side, each
       followed by a second error 1 to 48 cycles after the REPLAY.
     - Receiver, Sender, Seed table; R2, R6
   * - ``credits``
     - The far fabric keeps its buffer slots, so this block's rows fill their
       retry buffers and are NAKed; one flit is then sent without a credit and
       ``FAB_OVERRUN`` must count it. This block's fabric keeps its slots and
       stops draining some rows, so this block must drop and NAK. Both fabrics
       then idle some rows while holding credits.
     - Credits, interface fabric rules; R1
   * - ``retire``
     - Skip link 7 to 6 with every row busy. As soon as this block's spare
       link 7 stops its filler at the seam pins, which marks the start of the
       retire, the far host writes ``LINK_UP`` for far link 1, so link 6
       enters DOWN at both ends just before the step moves the row it carries
       (row 6 here, row 0 on the far side). Each end then takes flits of the
       row while in DOWN. Each retire must be running while its link holds
       such flits and before the far side has shown its DOWN MARKER (here
       before the MARKER is sent). This block is observed at its pins only.
       Its frames are decoded at the seam pins and its flits are timed at the
       fabric pins, and where the pins leave a cycle in doubt the window is
       taken to open later and close earlier. In each direction the row may
       lose only flits that its sender held at the DOWN, in one gap that ends
       before the first flit taken after the DOWN (here the flit that link 6
       sends at sequence 0). ``LOST_FLITS`` must cover what the far fabric
       lost of row 6, and the far model's discarded frames must cover what
       this block lost of far row 0. ``+test=retire_down`` makes this part
       alone. After a second power-on, skip link 7 to 3 with one moving row
       idle and the others busy. The far
       model corrupts the first three copies of each of this block's markers,
       which must come again every ``RT_ACK + 4`` cycles on each of the five
       links that move, then the next MARKER each way and the frame before it.
       Once the retire ends, the spare link 3 must carry filler DATA at more
       than one frame in two cycles. Then skip 3 to 2, with link 3's MARKER
       (row 2) corrupted three times while link 2's passes. Filler must not
       start before the far side shows every new row. Then the far host sets
       ``DEAD`` on link 6 while the link still works, as in the message
       model's ``cex_dead_far_first``. Its DOWN frames must take this block's
       link 6 out of RUN before this host writes anything, and ``LOST_FLITS``
       must grow by at least the flits of row 5 that had not arrived. The
       link then fails both ways, and this host sets ``DEAD`` and retires it
       (skip 2 to 6). Row 5 must deliver again on link 5. Its lost flits must
       form one gap at least as long as those missing at the far ``DEAD``, so
       none is sent again, and ``LOST_FLITS`` must cover the gap and exceed it
       by no more than ``RT_ACK + 2``.
     - Retire, Link state; R3, R7, R16
   * - ``skip_mismatch``
     - With the far skip link 2 against this side's 7 nothing is delivered and
       no credit granted, and ``SKIP_MISMATCH`` is set; a wrong link number on
       link 4 keeps it in DOWN with its ``LINK_MISMATCH`` bit set. Host errors
       for target 9 and for undecoded addresses. Writing both sides again
       starts the rows. A write to the read-only ``ID`` is ignored without an
       error. With the core clock stopped, two ``LINK_UP`` writes and two
       ``LINK_STATE`` reads end in errors. Once the clock runs, the first
       ``LINK_UP`` takes the spare link down exactly once and the second not
       at all.
     - Rows, Link state, host port; R4
   * - ``reset_core``
     - This block's core reset alone, at 16 cycles, in mid-traffic, with an
       uncredited flit in the first cycle after it; the far block's core
       reset alone, after which its host writes the skip link again; then a
       core reset starting at each core cycle of a
       ``LINK_UP`` write crossing into the core domain, each followed by a
       ``LINK_UP`` that must take the spare link down exactly once.
     - Resets; R8
   * - ``reset_ring``
     - Ring reset alone, at 8 ring cycles, in mid-traffic with no loss and no
       link going down, a host request held off in the first cycle after it,
       ring registers back to their reset values; ring reset at each ring
       cycle of a ``LINK_UP`` and of an ``APPLY`` crossing into the core, each
       followed by one that must act once; TAP reset alone with an IDCODE read
       in the first TCK cycle after it.
     - Resets
   * - ``reset_all``
     - Starts from random state, then every reset at once in mid-traffic, each
       at its minimum, with a host request, an uncredited flit and an IDCODE
       read in the first cycle after each ends; then every reset again in
       capture mode (``scan_mode`` 1, ``scan_en`` 0), with ``scan_clk`` on
       every domain and on the bench, followed by IDCODE, the rows and
       traffic.
     - Resets
   * - ``tap_bist``
     - IDCODE, BYPASS and an unknown instruction as BYPASS; scans through
       Pause-IR and Pause-DR, and a DR scan and an IR scan that shift no bit,
       each followed by IDCODE; March C- through
       the TAP on all 32 memories, passing; a TAP reset with TCK stopped
       during a run, after which the links run again; March C- with one
       stuck bit injected in one memory, which must report exactly one fail
       bit.
     - Memory BIST, TAP, Resets; R9

The ``workload`` run prints ``FIGURE payload_gbps``, the smaller of the two
directions in Gb/s, and ``FIGURE fabric_to_seam_cycles`` and ``FIGURE
seam_to_fabric_cycles``, each the largest over the window in core cycles, from
the cycle a flit is on one pin to the cycle it is on the other. It also fails
when either latency is over 7 cycles.

Running the bench
-----------------

The sign-off command builds the bench with Verilator and runs every entry of
``bench.plusargs``:

.. code-block:: sh

   signoff run signoff/irl_edge.toml --only design,bench

To build the bench and make every run on your own checkout, with
behavioural models of the three kit cells that the RTL instantiates, use:

.. code-block:: sh

   tests/bench/run_rtl.sh build/bench/rtl/obj

It prints one line for each run with its simulation time and ends with an
error when any run fails. To make only some runs, name them after the
directory. The script's eleven runs leave out ``resend_phase``, which needs
its own plusargs. The twelve runs of the bench took 49 to 51 seconds
together on a machine busy with flow runs (load 8 to 9), of which
``repair`` took 19. Over 40 seconds, sign-off's gate-level simulations
and mutants run slowly. ``BENCH_JOBS`` sets the build threads (3 by default).

A run is chosen with ``+test=NAME``. ``reset_all`` adds
``+verilator+rand+reset+2`` so that it starts from random state. For a trace
of one far link, add ``+trace=L`` with the link in the far numbering: every
frame judged and sent on it is printed with the receiver and sender state.

The tile is tested where it stands, as ``dut.g_link[0].u_tile`` in the
``workload`` run, which also gives its activity for power.

Unit benches
~~~~~~~~~~~~

The top's units also have benches of their own, which ``make -C
tests/unit/top`` builds and runs with Verilator. In ``tb_retry`` every memory
read that the read pipeline keeps is compared with the frame last taken at its
address. Its phase of flits at 40% with random bit errors makes replays reach
the newest frame in the cycle after it was taken, while the memory write of
that frame is still pending, so the read must wait a cycle. The phase requires
this case at both link ends and no stale read, at seam delays of 6, 9 and 13
cycles. The ``errors`` run of the top-level bench reaches the same case.

``tb_resend`` runs two edges into receive fabrics of one and two slots a
row. With one slot each way, given back 1 to 30 cycles after each delivery,
90% random load, about 2 bit errors in 10,000 frames and a retire during
traffic, no row may go 400 cycles without a delivery while it holds a free
credit and the far row has a flit outstanding, and every flit must arrive in
order after a drain. ``tb_bist_hold`` loads ``BIST_CTRL`` through the TAP of
one of two edges at full load and later leaves it. Without a run it requires
that only the frames held at the entry to DOWN and the flit of that cycle
are lost, that ``LOST_FLITS`` counts them, and that flits sent during the
hold reach the far fabric. With a March C- run it requires a clean run, no
flit corrupted, duplicated or reordered, full rate afterwards, and
``LOST_FLITS`` at least the frames held at the entry. The bound of 400 cycles is the bench's own,
since the specification gives none; it allows a few round trips of replay
and a marker resend.

``tb_down_step`` connects two sides, each with its own fabric ports, row
steering and retry units over a tile model, across a seam of 12 cycles, and
loads every row both ways. It then writes ``LINK_UP`` for the link that
carries row 6 here (row 0 on the far side) a few cycles before or after the
new skip links (7 to 6 here, 0 to 1 there), on either side and at full or
60% load. The retire must be running while the link holds flits taken
after its DOWN and has not yet sent its DOWN MARKER, and the step's MARKER
request must come after the DOWN. Every flit taken after the
DOWN must then arrive in order, and the row's gap must be no longer than the
growth of ``LOST_FLITS``. No other row may lose a flit. ``make -C
tests/unit/top downstep-wrong`` expects no loss at the DOWN and must fail.

Readings of the specification
-----------------------------

Where the specification leaves a detail open, the far model and the checks
take the reading below.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading
   * - PRBS-7 recurrence
     - bit ``n`` is bit ``n-6`` xor bit ``n-7`` (the generator of ITU-T O.150)
   * - PRBS seed
     - track index modulo 127, plus 1, so that no track starts at all zeros
   * - acknowledgement
     - every slot is recorded, whatever its kind, and a good answer to it
       acknowledges every DATA frame sent before and in it; the eight slots
       after a replay decision are not recorded. This block's sender follows
       the same reading.
   * - NAK repeat
     - the 24 cycles count from the last request, by a bad frame or by the
       count itself
   * - credits while a marker waits
     - a row is granted no credit while its link waits for its MARKER to be
       shown, so no flit waits behind the marker; this block does the same
   * - later skip writes
     - the first valid skip after a core reset assigns every link at once;
       every later change is a retire, also while a mismatch stops the rows
   * - marker arrival
     - the first 1 after at least seven 0s; a live track whose marker never
       arrives counts as late
   * - stuck-at-0 tracks
     - may pass ``CHECK``, and must be caught by ``LATE`` at the marker step
   * - marker shape
     - the far receiver sees at least 16 zeros before the 1, since the PRBS
       before the marker can end in up to six more
   * - MARKER repeat
     - copies of a marker that the far side has not shown are 32 or 33 cycles
       apart; this block's registered timer gives 33, one cycle over
       ``RT_ACK + 4``, which still leaves the far side its full round trip
   * - start of judging
     - the host cannot see the cycle in which ``CHECK`` reaches the core, so
       the glitch that must not count is placed just before the write, and the
       ones that must count 40 cycles after it
   * - end of core reset
     - the fabric returns its buffer slots from the first cycle after
       ``core_rst_n`` rises, so the edge may miss the first few; only a
       delivery without a credit is an error
   * - skip writes
     - this side is written first, then the far side, so that a retire starts
       on this side while the rows run
   * - ``DESKEW`` words
     - 18 words (0x040 to 0x051) hold the 288 tracks
   * - PRBS phase
     - all generators of a tile step together, so only the relative phase of
       the tracks is checked
   * - filler after a retire
     - filler after the last switch reaches the far side only after every new
       row is shown
   * - host errors
     - a write answered with an error that never reached the core does not
       act later, and a read of a core register with the core clock stopped
       is answered with an error
   * - empty IR scan
     - an IR scan of no bits loads the capture value, whose upper two bits are
       open, so the bench loads IDCODE straight after
