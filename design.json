{
  "top": "irl_edge",
  "files": [
    "rtl/irl_pkg.sv",
    "rtl/irl_seed_pkg.sv",
    "rtl/lib/irl_sync.sv",
    "rtl/lib/irl_reset_sync.sv",
    "rtl/lib/irl_clock_gate.sv",
    "rtl/lib/irl_clock_mux.sv",
    "rtl/tile/irl_crc_remainder.sv",
    "rtl/tile/irl_or_reduce.sv",
    "rtl/tile/irl_prbs_check.sv",
    "rtl/tile/irl_rx_crc.sv",
    "rtl/tile/irl_rx_deskew.sv",
    "rtl/tile/irl_rx_seam.sv",
    "rtl/tile/irl_rx_unshift.sv",
    "rtl/tile/irl_select_bank.sv",
    "rtl/tile/irl_select_derive.sv",
    "rtl/tile/irl_tile.sv",
    "rtl/tile/irl_tile_control.sv",
    "rtl/tile/irl_tile_regs.sv",
    "rtl/tile/irl_tx_crc.sv",
    "rtl/tile/irl_tx_seam.sv",
    "rtl/tile/irl_tx_shift.sv",
    "rtl/top/irl_edge.sv",
    "rtl/top/irl_fabric_io.sv",
    "rtl/top/irl_mbist.sv",
    "rtl/top/irl_retry.sv",
    "rtl/top/irl_retry_ram.sv",
    "rtl/top/irl_ring_master.sv",
    "rtl/top/irl_row_steer.sv",
    "rtl/top/irl_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "irl_edge_tb",
    "files": [
      "tb/irl_mem_fault_pkg.sv",
      "tb/irl_bench_pkg.sv",
      "tb/irl_fabric_model.sv",
      "tb/irl_far_edge.sv",
      "tb/irl_seam_channel.sv",
      "tb/irl_ring_host.sv",
      "tb/irl_tap_host.sv",
      "tb/irl_edge_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=training",
      "+test=repair",
      "+test=errors",
      "+test=credits",
      "+test=retire",
      "+test=skip_mismatch",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+7",
      "+test=tap_bist",
      "+test=resend_phase +fabric_depth=1 +seam_delay=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/irl_ref.py",
  "macros": [
    "fakeregfile_64x64",
    "irl_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/irl_edge/config.mk",
    "sdc": [
      "constraints/irl_edge/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Gaylord-IRL link edge requirements",
      "Gaylord-IRL link edge architecture"
    ]
  }
}
