# ==============================================================================
# rpn_fft_scan_shift.sdc  Scan shift mode constraints of the spectrum engine
# ==============================================================================

# ==============================================================================
# Clock
# ==============================================================================
# The tester drives clk at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]

# ==============================================================================
# Test controls
# ==============================================================================
# Scan shift: the engine's clock gate is held open
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/rpn_fft_common.sdc

# ==============================================================================
# Port budgets, a quarter period from the mean clock arrival
# ==============================================================================
set at_clk [at_mean_arrival clk]

set clk_inputs  [get_ports {rst_n record_done rb_rd_data* xs_accept scan_in*}]
set clk_outputs [get_ports {rb_rd_en* rb_rd_addr* un_valid un_bin* un_xk* un_xnk* un_first un_last
                            record_taken record_dropped twiddle_ready engine_busy engine_cycles* scan_out*}]
set_input_delay  {*}$at_clk -max 10.0 $clk_inputs
set_input_delay  {*}$at_clk -min 0.0  $clk_inputs
set_output_delay {*}$at_clk -max 10.0 $clk_outputs
set_output_delay {*}$at_clk -min 0.0  $clk_outputs
