{
  "top": "sfb_top",
  "files": [
    "build/revb/rtl/sfb_pkg.sv",
    "build/revb/rtl/sfb_sync.sv",
    "build/revb/rtl/sfb_reset_sync.sv",
    "build/revb/rtl/sfb_clock_gate.sv",
    "build/revb/rtl/sfb_line_ram.sv",
    "build/revb/rtl/sfb_tag_ram.sv",
    "build/revb/rtl/sfb_request_buffer.sv",
    "build/revb/rtl/sfb_footprint_a.sv",
    "build/revb/rtl/sfb_footprint_b.sv",
    "build/revb/rtl/sfb_footprint_c.sv",
    "build/revb/rtl/sfb_line_split.sv",
    "build/revb/rtl/sfb_merge.sv",
    "build/revb/rtl/sfb_steer.sv",
    "build/revb/rtl/sfb_bank_decide.sv",
    "build/revb/rtl/sfb_bank.sv",
    "build/revb/rtl/sfb_evict_queue.sv",
    "build/revb/rtl/sfb_completion.sv",
    "build/revb/rtl/sfb_flush.sv",
    "build/revb/rtl/sfb_partition.sv",
    "build/revb/rtl/sfb_evict_relay.sv",
    "build/revb/rtl/sfb_evict_receiver.sv",
    "build/revb/rtl/sfb_evict_arbiter.sv",
    "build/revb/rtl/sfb_combining_buffer.sv",
    "build/revb/rtl/sfb_l2_port.sv",
    "build/revb/rtl/sfb_apb_registers.sv",
    "build/revb/rtl/sfb_descriptor_copy.sv",
    "build/revb/rtl/sfb_flush_control.sv",
    "build/revb/rtl/sfb_top.sv"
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
      "build/revb/tb/sfb_hold_edges_pkg.sv",
      "build/revb/tb/sfb_top_tb_pkg.sv",
      "build/revb/tb/sfb_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision_b",
      "+test=apb +revision_b",
      "+test=hazard +revision_b",
      "+test=edges +revision_b",
      "+test=stall +revision_b",
      "+test=random +revision_b",
      "+test=core_reset +revision_b",
      "+test=apb_reset +revision_b",
      "+test=both_reset +revision_b",
      "+test=credit_race +revision_b",
      "+test=full_column +revision_b",
      "+test=l2_hold +revision_b"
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
