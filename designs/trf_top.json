{
  "top": "trf_top",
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
    "rtl/trf_lane.sv",
    "rtl/trf_sram_sp64x256.sv",
    "rtl/trf_sync.sv",
    "rtl/trf_reset_sync.sv",
    "rtl/trf_iso_and.sv",
    "rtl/trf_iso_enable.sv",
    "rtl/trf_tap.sv",
    "rtl/trf_test_ctrl.sv",
    "rtl/trf_fetch.sv",
    "rtl/trf_parser.sv",
    "rtl/trf_dist_slice.sv",
    "rtl/trf_distributor.sv",
    "rtl/trf_record_credits.sv",
    "rtl/trf_power_seq.sv",
    "rtl/trf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trf_top_tb",
    "files": [
      "tb/trf_axi_memory.sv",
      "tb/trf_timing_pipeline.sv",
      "tb/trf_record_checker.sv",
      "tb/trf_latency_monitor.sv",
      "tb/trf_regulator.sv",
      "tb/trf_tap_driver.sv",
      "tb/trf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=latency",
      "+test=stalls",
      "+test=axi",
      "+test=stop",
      "+test=reset",
      "+test=resetmin",
      "+test=power",
      "+test=mbist",
      "+test=pairs",
      "+test=powerup +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "trf_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/sdc/trf_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Open Defects Detection within 6T SRAM Cells using a No Write Recovery Test Mode"
    ]
  }
}
