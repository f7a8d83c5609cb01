# ==============================================================================
# rpn_fft_func.sdc  Functional mode constraints of the spectrum engine
# ==============================================================================

# ==============================================================================
# Clock
# ==============================================================================
create_clock -name clk -period 8.0 [get_ports clk]

# ==============================================================================
# Test controls
# ==============================================================================
# The layout stages read this file with test_controls_free set and leave
# both controls open, so that shift paths are timed and padded for hold too.
if {![info exists ::test_controls_free]} {
    # Functional operation: the engine's clock gate follows its enable
    set_case_analysis 0 [get_ports test_mode]
    # Functional operation: scan shift is off
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/rpn_fft_common.sdc

# ==============================================================================
# Port budgets, the top's share of the period from the mean clock arrival
# ==============================================================================
set at_clk [at_mean_arrival clk]

# Read port of the record buffer
set read_inputs  [get_ports {rb_rd_data* record_done}]
set read_outputs [get_ports {rb_rd_en* rb_rd_addr*}]
set_input_delay  {*}$at_clk -max 2.0 $read_inputs
set_input_delay  {*}$at_clk -min 0.0 $read_inputs
set_output_delay {*}$at_clk -max 2.6 $read_outputs
set_output_delay {*}$at_clk -min 0.0 $read_outputs

# Unload stream to the cross-spectrum
set unload_outputs [get_ports {un_valid un_bin* un_xk* un_xnk* un_first un_last}]
set_input_delay  {*}$at_clk -max 2.0 [get_ports xs_accept]
set_input_delay  {*}$at_clk -min 0.0 [get_ports xs_accept]
set_output_delay {*}$at_clk -max 3.5 $unload_outputs
set_output_delay {*}$at_clk -min 0.0 $unload_outputs

# Status events and the engine counter
set status_outputs [get_ports {record_taken record_dropped twiddle_ready engine_busy engine_cycles*}]
set_output_delay {*}$at_clk -max 3.5 $status_outputs
set_output_delay {*}$at_clk -min 0.0 $status_outputs

# The reset comes from the top's clk synchronizer, so it is a clocked input
# here and the register clears keep their recovery and removal checks.
set_input_delay  {*}$at_clk -max 3.0 [get_ports rst_n]
set_input_delay  {*}$at_clk -min 0.0 [get_ports rst_n]

# Scan chains 0 to 3, half a period as at the top
set_input_delay  {*}$at_clk -max 4.0 [get_ports {scan_in*}]
set_input_delay  {*}$at_clk -min 0.0 [get_ports {scan_in*}]
set_output_delay {*}$at_clk -max 4.0 [get_ports {scan_out*}]
set_output_delay {*}$at_clk -min 0.0 [get_ports {scan_out*}]
