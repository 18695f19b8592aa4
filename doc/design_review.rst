Design review
=============

The plan was reviewed against the requirements by reviewers who had no part
in it. Each finding below was shown with a concrete failing case, and the
plan and the specification were changed to fix it. The last column names the
bench run (``test=NAME``), protocol model or flow run that covers it. Rows
R13 onwards were found while the specification was written, and S1 to S5 come
from a second review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Credits crossed the seam only in CONTROL frames, so with both directions
       saturated a credit took about 70 cycles pin to pin and the flit rate
       fell to 71% with 28 credits.
     - high
     - Credits no longer cross the seam. Each edge trades credits with its own
       fabric, and the seam is flow-controlled by drop and replay.
     - ``test=workload`` (``payload_gbps``), ``test=credits``
   * - R2
     - A NAK waited up to 64 cycles for a CONTROL slot, so frame ``s + 64``,
       with the same seed, was replayed in place of ``s``.
     - high
     - A NAK takes the next slot. Acknowledgement is implicit within
       ``RT_ACK`` = 28 cycles, under 32, and a bad frame counts as a NAK at the
       oldest frame held.
     - message model, ``test=errors``
   * - R3
     - A retire waited for an idle row's fabric to spend its credits, which
       never happened, so four rows stalled.
     - high
     - The switch is ordered by markers in each link's stream, not by credits.
     - message model (retire variant), ``test=retire``
   * - R4
     - Both blocks skipped link 7, so each side's row 0 met the other's
       skipped link.
     - high
     - The far skip is ``7 - u``, rows stay stopped until it is written, and
       every CONTROL frame carries link number and skip, so a mismatch is
       reported.
     - ``test=skip_mismatch``; the far model uses the turned numbering
   * - R5
     - The tile checked DATA at a sequence that the top advanced a cycle late,
       so a saturated row delivered one flit a round trip.
     - high
     - The expected sequence and the drop state live in the tile beside the
       CRC check.
     - pipeline model, ``test=workload``
   * - R6
     - With a seed in the CRC register, a 3-bit error turned DATA at odd
       sequences into CONTROL, and seeds one bit apart let a 1-bit error pass
       one sequence as another.
     - high
     - Even-weight seeds from a searched table; the seed proof script checks
       the properties listed in the specification's seed table section.
     - ``scripts/seed_proof.py --check`` (fails on a bad table),
       ``test=errors``
   * - R7
     - A lost marker or a lost CONTROL frame stalled a retire or a row.
     - high
     - Good CONTROL frames are taken in any state, every CONTROL frame carries
       the link's whole state, and a marker is sent again until echoed.
     - message model, ``test=retire``
   * - R8
     - A core reset on one side replayed stale pre-reset frames with matching
       seeds.
     - high
     - A core reset sends both sides through link-up; sequences restart and
       buffers are emptied.
     - ``test=resets``
   * - R9
     - The TAP reset was synchronised to TCK, so with TCK stopped the BIST
       select kept its power-up value.
     - medium
     - TAP controller, instruction and BIST select are asynchronous-reset
       flops on ``trst_n``, outside the scan chains.
     - four-state simulation, ``test=tap_bist``
   * - R10
     - A 17-to-1 mux a track took the tile to about 29,000 cells and over its
       outline.
     - medium
     - Five-level logarithmic network with registered selects.
     - tile unit test of the network, first synthesis count
   * - R11
     - The memories' 208 pins on one edge faced each other's backs, and their
       50 ps hold needed about 12,500 buffers.
     - medium
     - Mirrored pairs with pin edges on a logic channel; inputs launched on the
       falling edge.
     - top placement, fast-corner hold at sign-off
   * - R12
     - At the expected power the top alone dropped 2.0 to 2.7%, over its 1.8%
       share.
     - medium
     - Tile 0.4%, top 2.0%; straps sized from a power estimate; sign-off fed at
       the bumps.
     - sign-off ``ir`` at both levels
   * - R13
     - A seed table in which every pair of the 64 seeds is safe against
       weight-2 errors does not exist for this polynomial over 272 bits: a
       randomized search finds no more than 14 such seeds.
     - medium
     - The table guarantees weight-2 safety between sequences up to 4 apart,
       which is all the receiver's window of candidates needs.
     - ``scripts/seed_proof.py --check``
   * - R14
     - A receiver in the drop state could not judge DATA frames, so a row
       stalled for credit made its own link's other direction see bad frames
       and replay without end.
     - high
     - The receiver keeps ``check_seq`` while it drops and judges DATA against
       up to four candidates after bad frames, so only real errors count as
       bad.
     - pipeline model, ``test=credits``
   * - S1
     - One corrupted frame made each side replay from its oldest frame, which
       the other side then found bad, without end.
     - high
     - A REPLAY sets the receiver's check sequence, even to an earlier one,
       and frames already delivered are discarded without a NAK.
     - message model, ``test=errors``
   * - S2
     - A marker, taken in the drop state, overtook a lost flit, which was then
       delivered to the new row.
     - high
     - The marker carries the first sequence of the new assignment; the
       receiver switches at that sequence, and the sender sends nothing at or
       after it until the marker is echoed.
     - message model (retire variant), ``test=retire``
   * - S3
     - After a retire a row's credits named slots of a buffer that another row
       still filled.
     - high
     - Rows move one at a time, each onto a link whose buffer is empty.
     - message model (retire variant), ``test=retire``
   * - S4
     - A core reset alone lost the credit counts while the fabric kept its
       credits.
     - high
     - The core reset also clears the adjoining fabric's credit state; a
       link-up without reset keeps credits.
     - ``test=resets``
   * - S5
     - Retiring a link that had failed waited for its marker for ever.
     - high
     - A host-set dead bit waives the marker. The flits held for the dead link
       are lost and counted in ``LOST_FLITS``; they are not sent again on the
       new link.
     - ``test=retire``; the loss stays open as a limitation
   * - R15
     - After a core reset, a link took a SYNC frame that the far side sent
       before it saw this side's DOWN, and ran while the far side never
       restarted (message model, ``cex_stale_sync``).
     - high
     - Fixed. For ``RT_ACK`` cycles after its first DOWN frame enters the tile,
       a link in DOWN ignores every frame it receives, and it sends at least
       ``RT_ACK`` DOWN frames. In the RTL the tile's map walk after a core reset
       already blocked the stale frame; the exposed case was a ``LINK_UP``
       request during link-up.
     - message model (``msg_restart`` passes, ``cex_stale_sync`` fails without
       the hold); top unit bench ``tb_restart``, scenarios ``linkup`` and
       ``reset``
   * - R16
     - With ``DEAD`` set on the far side first, the near link went DOWN and
       emptied its buffer without counting the flits in ``LOST_FLITS``
       (message model, ``cex_dead_far_first``).
     - medium
     - Fixed. Every entry to DOWN counts the frames that the retry buffer held
       in ``LOST_FLITS`` when row flits were among them, whatever the cause.
     - message model (``msg_dead`` passes, ``cex_dead_far_first`` fails
       without the count); ``tb_restart`` scenario ``dead``. The top-level
       bench does not yet set ``DEAD`` on the far side first.
   * - R17
     - From power-up with every reset at its minimum length, the core domain
       leaves reset after 16 core cycles while the ring domain clears its
       request flags up to 3 ring cycles after ``ring_rst_n`` falls. In that
       gap the core takes an unknown request, so ``cfg_skip``,
       ``cfg_skip_valid`` and ``cfg_dead`` of ``irl_ring_master`` stay
       unknown and the CONTROL fields and CRC on the seam are X. In silicon
       the core could take a false SKIP, DEAD or LINK_UP (four-state
       simulation of the synthesized and final netlists). The RTL shows only
       ``cfg_link_up`` and ``cfg_skip_load`` unknown, since Icarus takes the
       else branch of an unknown condition.
     - high
     - Fixed. The core domain takes no request while its own two-stage copy
       of the ``ring_rst_n`` pin is low, and ``cfg_seen`` follows the request
       toggle meanwhile, so nothing is taken when the ring reset ends. A copy
       of the ring domain's synchronised reset was tried first. It needs two
       ring clock edges after the pin falls, which missed the 16 core cycles
       of the core reset at some clock phases (an unknown take for one core
       cycle with the unit bench's ring clock shifted by 3.5 ns). The pin's
       copy needs two core cycles, and no output was unknown with the ring
       clock shifted by 0.5 to 7.5 ns.
     - ``tests/netlist/netlist_sim.py fourstate`` on the synthesized top
       (passes, and fails on the old RTL at 280.9 ns); ``tb_ring_master``
       case ``power-up with the core domain out of reset first`` (fails in
       Icarus on the old RTL). The final netlist has not been run again.
