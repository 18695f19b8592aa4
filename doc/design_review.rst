Design review
=============

The plan was reviewed against the requirements by reviewers who had no part
in it. Each finding below was shown with a concrete failing case, and the
plan and the specification were changed to fix it. The last column names the
bench run (``test=NAME``), protocol model or flow run that covers it. Rows
R13 onwards were found while the specification was written, and S1 to S5 come
from a second review of the plan.

Rows R18 to R25 review the top's clock distribution as the specification
states it (core trunk, column trees, tile pin alignment, test clocks and
memory clocks). They were worked at the slow and fast corners from the second
routed top's sign-off reports and clock arrivals, the routed tile's own
sign-off, and small OpenSTA cases built from the platform's cells and layer RC.
Figures that rest on the memories' typical-only model are estimates. The
third pass of the top took up R18 (each tile pin is compared with the top's
reference register less the tile's latency; in the trial variant
``p3trial`` the pins landed 4 ps before to 8 ps after their targets at the
slow corner and 3 ps before to 8 ps after at the fast one, with the trunks
matched by structure rather than by trims), R21 (the clock gates hang behind
the first buffer of their column's register line, and their registers'
mean arrives 6 ps before the ungated registers' at the slow corner), R22
(346 memory input drivers, one for every 33 pins of a memory on a shared
net) and R25 (the TAP's line is sized to meet the core's registers in
test). R19 is accepted as stated: the fabric inputs take hold buffers for
the derate on the reference. R20, R23 and R24 stay open as their rows say;
in the trial each tile's ring pin arrived up to 27 ps after its core pin in
test at the slow corner. The tile's third pass keeps 15 ps of hold margin
in its own repair.

R19 measured: judged one corner and one mode at a time at global route
(variant ``pass3``, ``runs/edge_clock_tree.rst``), the seam inputs miss
setup by 83.2 ps at the slow corner and hold by 40.8 ps at the fast corner,
so the window that the top can use is about 124 ps short, not 40 ps as
estimated. Three causes add up: the derate on the reference (792 ps late)
and on the tile pin's path (410 ps), the core registers arriving about
75 ps later on global-route parasitics than on the placement estimate that
sized the column lines, and the tile's own 11 ps window, in which the seam
flops arrive 32 ps after the tile's reference register at the fast corner.
The tile target of R19 (25 ps setup, 17 ps hold) is not met by the signed-off
tile (5.3 and 5.9 ps) and would not be enough.

On the routed fourth pass the window is 39 ps short, not 124: with each
tile's offset from the top registers' mean taken out, every tile's worst
seam input misses setup by 26 to 29 ps at the slow corner and hold by 11 to
13 ps at the fast corner. The rest of the measured misses (setup -37.8 ps
on tile 7, hold -42.0 ps on tile 5) is the tiles' spread, 38 ps at the slow
corner after routing against 5 ps after the tree. No single offset closes
both sides, but the two corners can take different ones: a tile pin fed
through delay cells moves about twice as far between corners as one fed by
the trunk's wire-heavy stages. The fifth pass feeds tiles 1 to 6 through
such lines (``runs/edge_fifth_pass.rst``); the end tiles, which the trunk
reaches only deep down, stay on their taps and keep the short window.
Routed, the line tiles meet seam hold but miss seam setup by 32 to 65 ps,
because the lines were tuned on the placement estimate of the registers'
mean, which extraction puts 74 ps later. Tuned on extraction (a what-if,
not routed), tiles 2 and 5 close the window and tiles 1, 3, 4 and 6 come
within 7 ps.

The final layout (variant ``eco9``, ``runs/edge_eco_vt.rst``) follows the
row's advice to keep the insertion short with the cells alone: every clock
cell on SLVT takes the mean register from 756 to 639 ps at the slow corner,
and every tile's window grows by 23 to 46 ps. With the lines tuned into
it, tiles 1 to 6 meet the seam budgets (two seam inputs short by 0.4 ps or
less), the middle tiles with 7 to 10 ps on each side, and the end tiles
miss by up to 8.0 ps in setup (tile 0) and 26.7 ps in hold at the fast
corner (tile 7).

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
     - TAP controller is made of asynchronous-reset flops on ``trst_n``,
       outside the scan chains. The instruction, BIST select, start toggle
       and TDO registers have no asynchronous reset and sit on the chains;
       Test-Logic-Reset and the flop after it hold their outputs at the reset
       values.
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
       without the count); ``tb_restart`` scenario ``dead``; top-level bench
       run ``retire``, whose far side sets ``DEAD`` on a working link first
       and which fails when only the dead link's own discard is counted.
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
   * - R18
     - The routed tile's seam inputs have -1.4 ps of setup slack at the slow
       corner and 3.0 ps of hold slack at the fast corner (-1.7 ps in shift),
       and 36 of its 288 have less than 10 ps of hold. Its reference register
       must therefore land at least 1.4 ps after the top's reference at the
       slow corner and at most 3.0 ps after it at the fast corner. The plan
       aligns each pin to its own column's mean, allows 10 ps at each corner,
       and trims with one kind of delay. In the second routed top the column
       means lay between 835.6 and 892.3 ps at the slow corner against a top
       mean of 855.2 ps. The tile's latency scales by 268.1/171.5 = 1.56 from
       the slow to the fast corner, a string of BUFx24 delay stages by 1.67,
       a BUFx4 string by 2.09 and a 144 um M6 stage by 1.38. If the 268 ps
       between pin and registers is made of the tree builder's BUFx24 stages,
       the tile lands 10.5 ps late at the fast corner (268.1/1.665 = 161.0
       against 171.5 ps), and seam hold fails by 7.5 ps, or 12 ps in shift.
       In the second routed top each tile's reference minus the top's mean
       moved by +3 to +34 ps from the slow to the fast corner (nominal
       arrivals on its final database and parasitics).
     - high
     - Align every tile pin to the register that the seam budgets count from
       (the top's register nearest the mean at each corner), not to the
       column mean. Trim at both corners with two elements whose delays scale
       differently, such as a BUFx4 string on the pin branch and an M6 wire
       stage, solved for both corners at once. Replace the 10 ps target by the
       tile's own seam slack at each corner, and reopen the tile so that its
       seam paths keep the margin that R19 needs.
     - top sign-off ``timing`` on the seam ports in every mode at both
       corners; ``scripts/timing/flat_timing.py``
   * - R19
     - Port budgets count from one reference register, and OpenSTA gives the
       reference pin's clock path no reconvergence credit, so its whole
       insertion takes the 5% derate. In an OpenSTA case of the planned trunk
       (M6, BUFx24, registers 593 ps from the mux at the slow corner and
       378 ps at the fast corner), a port into a register on an identical tap
       sees 72 ps between the reference's late and the register's early
       arrival at the slow corner and 46 ps at the fast corner. A fabric input
       with its port buffer then misses hold by 44 ps at the fast corner, on
       each of the 1,827 fabric inputs, which puts hold repair in the
       thousands of buffers rather than hundreds. The seam inputs take the
       derate on the reference (about 640 ps) and on the tile pin's path
       (about 365 ps), where the tile's own run derated two 268 ps trees.
       That costs about 23 ps more setup at the slow corner and 15 ps more
       hold at the fast corner than the tile closed with, on nets that take
       no buffers.
     - high
     - Close the tile's seam inputs with at least 25 ps of setup slack at the
       slow corner and 17 ps of hold slack at the fast corner in every mode,
       as a tile target that leaves the seam budgets as they are. Keep the
       top's insertion as short as the floorplan allows (the trunk alone is
       about 360 ps at the slow corner). Plan a delay cell at each fabric
       input for the fast corner's derate, and drop the target of hundreds of
       hold buffers.
     - top sign-off ``timing`` on the seam and fabric ports at both corners;
       the hold buffer count is open
   * - R20
     - In shift and capture at the fast corner the routed tile has 6.7 ps of
       hold slack from its ring registers into its core registers
       (``u_regs.g_map_word[1].tx_word[11]`` to ``u_tx_derive.held[43]``), and
       486 of these 1,033 endpoints have less than 20 ps, because its own run
       clocks both pins at the same instant. The plan allows 20 ps between a
       tile's ring and core pins in test mode. The core pin is the later one
       wherever a column's register tree is longer than the tile's latency,
       so up to 486 endpoints a tile can miss hold by up to 13 ps inside the
       hardened tile. The top's sign-off cannot see them, because the tile's
       timing view holds no path between its two clock pins. Only flat timing
       does (-456 ps with the pins 505 ps apart in the second routed top).
     - high
     - Time the tile in shift and capture with the offset that the top
       allows between its two pins (two clocks on the two ports, 20 ps apart
       either way) and close its hold there, or set the top's target from the
       tile's slack (6.7 ps with the core pin later, 45.3 ps with the ring pin
       later). Measure each pin pair at the fast corner after the top's tree
       is built.
     - ``scripts/timing/flat_timing.py`` in shift and capture at the fast
       corner; the tile's own sign-off once its test constraints carry the
       offset
   * - R21
     - The plan leaves the gated branches to the tree builder, each listed as
       its own net, as in the second routed top. There the 16 gated trees
       (ICGx1, 256 registers each) took 159 to 215 ps from the gate's clock
       pin to their registers, and the gates' clock pins arrived between 630
       and 761 ps. Each gate's registers landed between 46 ps before and
       112 ps after the mean of the ungated registers at the slow corner
       (``g_link[3].u_retry.u_read_gate``, 932.6 to 980.4 ps against
       844.1 ps). With 4,096 of the 12,564 core registers on such branches,
       the 30 ps spread cannot hold.
     - high
     - After the build, measure each gate's registers against the ungated
       registers of its column at both corners. Move the gate's clock pin to
       an earlier or later point of the column tree, or put a delay string on
       it, until its registers' mean is within the target, and then check the
       whole spread.
     - open; the sign-off ``clocks`` check holds only the port registers
   * - R22
     - Synthesis keeps one write enable register and one set of address
       registers a link, in the wrapper of memory 0, so
       ``g_ram[0].u_ram.write_enable`` drives ``wen_in`` and all 64
       ``wmask_in`` pins of four memories, 260 pins of 5 fF across 56 um. In
       the second routed top its path to ``wmask_in[0]`` took 516 ps from the
       register's clock pin at the slow corner (98 ps in the flop and 418 ps
       through an inverter and a chain of five buffers). A falling-edge launch
       into a memory on the same leaf has 454.5 - 30 - 50 = 374.5 ps, so the
       path fails by 142 ps with no skew at all. In that run 1,208 of the
       2,048 mask pins missed setup, against 48 data pins. Memories 1 to 3
       also take their enable and addresses from registers on memory 0's
       leaves, so joining the leaf of their own data registers does not cover
       those paths. Estimate (typical-only memory model).
     - high
     - Give each memory's mask drivers of its own. In an OpenSTA case one
       inverter feeding two BUFx24 a memory reaches the far mask pin in
       232 ps with 103 ps of slew, and one BUFx24 a memory in 268 ps with
       205 ps, close to the memory's 227 ps limit. The other way is to copy the
       enable register per memory and keep the copies apart in synthesis.
       Clock memories 1 to 3 from the leaf of the shared registers as well, or
       give each memory its own enable and address registers.
     - top sign-off ``timing``, setup into the memory pins at the slow corner
   * - R23
     - The write registers also capture on the falling edge from rising-edge
       sources. ``g_link[k].u_retry.bist_selected`` selects the BIST or the
       functional input of all 270 falling-edge registers of its link. In the
       second routed top it missed setup by 62.5 ps on 255 endpoints (func
       and mbist, slow corner), and on the worst path the write register was
       clocked 70 ps before it. Its path and setup take about 417 ps of the
       454.5 ps, so about 7 ps would be left with no skew and about -23 ps at
       the 30 ps spread that the plan allows.
     - medium
     - Copy ``bist_selected`` per memory, or prove that both write enables
       are low whenever it changes and give its paths a two-cycle setup with
       that written reason.
     - top sign-off ``timing`` in func and mbist at the slow corner
   * - R24
     - The plan matches the taps by equal lengths but names no layer or rule
       for the trunk, so the router picks layers net by net. A BUFx24 stage
       over 144 um takes 61 to 67 ps at the slow corner on M6 and 83 to
       91 ps on M4 (45 to 49 and 64 to 71 ps at the fast corner), with 70 and
       117 ps of slew. A tap whose path ends up on M4 is 62 ps later at the
       slow corner and 56 ps later at the fast corner than one on M6 (mux to a
       register behind the column's root buffer, 447 against 386 ps and 301
       against 245 ps). The midpoint rule also leaves 144 um segments on the
       288 um branches, longer than its own 100 um.
     - medium
     - Route the trunk before global routing on M6, with M7 for the drop from
       the mux, under a wide and spaced rule, and mark it fixed. Check the
       eight taps against each other at both corners on the extracted layout.
     - open; variant ``eco7`` routes the 90 long trunk, line and column
       delay nets on M6 and M7 by ECO, without the wide rule, and takes
       57.5 ps off the mean register at the slow corner
       (``runs/edge_trunk_layers.rst``); not signed off
   * - R25
     - The TAP's registers do not sit in one column. The 34 bits of its data
       register (``u_tap.dr_shift``) lie between x 250 and 553 um beside the
       BIST fail bits that they capture, across columns 1 to 3. From the tap
       of column 3 the TAP's tree needs a branch of about 254 um, which adds
       about 110 ps at the slow corner and 80 ps at the fast corner that the
       core's column branch does not have. With that branch's stages copied,
       the data register is about 80 ps after the fail bits at the fast
       corner, and each of the 32 ``bist_fail`` to ``dr_shift`` paths misses
       hold in capture by roughly 70 ps and takes hold buffers.
     - low
     - Hang the TAP's registers on TAP taps in each column that holds them,
       as the ring does, and balance the TAP's registers to the core's at the
       fast corner after the build.
     - top sign-off ``timing`` in capture at the fast corner
