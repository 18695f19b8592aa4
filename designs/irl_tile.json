{
  "top": "irl_tile",
  "files": [
    "rtl/irl_pkg.sv",
    "rtl/irl_seed_pkg.sv",
    "rtl/lib/irl_sync.sv",
    "rtl/lib/irl_reset_sync.sv",
    "rtl/lib/irl_clock_gate.sv",
    "rtl/lib/irl_clock_mux.sv",
    "rtl/tile/*.sv"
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
    }
  ],
  "bench": {
    "top": "irl_edge_tb",
    "files": [
      "rtl/top/*.sv",
      "models/fakeregfile_64x64.sv",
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
    "instance": "dut.g_link[0].u_tile",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/irl_tile/config.mk",
    "sdc": [
      "constraints/irl_tile/flow.sdc"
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