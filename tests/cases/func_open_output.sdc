source constraints/func.sdc

# One issue bit left without its output budget
unset_output_delay -clock core_clk [get_ports {issue_op[0]}]
