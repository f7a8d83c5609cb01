{
  "top": "rpn_fft",
  "files": [
    "rtl/rpn_fft.sv",
    "rtl/rpn_fft_control.sv",
    "rtl/rpn_fft_memory.sv",
    "rtl/rpn_fft_schedule.sv",
    "rtl/rpn_butterfly.sv",
    "rtl/rpn_twiddle_cordic.sv",
    "rtl/rpn_twiddle_store.sv",
    "rtl/rpn_clock_gate.sv",
    "rtl/rpn_sram_1p256x48.sv",
    "rtl/rpn_sram_1p256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sirtaki_rpn_tb",
    "files": [
      "rtl/rpn_pkg.sv",
      "rtl/rpn_align_lane.sv",
      "rtl/rpn_cic.sv",
      "rtl/rpn_cordic.sv",
      "rtl/rpn_event_hold.sv",
      "rtl/rpn_gap_fill.sv",
      "rtl/rpn_gap_slope.sv",
      "rtl/rpn_gap_track.sv",
      "rtl/rpn_lane_booth_recode.sv",
      "rtl/rpn_lane_booth_rows.sv",
      "rtl/rpn_lane_csa_tree.sv",
      "rtl/rpn_lane_detector.sv",
      "rtl/rpn_lane_farrow.sv",
      "rtl/rpn_lane_horner_step.sv",
      "rtl/rpn_lane_rotator.sv",
      "rtl/rpn_phase_path.sv",
      "rtl/rpn_phase_record.sv",
      "rtl/rpn_pulse_report.sv",
      "rtl/rpn_readout.sv",
      "rtl/rpn_readout_fifo.sv",
      "rtl/rpn_readout_gray.sv",
      "rtl/rpn_readout_scale.sv",
      "rtl/rpn_readout_stream.sv",
      "rtl/rpn_record_buf.sv",
      "rtl/rpn_record_sweep.sv",
      "rtl/rpn_regs.sv",
      "rtl/rpn_reset_sync.sv",
      "rtl/rpn_sram_1p512x64.sv",
      "rtl/rpn_sram_2p512x32.sv",
      "rtl/rpn_status.sv",
      "rtl/rpn_sync.sv",
      "rtl/rpn_top_counters.sv",
      "rtl/rpn_xspec.sv",
      "rtl/rpn_xspec_product.sv",
      "rtl/sirtaki_rpn.sv",
      "tb/rpn_tb_pkg.sv",
      "tb/rpn_tb_reset_tracker.sv",
      "tb/rpn_tb_axil_master.sv",
      "tb/rpn_tb_sample_source.sv",
      "tb/rpn_tb_pulse_monitor.sv",
      "tb/rpn_tb_spec_sink.sv",
      "tb/sirtaki_rpn_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_fft",
    "data": [
      "tests/cases/b4"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case_dir=tests/cases/b4/",
      "+test=status +case_dir=tests/cases/b4/",
      "+test=reset_core +case_dir=tests/cases/b4/",
      "+test=reset_read +case_dir=tests/cases/b4/",
      "+test=reset_axil +case_dir=tests/cases/b4/",
      "+test=hold +case_dir=tests/cases/b4/",
      "+test=case +case=whole +case_dir=tests/cases/b4/",
      "+test=case +case=gaps +case_dir=tests/cases/b4/",
      "+test=case +case=spectrum +case_dir=tests/cases/b4/",
      "+test=case +case=delays_low,delays_high +case_dir=tests/cases/b4/",
      "+test=case +case=phase,carrier +case_dir=tests/cases/b4/",
      "+test=case +case=drift,full_scale +unmarked_run +case_dir=tests/cases/b4/"
    ],
    "defines": [
      "FUNCTIONAL",
      "SIRTAKI_RPN_B4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec_derivative.rst",
  "model": "model/rpn_model/chain.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rpn_fft_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
