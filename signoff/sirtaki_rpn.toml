# ============================================================================
# sirtaki_rpn.toml  Sign-off configuration of the base revision
# ============================================================================
include  = "signoff/sirtaki_rpn.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/synth/sirtaki_rpn.v"
def   = "build/flow/final/sirtaki_rpn.def"
gds   = "build/flow/final/sirtaki_rpn.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sirtaki_rpn_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/sirtaki_rpn_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
