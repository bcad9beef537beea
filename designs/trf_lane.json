{
  "top": "trf_lane",
  "files": [
    "rtl/trf_clock_gate.sv",
    "rtl/trf_sram_sp256x128.sv",
    "rtl/trf_sram_rf128x64.sv",
    "rtl/trf_mbist_march.sv",
    "rtl/trf_lane_rr.sv",
    "rtl/trf_lane_input.sv",
    "rtl/trf_lane_tbuf.sv",
    "rtl/trf_lane_decode.sv",
    "rtl/trf_lane_rebuild.sv",
    "rtl/trf_lane_rename_buffer.sv",
    "rtl/trf_lane_rename.sv",
    "rtl/trf_lane_outq.sv",
    "rtl/trf_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "trf_lane_tb",
    "files": [
      "tb/trf_lane_feeder.sv",
      "tb/trf_credit_counters.sv",
      "tb/trf_timing_pipeline.sv",
      "tb/trf_record_checker.sv",
      "tb/trf_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=neighbours",
      "+test=long",
      "+test=stalls",
      "+test=stop",
      "+test=reset",
      "+test=bist",
      "+test=region",
      "+test=hold",
      "+test=mixed",
      "+test=burst"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "flow/sdc/trf_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
