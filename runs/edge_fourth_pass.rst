Top fourth pass: the third pass on the final tile, long leaves, repair at global route
======================================================================================

Run ``flow/irl_edge`` variant ``base`` (eight threads), commits db12847 to
eccc2f9, on the views of the signed-off tile (variant ``eco``). What changed
from the third pass:

- the tile's views are those of the tile after its ECO (``make -o tile-views
  TILE_VIEWS_TARGET=tile-views edge-final``; the tile itself was not run
  again);
- every clock leaf whose register pins lie over 40 um from their driver gets
  a buffer at their centroid (``edge_long_leaves.tcl``), ahead of the column
  lines;
- timing is repaired on global-route parasitics (``edge_post_grt.tcl``).

After the tree (placement parasitics)
-------------------------------------

.. code-block:: text

   Long clock leaves buffered: 11
   Column delay lines: one buffer adds 25.6 ps at the slow corner, 25.4 ps still short, 1 more buffers a column
   TAP line: 3 buffers, TAP registers 4.9 ps before the core's in test (slow), 76.8 before
   Tile pins at slow: 401.9 to 407.3 ps against 410.3; at fast: 265.0 to 269.6 ps against 269.0
   [INFO RSZ-0032] Inserted 5780 hold buffers.
   worst slack max -26.98
   worst slack min -35.37

Global route: four attempts
---------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What ran after slew repair
     - Result
   * - 1
     - ``repair_timing`` setup and hold inside the incremental global route
     - stopped with GRT-0229 (vertical edge usage 65535, an underflow, at
       gcell (1321, 187)) after 960 setup moves; setup had gone from -202.7
       to about -79 ps
   * - 2
     - as 1, with the tree's non-default rules cleared first
     - stopped with the same GRT-0229 at the same gcell within 50 moves
   * - 3
     - slew and load only (as the second and third passes)
     - setup -202.7 ps, hold -79.0 ps; its detailed route was stopped after
       30 minutes in favour of attempt 4
   * - 4
     - ``repair_timing`` outside incremental routing (setup on the worst 20%
       of failing endpoints, then hold), legalisation, and a second whole
       global route (``EDGE_GRT_REPAIR = timing``)
     - setup -202.7 to -47.2 ps on the first route's parasitics (5 minutes,
       998 cells resized, 118 buffers), 961 hold buffers (18 minutes); after
       the second global route (0 overflow, 23.19% of resources) setup
       -168.0 ps and hold -37.0 ps. Routed.

The second global route takes new paths for the nets that the repair
changed, and the row-steering selects lost most of what the repair gained
on the first route's parasitics.

Attempt 4 judged one corner and one mode at a time
(``make edge-judge JUDGE_VARIANT=pass4b``, the same database before it was
copied to ``base``):

.. list-table:: Worst slack (ps) and endpoints below zero at global route
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, fast
   * - func, mbist
     - -168.0 (2,557)
     - -33.5 (1,552)
   * - shift
     - 0.0 (lockup latches borrowing)
     - -37.0 (457)
   * - capture
     - 0.0 (lockup latches borrowing)
     - -37.0 (1,349)

.. code-block:: text

   func, slow (setup)
   -168.0      1  u_row_steer.to_same_q[*] -> u_row_steer.frm_rx_ready[*]/D
   -161.1    168  u_row_steer.take_below[*] -> g_link[*].u_tile/frm_tx_body[*]
   -125.9    310  u_row_steer.filler_stop[*] -> g_link[*].u_tile/frm_tx_body[*]
   -122.5     65  g_link[*].u_retry.rx_nak_q -> g_link[*].u_tile/frm_tx_body[*]
   func, fast (hold)
    -33.5    207  u_fabric_io.tx_flit[*] -> g_link[*].u_retry.last_frame[*]/D
    -26.5   1201  seam_rx_track[*] -> g_link[*].u_tile/seam_rx_track[*]
   shift, fast (hold)
    -37.0     17  u_mbist.bist_fail[*] -> u_tap.dr_shift[*]/D
    -16.1    369  seam_rx_track[*] -> g_link[*].u_tile/seam_rx_track[*]

Against the third pass at global route: the TAP's hold in test went from
-112.4 to -37.0 ps with the long leaves buffered, the seam inputs' hold
from -40.8 to -26.5 ps (func) and -33.2 to -16.1 ps (shift), and setup
from -243.7 to -168.0 ps.

Routed
------

Detailed route from 26,050 violations to 0 (01:43 to 03:01, eight
threads). The flow's own drop report read 1.12%.

Sign-off, first run (``signoff run signoff/irl_edge.toml --only
lock,design,size,equiv,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,electrical,levels,goals
--out build/signoff/irl_edge``, 03:08). The machine's out-of-memory killer
ended it during ``routing``, with the DRC run, the constraint audit
(``clocks``), the hand-off build and other sessions beside it; those two
runs were stopped after it, with no figure. What it had finished:

.. code-block:: text

   PASS  lock, design, size, structure, placement, equiv, macros, parasitics, corners, power
   FAIL  crossings    the scan_out entry of [[crossing]] matches nothing now that scan_out is gated
   FAIL  grid         134 supply pins on no net: ring_clk_rise_1/VDD, tap_trunk_0_1_2/VDD, ...
   OPEN  electrical   slew/func/SS: 220 pins over; worst g_link[5].u_retry.read_frame[87]/SE 0.5247 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.11863 ns, u_row_steer.take_below[5]/QN to g_link[5].u_tile/frm_tx_body[202];
                      1922 of 34888 endpoints miss, by 34.9 ns in all
                      hold/func/FF: -0.042006 ns, seam_rx_track[1690] to g_link[5].u_tile/seam_rx_track[250];
                      2281 of 34819 endpoints miss
                      hold/shift/FF: -0.042839 ns, same path; hold/func/TT -0.019954 ns and hold/func/SS
                      -0.006044 ns, g_link[5].u_retry.read_frame[217] to read_frame[216]/SI
   OPEN  ir           error: the current of ring_clk_rise_1, tap_trunk_0_1_2 and 65 more cannot be counted,
                      since their supply pins are on no supply net

