{
  "top": "msr_top",
  "files": [
    "rtl/msr_pkg.sv",
    "rtl/msr_icg.sv",
    "rtl/msr_tag_ram.sv",
    "rtl/msr_ctx_ram.sv",
    "rtl/msr_bitmap_rf.sv",
    "rtl/msr_lane_queue.sv",
    "rtl/msr_lane_bitmap.sv",
    "rtl/msr_lane.sv",
    "rtl/msr_slice_credit.sv",
    "rtl/msr_slice_queue.sv",
    "rtl/msr_slice_output.sv",
    "rtl/msr_slice.sv",
    "rtl/msr_sync.sv",
    "rtl/msr_reset.sv",
    "rtl/msr_top_arbiter.sv",
    "rtl/msr_top_skid.sv",
    "rtl/msr_top_credit.sv",
    "rtl/msr_top_queue.sv",
    "rtl/msr_top_output.sv",
    "rtl/msr_top_port_queue.sv",
    "rtl/msr_top_input_buffer.sv",
    "rtl/msr_top_merge.sv",
    "rtl/msr_bay.sv",
    "rtl/msr_hdr_xbar.sv",
    "rtl/msr_plc_xbar.sv",
    "rtl/msr_post.sv",
    "rtl/msr_cpl.sv",
    "rtl/msr_spray.sv",
    "rtl/msr_ring_node.sv",
    "rtl/msr_ring_core.sv",
    "rtl/msr_ring.sv",
    "rtl/msr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "msr_top_tb",
    "files": [
      "tb/msr_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=plc_hold",
      "+test=cpl_hold",
      "+test=spray",
      "+test=ring",
      "+test=ring_core_reset",
      "+test=resets",
      "+test=random +seed=1",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/msr_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "msr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/msr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_placement_latency_cycles",
    "claimed": 11
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
