{
  "top": "sfb_partition",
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
    "build/revb/rtl/sfb_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sfb_partition_tb",
    "files": [
      "model/sfb_model_pkg.sv",
      "build/revb/tb/sfb_partition_tb_if.sv",
      "build/revb/tb/sfb_hold_edges_pkg.sv",
      "build/revb/tb/sfb_partition_tb_pkg.sv",
      "build/revb/tb/sfb_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision_b",
      "+test=conflicts +revision_b",
      "+test=hazards +revision_b",
      "+test=edges +revision_b",
      "+test=flush +revision_b",
      "+test=reset +revision_b",
      "+test=l2stall +revision_b",
      "+test=random +seed=1 +revision_b",
      "+test=random +seed=2 +revision_b",
      "+test=random +seed=3 +revision_b",
      "+test=evict_pressure +revision_b"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sfb_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sfb_partition/config.mk",
    "sdc": [
      "flow/constraints/sfb_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
