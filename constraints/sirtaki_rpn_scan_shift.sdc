# ==============================================================================
# sirtaki_rpn_scan_shift.sdc  Scan shift mode constraints
# ==============================================================================

# ==============================================================================
# Clocks
# ==============================================================================
# The tester drives all three clock ports at 25 MHz and in phase.
create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name axil_clk -period 40.0 [get_ports s_axil_aclk]
create_clock -name rd_clk   -period 40.0 [get_ports rd_clk]

# ==============================================================================
# Test controls
# ==============================================================================
# Scan shift: clock gates open, reset pins reach the registers directly
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

set reset_inputs   {rst_n clk 10.0 s_axil_aresetn axil_clk 10.0 rd_rst_n rd_clk 10.0}
set reset_bound_ns 10.0
source constraints/sirtaki_rpn_common.sdc

# ==============================================================================
# Port budgets, a quarter period from the mean clock arrival
# ==============================================================================
set at_clk      [at_mean_arrival clk]
set at_axil_clk [at_mean_arrival axil_clk]
set at_rd_clk   [at_mean_arrival rd_clk]

# Samples and pulse timing (clk)
set clk_inputs  [get_ports {s_axis_smp_tdata* s_axis_smp_tvalid pt_gate pt_pulse_start pt_record_start}]
set clk_outputs [get_ports {s_axis_smp_tready pt_valid pt_lock* pt_delay*}]
set_input_delay  {*}$at_clk -max 10.0 $clk_inputs
set_input_delay  {*}$at_clk -min 0.0  $clk_inputs
set_output_delay {*}$at_clk -max 10.0 $clk_outputs
set_output_delay {*}$at_clk -min 0.0  $clk_outputs

# Control, AXI4-Lite slave and service request (axil_clk)
set control_inputs  [get_ports {s_axil_awaddr* s_axil_awprot* s_axil_awvalid s_axil_wdata* s_axil_wstrb*
                                s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arprot* s_axil_arvalid
                                s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready
                                s_axil_rvalid s_axil_rdata* s_axil_rresp* irq}]
set_input_delay  {*}$at_axil_clk -max 10.0 $control_inputs
set_input_delay  {*}$at_axil_clk -min 0.0  $control_inputs
set_output_delay {*}$at_axil_clk -max 10.0 $control_outputs
set_output_delay {*}$at_axil_clk -min 0.0  $control_outputs

# Results, AXI4-Stream master (rd_clk)
set result_outputs [get_ports {m_axis_spec_tdata* m_axis_spec_tvalid m_axis_spec_tlast m_axis_spec_tuser}]
set_input_delay  {*}$at_rd_clk -max 10.0 [get_ports m_axis_spec_tready]
set_input_delay  {*}$at_rd_clk -min 0.0  [get_ports m_axis_spec_tready]
set_output_delay {*}$at_rd_clk -max 10.0 $result_outputs
set_output_delay {*}$at_rd_clk -min 0.0  $result_outputs

# Scan chains 0 to 13 (clk), 14 (axil_clk) and 15 (rd_clk)
set clk_scan_in  [get_ports {scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]  scan_in[5]  scan_in[6]
                             scan_in[7]  scan_in[8]  scan_in[9]  scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay  {*}$at_clk      -max 10.0 $clk_scan_in
set_input_delay  {*}$at_clk      -min 0.0  $clk_scan_in
set_output_delay {*}$at_clk      -max 10.0 $clk_scan_out
set_output_delay {*}$at_clk      -min 0.0  $clk_scan_out
set_input_delay  {*}$at_axil_clk -max 10.0 [get_ports {scan_in[14]}]
set_input_delay  {*}$at_axil_clk -min 0.0  [get_ports {scan_in[14]}]
set_output_delay {*}$at_axil_clk -max 10.0 [get_ports {scan_out[14]}]
set_output_delay {*}$at_axil_clk -min 0.0  [get_ports {scan_out[14]}]
set_input_delay  {*}$at_rd_clk   -max 10.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$at_rd_clk   -min 0.0  [get_ports {scan_in[15]}]
set_output_delay {*}$at_rd_clk   -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$at_rd_clk   -min 0.0  [get_ports {scan_out[15]}]
