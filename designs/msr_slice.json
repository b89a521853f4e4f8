{
  "top": "msr_slice",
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
    "rtl/msr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "msr_slice_tb",
    "files": [
      "tb/msr_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=bypass",
      "+test=posting",
      "+test=reuse",
      "+test=alias",
      "+test=backpressure",
      "+test=reset",
      "+test=restart",
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/msr_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/msr_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_rate_permille",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
