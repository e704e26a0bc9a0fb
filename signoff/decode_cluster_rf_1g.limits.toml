# The register-file derivative at the 1.0 GHz speed grade: the clocks at
# 1.0 GHz and 500 MHz and each interface budget kept at its share of the
# cycle. Its outline joins these limits at its RTL freeze.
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
macro_mw = { fakeregfile_128x64 = 3.5 }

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
