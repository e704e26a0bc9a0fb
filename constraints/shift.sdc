# SCAN SHIFT MODE
# The tester drives and samples every port at a fifth of the shift period.
set core_clk_period 10000
set reg_clk_period 10000

set fill_budget 2000
set return_budget 2000
set issue_budget 2000
set axi_budget 2000
set scan_share 0.2
set reset_bound 5000

# Test mode takes the reset pins in place of the synchronizers and opens
# the clock gates through their test enable.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

source constraints/decode_cluster.sdc
