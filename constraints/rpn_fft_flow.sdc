# ==============================================================================
# rpn_fft_flow.sdc  Layout constraints of the engine, test controls open
# ==============================================================================
# Placement, the clock tree and routing time the functional constraints
# with test_mode and scan_en free, so that repair also sees the shift paths
# from each flop to the next. Sign-off's modes hold both by case analysis.

set ::test_controls_free 1
source constraints/rpn_fft_func.sdc

# ==============================================================================
# SRAM clock taps
# ==============================================================================
# The banks' read data comes 6.4 to 7 ns after their clock at the slow
# corner, so the tree will hang their clock pins ahead of the register
# leaves. Until the tree exists, that lead is given as latency.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set_clock_latency -0.4 [get_pins {*/A_CLK}]
}
