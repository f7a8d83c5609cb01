// ============================================================================
// lint.vlt  Lint waivers for the kit's simulation models
// ============================================================================
`verilator_config
lint_off -file "*/libs.ref/*"
lint_off -rule SPECIFYIGN -file "*/libs.ref/*"
