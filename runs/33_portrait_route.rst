Run 33: the derivative routed and recorded
==========================================

The floorplan of run 32 went through the whole flow (``make gds
LAYOUT=decode_cluster_portrait``, 13 minutes at 4 threads): clock tree,
port hold at FF and SS, routing, four hold ECO rounds and finish. Its views
were written and committed (``views/portrait``, commit 985e688), and the
sign-off command ran with ``--record`` on both derivative configurations
(``runs/signoff.csv``). Both give SIGNOFF PASS, so the derivative closed at
1.0 GHz on its first routed attempt and no further attempt was made.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS, ps
     - hold FF, ps
     - note
   * - clock tree
     - +33.4
     - +7.7
     - 611 clock buffers, 4 at the roots, 34 on 25 delayed branches
   * - global route, after repair
     - +56.0
     - +5.0
     - overflow 0
   * - final, the flow's extraction
     - +80.0
     - +8.2
     - router and antenna violations 0

Release 2.1's flow ends at +42.7 ps and +8.7 ps on the same scripts.

The derivative holds its ports to no reference views (``PORT_ARCS =
none``), so the clock tree matches no insertion delay to release 1.1's and
the delayed branches have no bound on their latest register. The branch
delays are still made where they lower a branch's hold deficit across the
clocks: 25 branches, 34 buffers (``reports/cts_skew_branches.rpt``). The
hold margin of 8 ps and the setup margin of 45 ps are kept. The port-arc
and reg_clk output margins of the released flow go with the arcs and do not
apply.

Hold buffers by class and stage (``make cell-report``), 1,090 against the
cap of 1,825 and release 2.1's 1,773:

.. list-table::
   :header-rows: 1

   * - class
     - count
     - clock tree
     - port hold
     - global route
     - ECO
   * - port
     - 675
     - 507
     - 0
     - 159
     - 9
   * - scan
     - 274
     - 204
     - 2
     - 27
     - 41
   * - functional
     - 116
     - 70
     - 1
     - 15
     - 30
   * - across the clocks
     - 24
     - 8
     - 0
     - 16
     - 0
   * - SRAM
     - 1
     - 1
     - 0
     - 0
     - 0

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1, 900 MHz
     - portrait, 900 MHz
     - 2.1, 1.0 GHz
     - portrait, 1.0 GHz
   * - verdict
     - PASS (run 30)
     - PASS, 30 passed
     - PASS (run 30)
     - PASS, 30 passed
   * - setup at SS, ps
     - +105.4
     - +141.3
     - +54.4
     - +90.3
   * - hold at FF, ps
     - +7.6
     - +8.1
     - +7.6
     - +8.1
   * - power outside the SRAMs, mW
     - 11.794
     - 11.926
     - 13.104
     - 13.245
   * - total power, mW
     - 60.442
     - 60.657
     - 63.949
     - 64.183
   * - cell area, um2
     - 6,690.4
     - 6,684.9
     - 6,690.4
     - 6,684.9
   * - placed cells
     - 46,228
     - 46,111
     - 46,228
     - 46,111
   * - wire length, um
     - 453,980
     - 484,870
     - 453,980
     - 484,870
   * - static IR drop
     - 0.94%
     - 0.99%
     - 0.98%
     - 1.03%
   * - SLVT share
     - 7.3%
     - 17.4%
     - 7.3%
     - 17.4%

The derivative spends 0.14 mW more outside the SRAMs at 1.0 GHz, within the
goal of 13.65 mW. It has 6.8% more wire and more than twice the SLVT cells
of release 2.1 (8,038 against 3,377), which repair chose on the longer
paths between the side strips. Neither cause was traced further.

Own checks on the derivative: floorplan check 27 of 27 and its bad inputs
11 of 11, the placed netlist EQUIVALENT to the RTL, RESET KNOWN PASS on the
final netlist, scan shift through all 11 chains of the final netlist, SLVT,
strap and GDS layer checks PASS, and the views' minimum periods within the
1.0 GHz clocks (920.0 ps core_clk, 1,027.9 ps reg_clk at SS).

Scan
----

The built tree orders the chains again (``reports/scan_restitch.rpt``):
chain lengths 624 to 641 flops, and scan shift passes through all 11 chains
of the final netlist. Hops between the branches of different clock gates,
per chain, beside release 2.1's (run 30's layout, rebuilt in run 31):

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - hops
     - release 2.1
     - derivative
   * - 0
     - core_clk
     - 640
     - 14
     - 38
   * - 1
     - core_clk
     - 640
     - 45
     - 56
   * - 2
     - core_clk
     - 640
     - 58
     - 65
   * - 3
     - core_clk
     - 640
     - 67
     - 85
   * - 4
     - core_clk
     - 640
     - 69
     - 77
   * - 5
     - core_clk
     - 640
     - 75
     - 58
   * - 6
     - core_clk
     - 640
     - 54
     - 38
   * - 7
     - core_clk
     - 640
     - 34
     - 23
   * - 8
     - core_clk
     - 639
     - 6
     - 47
   * - 9
     - reg_clk
     - 623
     - 56
     - 33
   * - 10
     - reg_clk
     - 623
     - 37
     - 39
   * - total
     -
     - 7,005
     - 515
     - 559

Views against release 2.1's
---------------------------

``make compare-views-2.1`` lists, beyond 1% and 0.5 ps, at SS 307 input
hold, 309 input setup, 927 output delay, 4 clock tree path, 2 pulse width
and 2 minimum period arcs (TT 306, 309, 923, 3, 2, 2; FF 307, 309, 931, 4,
2, 2). The outline and every pin moved. The insertion delays are in the
integration notes.