Causes and fixes:

- ``grid`` and ``ir``: the trunk buffers, clock muxes and their select
  buffers are kept (dont_touch) so that repair leaves them alone, and the
  flow's ``global_connect`` skips kept instances, so 67 of them reached the
  final database with no supply net (they touch the rails in the layout).
  ``edge_final_report.tcl`` now releases the marks before the final
  ``global_connect``; the final report stage was run again on the same
  filled database (``make do-6_report do-gds`` in variant ``pass4f``, 73
  instances released) and its results replace ``base``'s.
- ``crossings``: the entry for ``scan_out`` outside scan mode is removed,
  since the stitcher's ``scan_mode`` gate leaves no path there.
- ``electrical``: the worst slew misses are scan enable pins of link 5's
  retry registers (37 of the pins listed at the slow corner are SE pins, the
  rest logic inputs and buffers). Slew was repaired before the timing repair
  and the second global route, not after them, and the timing repair
  removed 19 buffers; which of these left the nets over is not yet traced.
  The next pass repairs slew after the timing repair (not run this
  session).
- ``slack``: setup is the row-steering selects into the tiles' frame body
  pins, which the second global route stretched again (-47.2 ps after
  repair on the first route's parasitics); hold at the fast corner is the
  seam window (review R19); hold at the typical and slow corners is a
  shift path between the retry's frame registers (-20.0 and -6.0 ps).

Sign-off, the rest in pieces (each with its own ``--out``), after the final
report was run again:

.. code-block:: text

   build/signoff/edge_rest_pass4 (--only lock,grid,ir,crossings,routing,lvs,levels,goals)
   PASS  crossings    13 of 13 items passed
   PASS  grid         7 of 7 items passed
   (ended by the out-of-memory killer during ir, beside flat timing)

   build/signoff/edge_ir_pass4 (--only lock,ir,levels)
   OPEN  ir           fail drop/VDD: 2.161 % (at most 2), 15.1 mV at g_link[3].u_retry.g_ram[1].u_ram.u_macro
                      fail drop/VSS: 2.5054 % (at most 2), 17.5 mV at g_link[0].u_retry.g_ram[0].u_ram.u_macro
   FAIL  levels       nothing fails under the pending row irl_edge:levels: remove the row (row removed)

   build/signoff/edge_route_pass4 (--only lock,routing,lvs)
   PASS  lvs          7 of 7 items passed

The drop stays at the memories' supply pins: the M7 straps stacked over each
memory took VSS from 2.54% to 2.51% only. ``scripts/checks/ir_total.py``
(which now reads signoff 1.6's figure tables) gives 0.276% + 2.505% =
2.78% against 2.4%.

DRC of the fourth pass, run alone in the next session beside the
constraint audit (``signoff run signoff/irl_edge.toml -j 4 --only drc --out
build/signoff/edge_drc_pass4b``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3950 s
         note: the deck ran on 418 of the die's 2088 windows; --seed draws others
         note: 728701 markers lie in 18 rules that stock blocks break too, and are not judged

The constraint audit of the fourth pass, also run apart (``signoff run
signoff/irl_edge.toml -j 4 --only clocks,sdc,constrained,exceptions --out
build/signoff/edge_audit_pass4``, patience 3), ended in 6,565 seconds
(109 minutes with four sessions, against 265 minutes with two on the second
pass):

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   PASS  sdc          41 of 41 items passed
   OPEN  clocks       24 of 32 items passed
         fail port_skew/func/SS/core_clk: 0.055244 ns (at most 0.04545),
              u_fabric_io.fab_rx_flit[1735]$_DFF_P_/CLK at 0.657, mean 0.7123; 410 of 3654 port registers over
         fail port_skew/func/TT/core_clk: 0.046793 ns (at most 0.04545); 12 of 3654 port registers over
         fail slew/func/TT: 114.37 ps (at most 60), u_tap.dr_shift[13]$_DFFE_PP_/CLK; 38 of 12786 pins over
         (mbist as func; shift and capture as func for slew)

.. list-table:: Constraint audit, second and fourth pass
   :header-rows: 1

   * - Item
     - Second pass
     - Fourth pass
   * - port skew, slow corner
     - 129 ps, 1,279 of 3,678 port registers over 45 ps
     - 55.2 ps, 410 of 3,654
   * - port skew, typical corner
     - n/m
     - 46.8 ps, 12 of 3,654
   * - clock slew, typical corner
     - 330 ps, 354 register clock pins over 60 ps
     - 114 ps, 38 pins (two TAP registers, 36 retry registers)

The designed distribution took most of the port skew away. What is left is
one column: all 410 port registers over the bar are row 6's fabric
registers in column 6, whose whole register tree arrives about 35 ps
before the others (its tap 23 ps early on the lighter east branch of the
trunk, its line and root about 13 ps faster), since every column got the
same line length. Of the 38 slow clock pins, two are TAP registers left on
the net that feeds a long-leaf buffer 145 um away (114 ps), and 36 are
retry write, frame and last-frame registers on leaves of 14 to 22 loads
(62 to 95 ps).

Not run to the end on this pass: ``rtl`` and ``gatesim``. The memory of the machine (47 GB) does not hold the routing
check, the drop analysis and flat timing at once, nor the first partial run
beside DRC, the audit and the hand-off build.
