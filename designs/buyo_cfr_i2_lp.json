{
  "top": "buyo_cfr",
  "files": [
    "build/buyo_cfr_i2_lp/src/rtl/cfr_pkg.sv",
    "build/buyo_cfr_i2_lp/src/rtl/cfr_reset_sync.sv",
    "build/buyo_cfr_i2_lp/src/rtl/cfr_clock_gate.sv",
    "build/buyo_cfr_i2_lp/src/rtl/cfr_sram.sv",
    "build/buyo_cfr_i2_lp/src/rtl/cfr_multiplier.sv",
    "build/buyo_cfr_i2_lp/src/rtl/cfr_recip_seed.sv",
    "build/buyo_cfr_i2_lp/src/rtl/cfr_rsqrt.sv",
    "build/buyo_cfr_i2_lp/src/rtl/cfr_detector.sv",
    "build/buyo_cfr_i2_lp/src/rtl/cfr_allocator.sv",
    "build/buyo_cfr_i2_lp/src/rtl/cfr_lane.sv",
    "build/buyo_cfr_i2_lp/src/rtl/cfr_combiner.sv",
    "build/buyo_cfr_i2_lp/src/rtl/cfr_delay_line.sv",
    "build/buyo_cfr_i2_lp/src/rtl/cfr_iteration.sv",
    "build/buyo_cfr_i2_lp/src/rtl/cfr_pulse_rf.sv",
    "build/buyo_cfr_i2_lp/src/rtl/cfr_frame.sv",
    "build/buyo_cfr_i2_lp/src/rtl/cfr_packet_if.sv",
    "build/buyo_cfr_i2_lp/src/rtl/cfr_pulse_store.sv",
    "build/buyo_cfr_i2_lp/src/rtl/cfr_builder.sv",
    "build/buyo_cfr_i2_lp/src/rtl/cfr_adapter.sv",
    "build/buyo_cfr_i2_lp/src/rtl/buyo_cfr.sv"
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
      "build/buyo_cfr_i2_lp/src/tb/buyo_cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/buyo_cfr_i2_eco1/src/tests/cases_i2"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
      "+test=peak_rate +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
      "+test=reset_mid +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
      "+test=sparse_close +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
      "+test=slots_full +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
      "+test=saturation +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
      "+test=commit_seq +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
      "+test=close_169 +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
      "+test=dense_close +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
      "+test=backpressure +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
      "+test=bringup +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2",
      "+test=random +cases=build/buyo_cfr_i2_eco1/src/tests/cases_i2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/buyo_cfr_i2_lp/src/model/cfr_model.py",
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
