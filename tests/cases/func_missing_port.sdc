source constraints/func.sdc

# A port that the block does not have
set_false_path -from [get_ports fill_spare_valid]
