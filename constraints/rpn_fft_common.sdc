# ==============================================================================
# rpn_fft_common.sdc  Margins and port environment of the spectrum engine
# ==============================================================================
# Sourced by each mode's file after its clock and case analysis.

# ==============================================================================
# Clock margins
# ==============================================================================
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ==============================================================================
# On-chip variation
# ==============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ==============================================================================
# Port environment
# ==============================================================================
# The timing views are written without drivers at the inputs
# (views_without_drivers), since the top's own cells drive the pins.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
