# CLOCKS
create_clock -name core_clk -period $core_clk_period \
    -waveform [list 0 [expr {$core_clk_period / 2.0}]] [get_ports core_clk]
create_clock -name reg_clk -period $reg_clk_period \
    -waveform [list 0 [expr {$reg_clk_period / 2.0}]] [get_ports reg_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

# The two clock pins may arrive up to 20 ps apart, so paths between the
# clocks carry that on top of the uncertainty of each clock.
foreach {launch capture} {core_clk reg_clk reg_clk core_clk} {
    set_clock_uncertainty -setup 50 -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold 28 -from [get_clocks $launch] -to [get_clocks $capture]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it gets twice the derate of the cells,
# on its setup checks too.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_128x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Fill line and fill request channels (west)
set fill_inputs [get_ports -filter "direction == input" fill_*]
set fill_outputs [get_ports -filter "direction == output" fill_*]
set_input_delay {*}$core_outside -max $fill_budget $fill_inputs
set_input_delay {*}$core_outside -min 0 $fill_inputs
set_output_delay {*}$core_outside -max $fill_budget $fill_outputs
set_output_delay {*}$core_outside -min 0 $fill_outputs

# Return bus (east)
set return_inputs [get_ports {stall_mask* redirect_* credit_return*}]
set_input_delay {*}$core_outside -max $return_budget $return_inputs
set_input_delay {*}$core_outside -min 0 $return_inputs

# Issue (east)
set issue_outputs [get_ports {issue_valid* issue_op*}]
set_output_delay {*}$core_outside -max $issue_budget $issue_outputs
set_output_delay {*}$core_outside -min 0 $issue_outputs

# AXI4-Lite registers (south)
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$reg_outside -max $axi_budget $axi_inputs
set_input_delay {*}$reg_outside -min 0 $axi_inputs
set_output_delay {*}$reg_outside -max $axi_budget $axi_outputs
set_output_delay {*}$reg_outside -min 0 $axi_outputs

# Scan chains, the last two on reg_clk and the others on core_clk
set chains [llength [get_ports {scan_in[*]}]]
set core_scan_in {}
set core_scan_out {}
set reg_scan_in {}
set reg_scan_out {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set domain [expr {$chain < $chains - 2 ? "core" : "reg"}]
    lappend ${domain}_scan_in [get_ports "scan_in\[$chain\]"]
    lappend ${domain}_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_scan_budget [expr {$scan_share * $core_clk_period}]
set reg_scan_budget [expr {$scan_share * $reg_clk_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$reg_outside -max $reg_scan_budget $reg_scan_in
set_input_delay {*}$reg_outside -min 0 $reg_scan_in
set_output_delay {*}$reg_outside -max $reg_scan_budget $reg_scan_out
set_output_delay {*}$reg_outside -min 0 $reg_scan_out

# RESETS
# Both reset pins are asynchronous to both clocks. Each enters the first
# flop of its two-flop synchronizer, and in test mode also the reset of
# every flop of its domain, so it is held to a bound on its delay in place of
# a clocked budget, with no hold check. The input delay of zero at the pin
# only gives each pin the clock of its domain, so that the timer counts the
# first stages as constrained endpoints. It names no reference register,
# because the bound must not include the latency of the clock tree.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set reset_pins [get_ports {core_rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency $reset_bound -from $reset_pins
set_false_path -hold -from $reset_pins
