# The register-file derivative of the decode cluster: the same ports, clocks,
# modes and interface budgets as the 900 MHz grade, with two-port register
# files for the eight banks. Its outline joins these limits at its RTL freeze.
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
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 2.222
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
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["stall_*", "redirect_*", "credit_*"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["issue_*"]
modes = ["func"]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# GOALS
[[goal]]
figure = "bench_ops_per_cycle"
min = 3.8

[[goal]]
figure = "bench_redirect_cycles"
max = 7
