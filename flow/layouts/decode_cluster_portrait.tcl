# OUTLINE
# The released outline turned to 1:1.5 and rounded to the row grid: 585 rows
# of 0.27 um and 1,950 sites of 0.054 um, the core four rows inside the die.
set die {105.300 157.950}
set margin 1.08

# MONITOR KEEP-OUT
set keepout 25.0

# BANK ARRAY
# Two columns of four banks facing an 18 um channel that runs north to
# south with the data: line writes enter at its north end and read data
# leaves at its south end for the decode slots. The array is centred east
# to west, which leaves 25.9 um of logic on either side, and stands on a
# multiple of 2.16 um with 12.9 um of fill stage north of it. Each read
# crossbar pair (banks 2j and 2j+1) faces across the channel, pair 0 at
# the north. Bank: x y orientation.
set banks {
  0 {26.946 122.400 MY}
  1 {61.668 122.400 R0}
  2 {26.946 100.320 MY}
  3 {61.668 100.320 R0}
  4 {26.946 78.240 MY}
  5 {61.668 78.240 R0}
  6 {26.946 56.160 MY}
  7 {61.668 56.160 R0}
}
set channel 18.0

# GLOBAL ROUTE
# The channel carries the line data from the north and the read data to the
# decode slots in the south, both on the vertical layers. M3 keeps 15% of
# its tracks back for the router instead of the released layout's 20%.
set layer_adjustments {M3 0.15 M5 0.10}

# PINS
# Edge, layers, start and end along the edge, order, ports. A position is
# a share of the edge plus an offset in um. @issue_lanes stands for each
# lane's valid and then its operation bits, high bit first, and @scan_pairs
# for each chain's input and output side by side. The south edge carries
# 476 pins on 103 um, 0.22 um a pin, so they alternate between M5 and M3,
# and M7 is left to the straps. The fill pins stop 26 um short of the
# north-east corner, with the line data nearest the channel.
set pins {
  {north {M5} {0 1.0} {1 -26.0} forward
    {fill_req_valid fill_req_ready fill_req_thread* fill_req_addr* fill_valid fill_ready fill_thread* fill_addr* fill_data*}}
  {south {M5 M3} {0 1.0} {1 -1.0} forward
    {stall_mask* redirect_valid redirect_thread* redirect_pc* credit_return* @issue_lanes}}
  {west {M4} {0.10 0} {0.45 0} forward {axi_*}}
  {west {M4} {0.47 0} {0.53 0} forward {core_clk core_rst_n reg_clk reg_rst_n}}
  {west {M4} {0.55 0} {0.85 0} forward {scan_en test_mode @scan_pairs}}
}
set pin_edges {
  north {fill_}
  south {issue_ stall_ redirect_ credit_}
  west {axi_ scan_ test_mode core_clk reg_clk core_rst_n reg_rst_n}
}

# POWER GRID
# The released rule: the first M6 or M7 track past the core edge, so that
# the M7 straps keep the chip grid's 6.144 um pitch from the die origin.
set straps {
  M6 {width 0.288 pitch 6.144 offset 0.024}
  M7 {width 0.288 pitch 6.144 offset 0.024}
}

# SPARE ISLANDS
# The released rule would give about 20 islands here, since the channel
# and the array take the middle of the outline. A grid of 15 x 18 um from
# (7.5, 9) gives 36, the released count for the same area.
set spare_grid {rule pitch first {7.5 9.0} pitch {15.0 18.0} rows 9}
