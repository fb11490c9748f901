{
  "top": "buyo_cfr",
  "files": [
    "rtl/cfr_pkg.sv",
    "rtl/cfr_reset_sync.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_sram.sv",
    "rtl/cfr_multiplier.sv",
    "rtl/cfr_recip_seed.sv",
    "rtl/cfr_rsqrt.sv",
    "rtl/cfr_detector.sv",
    "rtl/cfr_allocator.sv",
    "rtl/cfr_lane.sv",
    "rtl/cfr_combiner.sv",
    "rtl/cfr_delay_line.sv",
    "rtl/cfr_iteration.sv",
    "rtl/cfr_pulse_rf.sv",
    "rtl/cfr_frame.sv",
    "rtl/cfr_packet_if.sv",
    "rtl/cfr_pulse_store.sv",
    "rtl/cfr_builder.sv",
    "rtl/cfr_adapter.sv",
    "rtl/buyo_cfr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "buyo_cfr_tb",
    "files": [
      "tb/buyo_cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_i2"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases_i2",
      "+test=peak_rate +cases=tests/cases_i2",
      "+test=reset_mid +cases=tests/cases_i2",
      "+test=sparse_close +cases=tests/cases_i2",
      "+test=slots_full +cases=tests/cases_i2",
      "+test=saturation +cases=tests/cases_i2",
      "+test=commit_seq +cases=tests/cases_i2",
      "+test=close_169 +cases=tests/cases_i2",
      "+test=dense_close +cases=tests/cases_i2",
      "+test=backpressure +cases=tests/cases_i2",
      "+test=bringup +cases=tests/cases_i2",
      "+test=random +cases=tests/cases_i2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cfr_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Automated flow for generating hardware description of filters (Kilpel\u00e4inen, Tampere University of Technology, 2015)"
    ]
  },
  "defines": {
    "CFR_ITERATIONS": 2
  }
}
