Run 40: the released layout's latest insertion delay held to release 1.1's views
==================================================================================

Release 2.3's released layout (run 39, commit 0bd0306) laid out again by
the flow of commit 617fb65, which adds one stage between routing and the
hold ECO. The derivative does not run the stage. Figures are from the
flow's reports, ``make compare-views`` and the sign-off command with
``--record`` in the working tree on 617fb65.

The cause
---------

The views of release 2.3 put core_clk's latest register at SS 29.30 ps
before release 1.1's, at the rising edge and 0 ps input transition
(``max_clock_tree_path``, 201.05 against 230.35 ps). The contract allows
20 ps. compare-views printed a figure of 21.0 ps and judged none, because it
took the largest entry of the rise and fall tables together, so that
release 1.1's falling edge at 160 ps (271.02 ps) stood against another edge.
The clock tree stage bounds only the earliest port register and the late
side of the delayed branches, so no step held the latest register.

The latest core_clk registers of release 2.3 at SS, as the views time them
(one corner, no clock driver, no derates):

.. list-table::
   :header-rows: 1

   * - registers
     - branch
     - latest (ps)
   * - ``u_fill.gen_engine[1]`` line and data
     - ``u_fill.gen_engine[1].u_line_gate``
     - 201.05
   * - ``gen_slot[2]``, ``gen_slot[3]`` decode PC
     - ``u_capture_gate`` of each slot
     - 200.7
   * - ``u_fill.fill_req_*``, the latest port registers
     - ``u_fill.u_output_gate``, one BUFx4 already for output hold
     - 199.17

The fix
-------

- ``scripts/compare_views.py`` compares each clock's earliest and latest
  insertion delay edge by edge at every input transition that both tables
  hold, and judges the rising edge within 20 ps at SS and FF
  (``VIEWS_COMPARE_FLAGS``). On release 2.3's views it fails with
  ``FAIL ss: core_clk latest insertion delay at the rising edge moved
  -29.30 ps at 0 ps transition, beyond 20 ps``, and exits 1
  (``runs/40_views_insertion_2_3.txt``). The bad case in
  ``tests/cases/own_checks_bad_inputs.sh`` moves one latest insertion by
  -21 ps and must fail.
- ``flow/insertion_eco.tcl`` (``make insertion-eco``) reads ``5_route`` as
  the views do at SS. A clock whose latest register is more than 15 ps
  before release 1.1's gets BUFx4 buffers at the output of the gate of its
  latest port register. Their number is the shortfall over one buffer's
  delay, rounded up. Only the changed nets are routed again, and the hold
  ECO rounds start from this database.

From ``build/flow/reports/insertion_eco.rpt``::

    core_clk before: earliest 147.02 latest 201.05 (u_fill.gen_engine[1].data[13]), latest port register 199.17 (u_fill.fill_req_addr[4]), release 1.1 latest 230.35
    core_clk: branch of u_fill.u_output_gate.u_icg (33 registers), short by 14.30 ps, one BUFx4_ASAP7_75t_L 23.76 ps, 1 buffers
    cells_added 1
    nets_rerouted 2
    router_violations 0
    core_clk after: earliest 147.02 latest 224.28 (u_fill.fill_req_addr[4]), -6.07 ps against release 1.1's latest
    reg_clk after: earliest 178.61 latest 235.33 (u_regs.g_start[31].start_address[20]), +14.89 ps against release 1.1's latest
    core_clk: worst setup at SS launched by the delayed registers 216.3 ps

The delayed registers capture 25 ps later at SS and 14.5 ps later at FF, so
the hold ECO rounds added 317 cells, against 293 in run 39 (75, 24, 218
and 0 a round, against 48, 25, 220 and 0). The functional hold buffers rose
from 168 to 198 and the port ones fell from 1,259 to 1,251, since the
fill request outputs now leave later.

Before and after
----------------

Insertion delays against release 1.1's views (``make compare-views``),
the largest change over the input transitions at the rising edge, in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3 (run 39)
     - run 40
   * - core_clk latest, SS
     - -29.30 (0 ps)
     - -5.97 (0 ps)
   * - core_clk earliest, SS
     - -8.01
     - -8.01
   * - reg_clk latest, SS
     - +15.17 (10 ps)
     - +15.17
   * - reg_clk earliest, SS
     - -14.13 (160 ps)
     - -14.13
   * - core_clk latest, FF
     - -11.59
     - +3.77 (160 ps)
   * - core_clk earliest, FF
     - -6.57
     - -6.57
   * - reg_clk latest, FF
     - +13.43
     - +13.43
   * - reg_clk earliest, FF
     - -7.79
     - -7.79

Sign-off with ``--record`` (SIGNOFF PASS on ``decode_cluster`` and on
``decode_cluster_1g``, 30 passed each, record not applicable while
recording) and the flow's reports:

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.3 (run 39)
     - run 40
   * - setup at SS, 900 MHz
     - +146.6 ps
     - +147.1 ps
   * - setup at SS, 1.0 GHz
     - +69.5 ps
     - +69.5 ps
   * - hold at FF
     - +8.2 ps
     - +8.2 ps
   * - power outside the SRAMs, 900 MHz and 1.0 GHz
     - 11.832, 13.145 mW
     - 11.832, 13.145 mW
   * - cell area
     - 6,720.1 um2
     - 6,721.6 um2
   * - placed cells
     - 46,550
     - 46,575
   * - hold buffers
     - 1,737
     - 1,761
   * - SLVT share
     - 8.4%
     - 8.4%
   * - views' minimum period at SS, core_clk and reg_clk
     - 946.9, 1,189.1 ps
     - 946.9, 1,189.1 ps
   * - worst input hold arc against release 1.1's, SS and FF
     - -5.36, -5.87 ps
     - -5.36, -5.87 ps

Against release 2.3's views, the fill request outputs (``fill_req_valid``,
``fill_req_thread``, ``fill_req_addr``) leave 25 ps later at SS and
14.5 ps later at FF, and 51 other output arcs at SS moved by more than 1%
and 0.5 ps, from the hold ECO rounds. No input arc moved but one setup arc
(``redirect_thread[1]``, +0.73 ps).

Not judged
----------

- The falling edge. No register or SRAM is clocked by it, so compare-views
  prints it and judges nothing. reg_clk's latest falling edge at SS is
  27.08 ps later than release 1.1's (at 20 ps transition), as it was in
  release 2.3, and core_clk's is 7.79 ps later.
- TT, which the contract leaves out. core_clk's latest there is +1.41 ps.
- The stage times SS alone. FF is judged by compare-views on the views.
- Its estimate of one buffer before routing (23.76 ps) fell 1.3 ps short
  of the routed move (25.11 ps).
