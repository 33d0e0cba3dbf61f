{
  "top": "acq_top",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_twiddle_pkg.sv",
    "rtl/acq_sram_2p_256x32.sv",
    "rtl/acq_sram_1p_code.sv",
    "rtl/acq_wbc_in.sv",
    "rtl/acq_wbc_out.sv",
    "rtl/acq_sdf_stage.sv",
    "rtl/acq_twiddle_mult.sv",
    "rtl/acq_fft128.sv",
    "rtl/acq_ifft128.sv",
    "rtl/acq_excision.sv",
    "rtl/acq_code_mult.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_sram_1p_64x64.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_rst_sync.sv",
    "rtl/acq_capture_bank.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_front_radix4.sv",
    "rtl/acq_band_mean.sv",
    "rtl/acq_recombine.sv",
    "rtl/acq_accumulate.sv",
    "rtl/acq_peak_search.sv",
    "rtl/acq_status_counter.sv",
    "rtl/acq_cmd_parser.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_sequencer.sv",
    "rtl/acq_code_loader.sv",
    "rtl/acq_dump.sv",
    "rtl/acq_report_fifo.sv",
    "rtl/acq_report.sv",
    "rtl/acq_control.sv",
    "rtl/acq_wrapper_port.sv",
    "rtl/acq_test_seq.sv",
    "rtl/acq_mbist.sv",
    "rtl/acq_scan_compare.sv",
    "rtl/acq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.41,
      "target_ns": 6.41
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "test_wrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_top_tb",
    "files": [
      "tb/acq_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=jammer_after_reset",
      "+case=dwell_boundary",
      "+case=swap_after_load",
      "+case=end_of_burst",
      "+case=midsymbol_start",
      "+case=wrap_window",
      "+case=fifo_full",
      "+case=malformed",
      "+case=resets",
      "+case=test_modes",
      "+case=memory_bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "acq_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq_top/config.mk",
    "sdc": [
      "constraints/acq_top.sdc"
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
