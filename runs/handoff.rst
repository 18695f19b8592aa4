Hand-off build of the fourth pass
=================================

``make handoff EDGE_RESULTS=build/flow/irl_edge/results/asap7/irl_edge/pass4
HANDOFF=build/handoff_pass4`` built every view of both levels from the
signed-off tile (variant ``eco``) and the top's fourth pass (its final
report rerun, kept as variant ``pass4``), at commit 619c656, with three
jobs beside the fifth pass's detailed routing. It wrote a manifest of
34 files (``MANIFEST.txt``, by ``scripts/handoff/manifest.py``). The
views themselves are not committed.

.. code-block:: text

   manifest: wrote build/handoff_pass4/MANIFEST.txt with 34 files
   irl_tile  build/flow/irl_tile/results/asap7/irl_tile/eco (6_final.odb of 2026-12-25 21:28)
   irl_edge  build/flow/irl_edge/results/asap7/irl_edge/pass4 (6_final.odb of 2026-12-26 03:39)

The netlist simulations ran on the hand-off netlists of both levels
(Icarus for the TAP and BIST benches, Verilator for the scan shift):

.. code-block:: text

   bist_tb: 4703.700 ns: fault-free: status done 1 running 0 fail 00000000
   bist_tb: memory 13 (link 3, memory 1) bit 42 of word 37 stuck at 0
   bist_tb: 7783.700 ns: stuck bit: status done 1 running 0 fail 00002000
   bist_tb: PASS: all 32 memories pass March C-, and only memory 13 fails with its stuck bit
   netlist_sim: simulated in 1258 s

   tap_tb: 2023.700 ns: IDCODE after trst_n reads e1d0001 as expected
   tap_tb: PASS: idcode, 10 checks
   tap_tb: PASS: bypass, 11 checks
   netlist_sim: simulated in 510 s

   scan_sim: 32 chains, longest 3201 elements, 6412 shift cycles, shift clock on scan_clk
   scan_sim: chain  0 ok: 3217 bits out, 0 wrong, 0 of 3198 loaded cells wrong
   scan_sim: PASS: 32 chains shifted 3209 bits in and out

In the previous session the BYPASS and scan shift runs were ended by the
out-of-memory killer; here they ran with the build's jobs marked first in
line for it, and passed. The fifth pass is not handed off: it was not
signed off in the session.

Hand-off of the final layout (variant ``eco2``)
-----------------------------------------------

``make -j3 handoff HANDOFF=build/handoff_eco2`` at commit 8470480 (its
constraints cut every SI check of the core's registers; commit 30f6887
narrowed that to the core clock's own paths afterwards, so the flat SDC in
this hand-off predates it): 34 files and ``MANIFEST.txt``, exit 0, in about
25 minutes beside other runs.

.. code-block:: text

   bist_tb: PASS: all 32 memories pass March C-, and only memory 13 fails with its stuck bit
   netlist_sim: PASS: bist on build/handoff_eco2/irl_edge/irl_edge.v and build/handoff_eco2/irl_tile/irl_tile.v
   tap_tb: PASS: idcode, 10 checks
   tap_tb: PASS: bypass, 11 checks
   scan_sim: PASS: 32 chains shifted 3209 bits in and out
   manifest: wrote build/handoff_eco2/MANIFEST.txt with 34 files

Hand-off of the final layout (variant ``eco3``)
-----------------------------------------------

``make -j2 handoff HANDOFF=build/handoff_eco3`` at commit 8438f8b, with the
functional constraints of commit 1e9f409 (the core clock's SI cut in its
fast form) and the grid ECO's GDS and LEF: 34 files and ``MANIFEST.txt``,
no make error, in about 41 minutes beside the constraint audit and flat timing.

.. code-block:: text

   bist_tb: PASS: all 32 memories pass March C-, and only memory 13 fails with its stuck bit
   netlist_sim: PASS: bist on build/handoff_eco3/irl_edge/irl_edge.v and build/handoff_eco3/irl_tile/irl_tile.v
   tap_tb: PASS: idcode, 10 checks
   tap_tb: PASS: bypass, 11 checks
   scan_sim: PASS: 32 chains shifted 3209 bits in and out
   manifest: wrote build/handoff_eco3/MANIFEST.txt with 34 files

Hand-off of the final layout (variant ``eco9``)
-----------------------------------------------

