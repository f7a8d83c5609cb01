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
# Scan, added in layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into the engine's four chains after the floorplan"

[decks]
extra_rules = false
