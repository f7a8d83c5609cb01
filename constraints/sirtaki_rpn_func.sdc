# ==============================================================================
# sirtaki_rpn_func.sdc  Functional mode constraints
# ==============================================================================

# ==============================================================================
# Clocks
# ==============================================================================
create_clock -name clk      -period 8.0  [get_ports clk]
create_clock -name axil_clk -period 16.0 [get_ports s_axil_aclk]
create_clock -name rd_clk   -period 10.0 [get_ports rd_clk]

# ==============================================================================
# Test controls
# ==============================================================================
# The layout stages read this file with test_controls_free set and leave
# both controls open, so that shift paths are timed and padded for hold too.
if {![info exists ::test_controls_free]} {
    # Functional operation: scan muxes pass functional data, reset bypass is off
    set_case_analysis 0 [get_ports test_mode]
    # Functional operation: scan shift is off
    set_case_analysis 0 [get_ports scan_en]
}

set reset_inputs   {rst_n clk 4.0 s_axil_aresetn axil_clk 8.0 rd_rst_n rd_clk 5.0}
set reset_bound_ns 4.0
source constraints/sirtaki_rpn_common.sdc

# ==============================================================================
# Alignment loop update, stage E8
# ==============================================================================
# The functional change of the loop adds a step selection ahead of the delay
# and lock update, so the paths into the update registers keep 2 ns of the
# clk period in hand (Sirtaki-RPN block specification, section 3.1.3). The
# bound is tighter than the clock's and relaxes nothing.
set update_ends {}
foreach lane {u_lane_a u_lane_b} {
    foreach register {delay_q* lock_sum* lock_samples* lock_q*} {
        lappend update_ends {*}[get_pins -of_objects [get_cells $lane$unit_separator$register] -filter "name == D"]
    }
}
# Update registers of both lanes: 6 ns of the 8 ns period, a tightening
set_max_delay 6.0 -to $update_ends

# ==============================================================================
# Port budgets, from the mean clock arrival
# ==============================================================================
set at_clk      [at_mean_arrival clk]
set at_axil_clk [at_mean_arrival axil_clk]
set at_rd_clk   [at_mean_arrival rd_clk]

# Samples, AXI4-Stream slave (clk)
set sample_inputs [get_ports {s_axis_smp_tdata* s_axis_smp_tvalid}]
set_input_delay  {*}$at_clk -max 3.2 $sample_inputs
set_input_delay  {*}$at_clk -min 0.0 $sample_inputs
set_output_delay {*}$at_clk -max 4.0 [get_ports s_axis_smp_tready]
set_output_delay {*}$at_clk -min 0.0 [get_ports s_axis_smp_tready]

# Pulse timing (clk)
set pulse_inputs  [get_ports {pt_gate pt_pulse_start pt_record_start}]
set pulse_outputs [get_ports {pt_valid pt_lock* pt_delay*}]
set_input_delay  {*}$at_clk -max 5.2 $pulse_inputs
set_input_delay  {*}$at_clk -min 0.0 $pulse_inputs
set_output_delay {*}$at_clk -max 5.2 $pulse_outputs
set_output_delay {*}$at_clk -min 0.0 $pulse_outputs

# Control, AXI4-Lite slave and service request (axil_clk)
set control_inputs  [get_ports {s_axil_awaddr* s_axil_awprot* s_axil_awvalid s_axil_wdata* s_axil_wstrb*
                                s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arprot* s_axil_arvalid
                                s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready
                                s_axil_rvalid s_axil_rdata* s_axil_rresp* irq}]
set_input_delay  {*}$at_axil_clk -max 8.0 $control_inputs
set_input_delay  {*}$at_axil_clk -min 0.0 $control_inputs
set_output_delay {*}$at_axil_clk -max 8.0 $control_outputs
set_output_delay {*}$at_axil_clk -min 0.0 $control_outputs

# Results, AXI4-Stream master (rd_clk)
set result_outputs [get_ports {m_axis_spec_tdata* m_axis_spec_tvalid m_axis_spec_tlast m_axis_spec_tuser}]
set_input_delay  {*}$at_rd_clk -max 4.5 [get_ports m_axis_spec_tready]
set_input_delay  {*}$at_rd_clk -min 0.0 [get_ports m_axis_spec_tready]
set_output_delay {*}$at_rd_clk -max 4.5 $result_outputs
set_output_delay {*}$at_rd_clk -min 0.0 $result_outputs

# Scan chains 0 to 13 (clk), 14 (axil_clk) and 15 (rd_clk), half a period
set clk_scan_in  [get_ports {scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]  scan_in[5]  scan_in[6]
                             scan_in[7]  scan_in[8]  scan_in[9]  scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay  {*}$at_clk      -max 4.0 $clk_scan_in
set_input_delay  {*}$at_clk      -min 0.0 $clk_scan_in
set_output_delay {*}$at_clk      -max 4.0 $clk_scan_out
set_output_delay {*}$at_clk      -min 0.0 $clk_scan_out
set_input_delay  {*}$at_axil_clk -max 8.0 [get_ports {scan_in[14]}]
set_input_delay  {*}$at_axil_clk -min 0.0 [get_ports {scan_in[14]}]
set_output_delay {*}$at_axil_clk -max 8.0 [get_ports {scan_out[14]}]
set_output_delay {*}$at_axil_clk -min 0.0 [get_ports {scan_out[14]}]
set_input_delay  {*}$at_rd_clk   -max 5.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$at_rd_clk   -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$at_rd_clk   -max 5.0 [get_ports {scan_out[15]}]
set_output_delay {*}$at_rd_clk   -min 0.0 [get_ports {scan_out[15]}]
