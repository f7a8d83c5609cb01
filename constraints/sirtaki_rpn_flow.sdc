# ==============================================================================
# sirtaki_rpn_flow.sdc  Layout constraints with the test controls open
# ==============================================================================
# Placement, the clock tree and routing time the functional constraints
# with test_mode and scan_en free. Repair then sees the scan shift paths
# from each flop to the next and the reset bypass as well, and sign-off's
# modes hold both controls by case analysis.

set ::test_controls_free 1
source constraints/sirtaki_rpn_func.sdc

# ==============================================================================
# Reset bypass
# ==============================================================================
# With test_mode open, each reset pin also reaches its whole domain through
# the synchronizer's test bypass, which only scan shift uses. Scan shift
# gives those paths 10 ns past the pin's budget. Here the pin keeps its
# functional budget, and the path the same 10 ns past it.
set shift_bound 10.0
foreach {port clock budget} $reset_inputs {
    set_max_delay [expr {$budget + $shift_bound}] -ignore_clock_latency -from [get_ports $port]
}

# ==============================================================================
# SRAM clock taps
# ==============================================================================
# The tree stage hangs the SRAM clock pins on the register tree ahead of its
# leaves, because their read data comes 6.4 to 7 ns after the clock at the
# slow corner. Until the tree exists, that lead is given as latency.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set_clock_latency -0.4 [get_pins {*/A_CLK */B_CLK}]
}
