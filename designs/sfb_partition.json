{
  "top": "sfb_partition",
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
    "rtl/sfb_partition.sv"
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
      "tb/sfb_partition_tb_if.sv",
      "tb/sfb_hold_edges_pkg.sv",
      "tb/sfb_partition_tb_pkg.sv",
      "tb/sfb_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=hazards",
      "+test=edges",
      "+test=flush",
      "+test=reset",
      "+test=l2stall",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=evict_pressure"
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