``make -j2 handoff HANDOFF=build/handoff_eco9`` with the flow files of commit 638d346 (the
final layout moved to ``eco9``): 34 files and ``MANIFEST.txt``, no make
error, in 29 min 24 s beside the final layout's sign-off runs, every view
built afresh, the tile's too. The views pass their checks (``check_views``,
``check_sdc`` on each mode's written SDC), and the nine failing cases fail
as they should (``cases.log``).

.. code-block:: text

   bist_tb: PASS: all 32 memories pass March C-, and only memory 13 fails with its stuck bit
   netlist_sim: PASS: bist on build/handoff_eco9/irl_edge/irl_edge.v and build/handoff_eco9/irl_tile/irl_tile.v
   tap_tb: PASS: idcode, 10 checks
   tap_tb: PASS: bypass, 11 checks
   scan_sim: PASS: 32 chains shifted 3209 bits in and out
   manifest: wrote build/handoff_eco9/MANIFEST.txt with 34 files

Hand-off of the layout before it (variant ``eco6``)
---------------------------------------------------

``make -j2 handoff HANDOFF=build/handoff_eco6`` with the flow files of commit 31e46e7 (the
final layout moved to ``eco6``): 34 files and ``MANIFEST.txt``, no make
error, in 39 min 18 s beside the trunk ECO's route and a CI run. The tile's
views were copied from ``build/handoff_eco5`` with their dates, since the
tile's database has not changed since they were built, so make built the
top's views, the cases and the simulations only. The top's views pass their
checks (``check_views``, ``check_sdc`` on each mode's written SDC), and the
nine failing cases fail as they should (``cases.log``).

.. code-block:: text

   bist_tb: PASS: all 32 memories pass March C-, and only memory 13 fails with its stuck bit
   netlist_sim: PASS: bist on build/handoff_eco6/irl_edge/irl_edge.v and build/handoff_eco6/irl_tile/irl_tile.v
   tap_tb: PASS: idcode, 10 checks
   tap_tb: PASS: bypass, 11 checks
   scan_sim: PASS: 32 chains shifted 3209 bits in and out
   manifest: wrote build/handoff_eco6/MANIFEST.txt with 34 files

Hand-off of the final layout before it (variant ``eco5``)
---------------------------------------------------------

``make -j2 handoff HANDOFF=build/handoff_eco5`` with the flow files of commit 02c0577 (the
final layout moved to ``eco5``): 34 files and ``MANIFEST.txt``, no make
error, in 46 min 39 s beside the final layout's sign-off runs. The tile's
views were copied from ``build/handoff_eco4`` with their dates, since the
tile's database has not changed since they were built, so make built the
top's views, the cases and the simulations only. The top's views pass their
checks (``check_views``, ``check_sdc`` on each mode's written SDC), and the
nine failing cases fail as they should (``cases.log``).

.. code-block:: text

   bist_tb: PASS: all 32 memories pass March C-, and only memory 13 fails with its stuck bit
   netlist_sim: PASS: bist on build/handoff_eco5/irl_edge/irl_edge.v and build/handoff_eco5/irl_tile/irl_tile.v
   tap_tb: PASS: idcode, 10 checks
   tap_tb: PASS: bypass, 11 checks
   scan_sim: PASS: 32 chains shifted 3209 bits in and out
   manifest: wrote build/handoff_eco5/MANIFEST.txt with 34 files

Hand-off of the final layout (variant ``eco4``)
-----------------------------------------------

``make -j2 handoff HANDOFF=build/handoff_eco4`` with the flow files of commit 69480f7 (the
final layout moved to ``eco4``, the sizing ECO routed again in full): 34
files and ``MANIFEST.txt``, no make error, in about 52 minutes beside
``eco5``'s DRC, IR and routing check, flat timing and CI. The views'
checks pass (``check_views``, ``check_sdc`` on every mode's written SDC at
both levels), and their own failing cases fail as they should.

.. code-block:: text

   bist_tb: PASS: all 32 memories pass March C-, and only memory 13 fails with its stuck bit
   netlist_sim: PASS: bist on build/handoff_eco4/irl_edge/irl_edge.v and build/handoff_eco4/irl_tile/irl_tile.v
   tap_tb: PASS: idcode, 10 checks
   tap_tb: PASS: bypass, 11 checks
   scan_sim: PASS: 32 chains shifted 3209 bits in and out
   manifest: wrote build/handoff_eco4/MANIFEST.txt with 34 files
