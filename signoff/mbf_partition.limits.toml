kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "adc_clk*"
modes = ["func"]
period_ns = 37.5
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "adc_clk*"
modes = ["shift"]
period_ns = 200.0
uncertainty_ns = [0.05, 0.22]
optional = true

# Outline fixed at RTL freeze: 1362.24 x 1304.10 um at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1776500
