Tile placed timing: dead-track count and seed lookup
=====================================================

Runs ``tilefix/base``, ``tilefix/fix1`` and ``tilefix/fix2``: the tile through
synthesis and placement with the project's flow (``flow/irl_tile/config.mk``,
four threads), timed at the slow corner with placement parasitics, 5% OCV
derates and 30 ps setup uncertainty by ``flow/report_placed.tcl``.

The committed RTL at the start gave WNS -109.0 ps and TNS -2302.5 ps over 32
endpoints. Two groups of paths failed:

.. code-block:: text

   -109.0  27  u_rx_deskew.setting[43]$_DFF_P_ -> u_regs.tx_dead[6]$_SDFFE_PN0P_
    -63.7   7  frm_tx_seq[2] -> (transmit CRC stage)

The first came from the ring-side count of dead tracks, which took the old
bits of a map word from the whole register read mux, so the core-domain
deskew readback reached a ring-domain counter. The count now takes the old
bits from the map word being written. The second came from synthesis, which
turned the seed table into a ROM and moved the input register from the
ROM's address to its data, putting the table behind the input port. The
seed is now a decode of the registered sequence, which is not inferred as a
ROM.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Cells
     - Area (um2)
   * - base
     - -109.0
     - -2302.5
     - 32
     - 40,419
     - 5819.3
   * - fix1 (a count for each map)
     - +42.3
     - 0
     - 0
     - 40,944
     - 5868.0
   * - fix2 (one shared count)
     - +58.7
     - 0
     - 0
     - 40,450
     - 5814.5

After fix2 the worst path is the receive syndrome compare
(``u_rx_unshift.frame[35] -> u_rx_crc.match_q[46]``, +58.7 ps, depth 11).
Global routing of fix2 showed no overflow (M2 37.5%, M3 37.1%). Clock tree and
routing were not run in these runs, so the figures use ideal clocks.
