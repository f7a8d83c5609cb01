// ============================================================================
// lint.vlt  Lint waivers for the kit models and shared constants
// ============================================================================
`verilator_config

// Kit simulation models
lint_off -file "*/libs.ref/*"
lint_off -rule SPECIFYIGN -file "*/libs.ref/*"

// Package sizes kept for the model and benches, not read by every top
lint_off -rule UNUSEDPARAM -file "*rtl/rpn_pkg.sv"
