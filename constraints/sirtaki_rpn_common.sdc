# ==============================================================================
# sirtaki_rpn_common.sdc  Margins, environment and exceptions shared by modes
# ==============================================================================
# Sourced by each mode's file after its clocks and case analysis. The mode
# file sets reset_inputs (port, clock, budget) and reset_bound_ns first.

# ==============================================================================
# Clock margins
# ==============================================================================
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The chip may deliver clk and s_axil_aclk up to 0.3 ns apart, so the
# related paths between them carry that skew on top of the usual margin.
set_clock_uncertainty -from clk      -to axil_clk -setup 0.54
set_clock_uncertainty -from axil_clk -to clk      -setup 0.54
set_clock_uncertainty -from clk      -to axil_clk -hold  0.35
set_clock_uncertainty -from axil_clk -to clk      -hold  0.35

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
# The hand-off timing views are written without drivers at the inputs
# (views_without_drivers), since the chip's own constraints set them.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ==============================================================================
# Resets
# ==============================================================================
# Each reset pin is asynchronous to every clock and enters through its own
# synchronizer; in scan shift it drives the register clears directly. The
# pin keeps its port budget, and the bound past it keeps the reset tree
# short. Hold has no meaning for an asynchronous edge.
source /opt/signoff/sdc.tcl
set reset_ports [get_ports {rst_n s_axil_aresetn rd_rst_n}]
foreach {port clock budget} $reset_inputs {
    set_input_delay {*}[at_mean_arrival $clock] -max $budget [get_ports $port]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports $port]
    # Asynchronous reset pin: its budget plus the bound inside the block
    set_max_delay [expr {$budget + $reset_bound_ns}] -ignore_clock_latency -from [get_ports $port]
}
# Asynchronous reset pins: no hold relation to any clock
set_false_path -hold -from $reset_ports

# ==============================================================================
# Readout crossing, clk to rd_clk and back
# ==============================================================================
# The readout FIFO keeps its words in clk registers and passes Gray-coded
# pointers and a request and answer pair each way through two-stage
# synchronizers. A word is read only after its pointer has crossed, so one
# clk period bounds the words and the pointer bits alike and keeps the Gray
# skew under one write. Hold has no meaning between unrelated clocks.
# Synthesis keeps the units as modules and may join their names with its
# own separator (unit_separator); the flat netlist joins them with dots.
if {![info exists unit_separator]} { set unit_separator . }
set fifo u_readout${unit_separator}u_fifo${unit_separator}
set stream u_readout${unit_separator}u_stream${unit_separator}
set first_stage ${unit_separator}first_stage*

set write_side [get_cells [list ${fifo}write_request* ${fifo}write_answer* \
                                ${fifo}u_write_pointer${unit_separator}gray* ${fifo}g_slot*.word*]]
set read_side_ends [get_cells [list ${fifo}u_sync_write_request$first_stage ${fifo}u_sync_write_answer$first_stage \
                                    ${fifo}g_pointer_sync*.u_sync_write_gray$first_stage \
                                    ${stream}m_axis_spec_tdata* ${stream}m_axis_spec_tlast* ${stream}open_frame*]]
set read_side [get_cells [list ${fifo}read_request* ${fifo}read_answer* ${fifo}sent_toggle* \
                               ${fifo}u_read_pointer${unit_separator}gray*]]
set write_side_ends [get_cells [list ${fifo}u_sync_read_request$first_stage ${fifo}u_sync_read_answer$first_stage \
                                     ${fifo}u_sync_sent$first_stage ${fifo}g_pointer_sync*.u_sync_read_gray$first_stage]]

# FIFO words, write pointer and reset request into rd_clk
set_max_delay 8.0 -ignore_clock_latency -from $write_side -to $read_side_ends
# FIFO words, write pointer and reset request into rd_clk: unrelated clocks
set_false_path -hold -from $write_side -to $read_side_ends
# Read pointer, reset request and frame return into clk
set_max_delay 8.0 -ignore_clock_latency -from $read_side -to $write_side_ends
# Read pointer, reset request and frame return into clk: unrelated clocks
set_false_path -hold -from $read_side -to $write_side_ends
