# Derivative at four butterfly units: top level, with the spectrum engine
# hardened as rpn_fft. The 3 % static IR drop of each rail is shared out,
# 1.5 % to this level and 1.5 % to rpn_fft, since their drops add.
kind = "block"
kit = "ihp-sg13g2"
cells = 230000

[limits]
ir_drop_pct = 1.5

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

# The derivative is built at four butterfly units, so a decimation of 2
# drops no record
[[goal]]
figure = "bench_butterfly_units"
min = 4
max = 4

# Outline fixed at the derivative's RTL freeze: a rectangle at 62 %
# starting utilization of both levels' cells (die 2,591.5 um by 2,759.4 um)
[[goal]]
figure = "die_area_um2"
min = 7146000
max = 7156000
