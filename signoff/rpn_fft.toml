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
# Scan, added in layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into the engine's four chains after the floorplan"

[decks]
extra_rules = false
