# OUTLINE
# Frozen at RTL freeze (b00a704): 1.5:1 at 52% starting utilization, the
# core four rows inside the die.
set die {158.004 105.300}
set margin 1.08

# MONITOR KEEP-OUT
set keepout 25.0

# BANK ARRAY
# Two columns of four banks, pin edges facing an 18 um channel, 18 um of
# logic west of the array, the stack centred on a multiple of 2.16 um. Each
# read crossbar pair (banks 2j and 2j+1) faces across the channel, pair 0
# at the north. Bank: x y orientation.
set banks {
  0 {19.062 74.880 MY}
  1 {53.784 74.880 R0}
  2 {19.062 52.800 MY}
  3 {53.784 52.800 R0}
  4 {19.062 30.720 MY}
  5 {53.784 30.720 R0}
  6 {19.062 8.640 MY}
  7 {53.784 8.640 R0}
}
set channel 18.0

# PINS
# Edge, layers, start and end along the edge, order, ports. A position is
# a share of the edge plus an offset in um. @issue_lanes stands for each
# lane's valid and then its operation bits, high bit first, and @scan_pairs
# for each chain's input and output side by side.
set pins {
  {west {M4} {0 1.0} {1 -1.0} reverse
    {fill_req_valid fill_req_ready fill_req_thread* fill_req_addr* fill_valid fill_ready fill_thread* fill_addr* fill_data*}}
  {east {M4 M6} {0 1.0} {1 -26.0} reverse
    {@issue_lanes stall_mask* redirect_valid redirect_thread* redirect_pc* credit_return*}}
  {south {M5} {0.10 0} {0.40 0} forward {scan_en test_mode @scan_pairs}}
  {south {M5} {0.44 0} {0.48 0} forward {core_clk core_rst_n reg_clk reg_rst_n}}
  {south {M5} {0.52 0} {0.82 0} forward {axi_*}}
}
set pin_edges {
  west {fill_}
  east {issue_ stall_ redirect_ credit_}
  south {axi_ scan_ test_mode core_clk reg_clk core_rst_n reg_rst_n}
}

# POWER GRID
# Strap centre offsets from the core edge: the first M6 or M7 track past the
# core edge, so that the straps keep the chip grid's 6.144 um pitch counted
# from the die origin.
set straps {
  M6 {width 0.288 pitch 6.144 offset 0.024}
  M7 {width 0.288 pitch 6.144 offset 0.024}
}

# SPARE ISLANDS
# Columns at half the bank column spacing, one on each bank column and one
# in the west strip, the one over the channel dropped. Six rows from the
# band south of the array to the band north of it.
set spare_grid {rule bank_columns rows 6}

# PLACEMENT SEED
# Global placement starts from the registers' places in release 2.2's
# placement (see flow/placement_seed.tcl; the Makefile's PLACEMENT SEED
# writes the file). From its own first solution the placer put the thread
# table north of the read stage, and the selection and the decode slots some
# 35 um east of the bank array, so that the bank addresses and the read data
# crossed that distance: setup at SS on global routes was -132.4 ps, the
# route stage's repair took 119.8 um2 and the cell area reached 6,780.3 um2.
# From the seed the same netlist reads -7.0 ps there (run 38).
set placement_seed flow/layouts/decode_cluster_seed.tsv

# INSERTION DELAY OF RELEASE 1.1
# The latest insertion delay of each clock in release 1.1's views at SS
# (views/decode_cluster_ss.lib of 887b292, max_clock_tree_path at the rising
# edge and 0 ps transition), which flow/insertion_eco.tcl holds the routed
# layout to.
set views_latest_insertion_ss {core_clk 230.35 reg_clk 220.44}
