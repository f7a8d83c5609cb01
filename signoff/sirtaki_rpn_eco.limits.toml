kind = "block"
kit = "ihp-sg13g2"
cells = 220000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["rd_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.port]]
name = ["s_axis_smp_*"]
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["m_axis_spec_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "record_period_margin_cycles"
value = "11264 / bench_butterfly_units + 1100 - bench_record_cycles"
min = 0

# Outline fixed at RTL freeze: rectangle at 62 % starting utilization
[[goal]]
figure = "die_area_um2"
min = 6230000
max = 6240000

# Power recovery of release 1.1: the sustained workload's power, at least
# 20 % under release 1.0's 175.6 mW. The workload is this revision's own
# bench run named after it (the default), which reads the ECO revision's
# own cases.

[[goal]]
figure = "power_mw"
max = 140.0
