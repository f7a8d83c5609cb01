# ============================================================================
# rpn_fft.toml  Sign-off configuration of the hardened spectrum engine
# ============================================================================
include  = "signoff/rpn_fft.limits.toml"
design   = "designs/rpn_fft.json"
patience = 2

[files]
synth = "build/fft/synth/rpn_fft.v"
def   = "build/fft/final/rpn_fft.def"
gds   = "build/fft/final/rpn_fft.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rpn_fft_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/rpn_fft_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Memories of the rest of the design, which the top-level bench places
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port budgets, the top's share of the period
# ----------------------------------------------------------------------------
[[timing.port]]
name = ["rb_rd_data*", "record_done", "xs_accept"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["rb_rd_en*", "rb_rd_addr*"]
modes = ["func"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["un_*", "record_taken", "record_dropped", "twiddle_ready", "engine_busy", "engine_cycles*"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
# The engine is tested where it stands, so its extra benches are the top
# level's, each with the rest of the RTL: the locked bench on the
# derivative's case full_scale_a, and a record that ends before the twiddle
# tables are full, which must be dropped and counted once (specification,
# sections 3.3.2.1 and 3.3.4.2; tests/cases/b4/README.rst)
[[extra_bench]]
top      = "sirtaki_rpn_tb"
files    = ["rtl/rpn_pkg.sv", "rtl/rpn_align_lane.sv", "rtl/rpn_cic.sv", "rtl/rpn_cordic.sv",
            "rtl/rpn_event_hold.sv", "rtl/rpn_gap_fill.sv", "rtl/rpn_gap_slope.sv", "rtl/rpn_gap_track.sv",
            "rtl/rpn_lane_booth_recode.sv", "rtl/rpn_lane_booth_rows.sv", "rtl/rpn_lane_csa_tree.sv",
            "rtl/rpn_lane_detector.sv", "rtl/rpn_lane_farrow.sv", "rtl/rpn_lane_horner_step.sv",
            "rtl/rpn_lane_rotator.sv", "rtl/rpn_phase_path.sv", "rtl/rpn_phase_record.sv",
            "rtl/rpn_pulse_report.sv", "rtl/rpn_readout.sv", "rtl/rpn_readout_fifo.sv",
            "rtl/rpn_readout_gray.sv", "rtl/rpn_readout_scale.sv", "rtl/rpn_readout_stream.sv",
            "rtl/rpn_record_buf.sv", "rtl/rpn_record_sweep.sv", "rtl/rpn_regs.sv", "rtl/rpn_reset_sync.sv",
            "rtl/rpn_sram_1p512x64.sv", "rtl/rpn_sram_2p512x32.sv", "rtl/rpn_status.sv", "rtl/rpn_sync.sv",
            "rtl/rpn_top_counters.sv", "rtl/rpn_xspec.sv", "rtl/rpn_xspec_product.sv",
            "rtl/sirtaki_rpn.sv", "tb/rpn_tb_pkg.sv", "tb/rpn_tb_reset_tracker.sv",
            "tb/rpn_tb_axil_master.sv", "tb/rpn_tb_sample_source.sv", "tb/rpn_tb_pulse_monitor.sv",
            "tb/rpn_tb_spec_sink.sv", "tb/sirtaki_rpn_tb.sv"]
plusargs = ["+test=case +case=full_scale_a +case_dir=tests/cases/b4/"]
defines  = ["FUNCTIONAL", "SIRTAKI_RPN_B4"]
timescale = "1ns/1ps"

[[extra_bench]]
top      = "early_record_tb"
files    = ["rtl/rpn_pkg.sv", "rtl/rpn_align_lane.sv", "rtl/rpn_cic.sv", "rtl/rpn_cordic.sv",
            "rtl/rpn_event_hold.sv", "rtl/rpn_gap_fill.sv", "rtl/rpn_gap_slope.sv", "rtl/rpn_gap_track.sv",
            "rtl/rpn_lane_booth_recode.sv", "rtl/rpn_lane_booth_rows.sv", "rtl/rpn_lane_csa_tree.sv",
            "rtl/rpn_lane_detector.sv", "rtl/rpn_lane_farrow.sv", "rtl/rpn_lane_horner_step.sv",
            "rtl/rpn_lane_rotator.sv", "rtl/rpn_phase_path.sv", "rtl/rpn_phase_record.sv",
            "rtl/rpn_pulse_report.sv", "rtl/rpn_readout.sv", "rtl/rpn_readout_fifo.sv",
            "rtl/rpn_readout_gray.sv", "rtl/rpn_readout_scale.sv", "rtl/rpn_readout_stream.sv",
            "rtl/rpn_record_buf.sv", "rtl/rpn_record_sweep.sv", "rtl/rpn_regs.sv", "rtl/rpn_reset_sync.sv",
            "rtl/rpn_sram_1p512x64.sv", "rtl/rpn_sram_2p512x32.sv", "rtl/rpn_status.sv", "rtl/rpn_sync.sv",
            "rtl/rpn_top_counters.sv", "rtl/rpn_xspec.sv", "rtl/rpn_xspec_product.sv",
            "rtl/sirtaki_rpn.sv", "tests/fft/early_record_tb.sv"]
plusargs = ["+test=early_record"]
defines  = ["FUNCTIONAL", "SIRTAKI_RPN_B4"]

# ----------------------------------------------------------------------------
# Scan, added in layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into the engine's four chains after the floorplan"

[decks]
extra_rules = false
