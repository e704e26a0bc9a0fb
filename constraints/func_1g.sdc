# FUNCTIONAL MODE, 1.0 GHZ GRADE
# The clocks at 1.0 GHz and 500 MHz. Each interface budget keeps its share
# of the cycle of the 900 MHz grade (constraints/func.sdc), rounded up to
# 5 ps, as the 1.0 GHz limits give them.
set core_clk_period 1000
set reg_clk_period 2000

set fill_budget 550
set return_budget 405
set issue_budget 355
set axi_budget 1000
set scan_share 0.2
set reset_bound 500

# Functional operation holds both test pins low. This selects the
# synchronized resets and keeps the clock gates under their enables.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/decode_cluster.sdc
