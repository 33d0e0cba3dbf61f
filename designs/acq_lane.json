{
  "top": "acq_lane",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_twiddle_pkg.sv",
    "rtl/acq_sram_2p_256x32.sv",
    "rtl/acq_sram_1p_code.sv",
    "rtl/acq_wbc_in.sv",
    "rtl/acq_wbc_out.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sdf_stage.sv",
    "rtl/acq_twiddle_mult.sv",
    "rtl/acq_fft128.sv",
    "rtl/acq_ifft128.sv",
    "rtl/acq_excision.sv",
    "rtl/acq_code_mult.sv",
    "rtl/acq_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.41,
      "target_ns": 6.41
    }
  ],
  "reset": {
    "port": "lane_rst",
    "active": "high",
    "sync": false
  },
  "bench": {
    "top": "acq_lane_tb",
    "files": [
      "tb/acq_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+case=lane_workload",
      "+case=lane_halves",
      "+case=lane_credit",
      "+case=lane_bist",
      "+case=lane_random",
      "+case=lane_close_symbols"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq_lane/config.mk",
    "sdc": [
      "constraints/acq_lane.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
