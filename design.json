{
  "top": "mqe_top",
  "files": [
    "rtl/mqe_clock_gate.v",
    "rtl/mqe_ring_access.v",
    "rtl/mqe_ring_node.v",
    "rtl/mqe_slice.v",
    "rtl/mqe_slice_checks.v",
    "rtl/mqe_slice_forward.v",
    "rtl/mqe_slice_issue.v",
    "rtl/mqe_slice_notional.v",
    "rtl/mqe_slice_output.v",
    "rtl/mqe_slice_queue.v",
    "rtl/mqe_slice_quote_store.v",
    "rtl/mqe_slice_ring_access.v",
    "rtl/mqe_slice_series_table.v",
    "rtl/mqe_sram_2048x39.v",
    "rtl/mqe_sram_256x128.v",
    "rtl/mqe_sram_256x64.v",
    "rtl/mqe_sync.v",
    "rtl/mqe_top.v",
    "rtl/mqe_top_class.v",
    "rtl/mqe_top_ingest.v",
    "rtl/mqe_top_product.v",
    "rtl/mqe_top_rep_port.v",
    "rtl/mqe_top_ring_access.v",
    "rtl/mqe_top_session.v",
    "rtl/mqe_top_steer.v",
    "rtl/mqe_top_tracker.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9143,
      "target_ns": 0.9143
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_mqe",
    "files": [
      "tb/tb_mqe.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hazards",
      "+test=malformed",
      "+test=checks",
      "+test=ring",
      "+test=backpressure +seed=1",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_access",
      "+test=held_ready"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mqe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_2048x39",
    "mqe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mqe_top/config.mk",
    "sdc": [
      "constraints/mqe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingest_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
