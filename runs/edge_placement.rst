Top placement: half-cycle paths into the retry memories
========================================================

Run ``flow/irl_edge``: the top through synthesis (46,728 cells of its own,
eight tile abstracts, 32 memories), the generated floorplan and placement
with timing repair, eight threads.

The first floorplan stopped with MPL-0065, because the macro placer found no
room for the movable cells; the floorplan script then placed the memories
itself in mirrored pairs above each tile. Placement then ran, but timing
repair stalled on the memories' falling-edge input registers:

.. code-block:: text

   330* |  +0.0% | -156.074 | -3608.0 | ... | g_link\[7\].u_retry.g_ram\[3\].u_ram.write_data\[5\]$_DFF_N_/D

Those paths have half a period (454 ps) from the sender's write-data mux
across the channel to the wrapper's falling-edge register. Detailed
placement then failed its row check:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (4900).
   [ERROR DPL-0033] detailed placement checks failed.

The RTL fix under way adds a rising-edge write stage beside the memories, so
the falling-edge registers are fed from a nearby flop, and a per-link copy of
the BIST broadcast. With it, run ``edgefix/fix1`` started its repair at
-114.6 ps (worst endpoint ``g_link[0].u_retry.unsent_one``); that run had not
finished when this record was written, and the row-check failure is not yet
understood. No placed figure of the top is claimed.

Trial with a taller top
-----------------------

A later trial, ``flow/irl_edge_tall``, gave the top a 55 um band above the
tiles (die 1153.2 x 149.6 um, tiles 4.0 um apart and symmetric about the
centre line) and ran with newer top RTL. It placed with WNS +37.3 ps and TNS
0 at the slow corner (seam outputs +88 ps, fabric ports at least +318 ps), and
the floorplan check passed on it. Its placer congestion estimate was 1.19 with
8% of tiles over capacity, against 1.26 and 23% for the 37 um band, so the
top is still over routing capacity. The 55 um band and that RTL are not in
the committed files, and ``make edge-place`` has not reproduced the run, so
this figure is a trial result only.

Write stage and per-link BIST copy
----------------------------------

Runs ``edgefix/base``, ``edgefix/fix1`` and ``edgefix/fix2`` timed the top on
frozen copies of the RTL (four threads, tile views frozen). ``fix1`` is the
RTL committed in e20bb65; ``fix2`` adds a registered retire-step end
condition that is not committed.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Placed cells
   * - base (before)
     - -149.0
     - -188,217
     - 2,149
     - 60,060
   * - fix1 (committed RTL)
     - +7.0
     - 0
     - 0
     - 53,527
   * - fix2
     - +3.6
     - 0
     - 0
     - 52,815

The base run failed detailed placement (DPL-0033), so its repaired database
was timed. Tying each memory's mask to its write enable removed 2,048 tie
cells that the tie-fanout repair had made. The fix1 trial global route ended
with 253,279 overflow (M2 at 77%) after 1 h 40 min, so the top does not yet
route. Because writes now reach the memory a cycle later, a read of the frame
written in the cycle before is held one cycle; none of the project's benches
reaches that case, since they run the fabric at full rate, so a mutant that
removes the hold would survive. That gap is open.

Band of 75 um
-------------

The 55 um band still gave a placer congestion of 1.19, and the fix1 global
route had spilled its overflow over the tiles, where only M7 is free. The
memories block M1 to M4 over 28 um of the band, so the horizontal capacity
at a memory column was the 27 um above them. The band is now 75 um (die
1153.2 x 169.6 um). A trial global route of that placement (six layers,
adjustment 0.25, clock nets routed as signals) ended with no overflow:

.. code-block:: text

   M2   2246134   595882   26.53%   0 / 0 / 0
   M6   1483597   478755   32.27%   0 / 0 / 0
   Total  12287510  2671696  21.74%  0 / 0 / 0

The run ``flow/irl_edge`` on commit a133f45 (scan stitched, 32 top segments
of 397 or 398 flops) placed at WNS -26.5 ps and TNS -273.9 ps over 33
endpoints at the slow corner with placement parasitics, timed with the
routed tile's views. Every seam and fabric port passes (seam outputs +26.9
ps, seam inputs +33.6 ps). The worst paths run from retry state into the
tile (``g_link[7].u_retry.link_state[1]`` to the tile's frame inputs, 11
levels). The placer's own congestion figure stayed at 1.21, which the global
route shows to be pessimistic here.
