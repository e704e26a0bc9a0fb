# The 1.0 GHz speed grade of the decode cluster: the same block, outline and
# pins as the 900 MHz grade, with the clocks at 1.0 GHz and 500 MHz and each
# interface budget kept at its share of the cycle, rounded up to 5 ps.
kind = "block"
kit = "asap7"
cells = 100000
related_clocks = [["core_clk", "reg_clk"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_128x64 = 3.5 }

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 2.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["stall_*", "redirect_*", "credit_*"]
modes = ["func"]
input_ns = [0.0, 0.405]

[[timing.port]]
name = ["issue_*"]
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# GOALS
[[goal]]
figure = "bench_ops_per_cycle"
min = 3.8

[[goal]]
figure = "bench_redirect_cycles"
max = 7

# The outline of the 900 MHz grade: 158.004 x 105.300 um
[[goal]]
figure = "die_area_um2"
min = 16637.0
max = 16638.5
