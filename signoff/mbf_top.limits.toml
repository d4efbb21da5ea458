kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 15.0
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
name = "ctl_clk"
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.22]
optional = true

[[timing.clock]]
name = "adc_clk*"
modes = ["shift"]
period_ns = 200.0
uncertainty_ns = [0.05, 0.22]
optional = true

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "adc_sample*"
modes = ["func"]
input_ns = [1.0, 3.4]
against = "pin"

[[timing.port]]
name = "coded_*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "line_trigger"
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[goal]]
figure = "bench_cycles_per_output"
max = 5.0

# Outline fixed at RTL freeze: 5549.76 x 1576.26 um (3.52:1) at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 8747870
