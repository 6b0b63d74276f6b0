{
  "top": "sfb_top",
  "files": [
    "rtl/sfb_pkg.sv",
    "rtl/sfb_sync.sv",
    "rtl/sfb_reset_sync.sv",
    "rtl/sfb_clock_gate.sv",
    "rtl/sfb_line_ram.sv",
    "rtl/sfb_tag_ram.sv",
    "rtl/sfb_request_buffer.sv",
    "rtl/sfb_footprint_a.sv",
    "rtl/sfb_footprint_b.sv",
    "rtl/sfb_footprint_c.sv",
    "rtl/sfb_line_split.sv",
    "rtl/sfb_merge.sv",
    "rtl/sfb_steer.sv",
    "rtl/sfb_bank_decide.sv",
    "rtl/sfb_bank.sv",
    "rtl/sfb_evict_queue.sv",
    "rtl/sfb_completion.sv",
    "rtl/sfb_flush.sv",
    "rtl/sfb_partition.sv",
    "rtl/sfb_evict_relay.sv",
    "rtl/sfb_evict_receiver.sv",
    "rtl/sfb_evict_arbiter.sv",
    "rtl/sfb_combining_buffer.sv",
    "rtl/sfb_l2_port.sv",
    "rtl/sfb_apb_registers.sv",
    "rtl/sfb_descriptor_copy.sv",
    "rtl/sfb_flush_control.sv",
    "rtl/sfb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sfb_top_tb",
    "files": [
      "model/sfb_model_pkg.sv",
      "tb/sfb_hold_edges_pkg.sv",
      "tb/sfb_top_tb_pkg.sv",
      "tb/sfb_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=apb",
      "+test=hazard",
      "+test=edges",
      "+test=stall",
      "+test=random",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_reset",
      "+test=credit_race",
      "+test=full_column",
      "+test=l2_hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sfb_model_pkg.sv",
  "macros": [
    "sfb_partition",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sfb_top/config.mk",
    "sdc": [
      "flow/constraints/sfb_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}