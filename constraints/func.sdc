# FUNCTIONAL MODE
set core_clk_period 1111
set reg_clk_period 2222

set fill_budget 610
set return_budget 445
set issue_budget 390
set axi_budget 1100
set scan_share 0.2
set reset_bound 555

# Functional operation holds both test pins low. This selects the
# synchronized resets and keeps the clock gates under their enables.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/decode_cluster.sdc
