# ==============================================================================
# eco_step.sdc  E8 budget of the ECO step logic
# ==============================================================================
# The selected step enters the delay adder, and E8 keeps 2 ns of the clk
# period for the logic ahead of it (Sirtaki-RPN block specification,
# section 3.1.3). The wires out to the new cells and back are given 0.8 ns
# of that, because the free room nearest the adder lies up to about 150 um
# from it. The counter's next state has the cycle, less the flop's setup.

# ==============================================================================
# Registers to the delay adder
# ==============================================================================
set_max_delay 1.2 -from [all_inputs] -to [get_ports step_selected*]

# ==============================================================================
# Counter
# ==============================================================================
set_max_delay 6.0 -from [all_inputs] -to [get_ports pulse_count_next*]

# ==============================================================================
# Drivers and loads
# ==============================================================================
set_driving_cell -lib_cell sg13g2_sdfrbp_1 -pin Q [all_inputs]
set_load 0.010 [all_outputs]
