# Spectrum engine at four butterfly units, hardened as a partition of the
# derivative sirtaki_rpn_b4. Its port budgets follow from the top level's
# placement and are set in its own configuration. It takes 1.5 % of the
# 3 % static IR drop of each rail, the top level the other 1.5 %.
kind = "block"
kit = "ihp-sg13g2"
cells = 100000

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
name = ["*"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# Outline fixed at the derivative's RTL freeze: a rectangle at 62 %
# starting utilization of its own cells (die 1,749.6 um by 1,606.5 um)
[[goal]]
figure = "die_area_um2"
min = 2805000
max = 2815000
