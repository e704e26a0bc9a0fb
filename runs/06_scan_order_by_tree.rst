Run 06: scan chains in clock tree order, and the new record
==========================================================

Run 05 closed with 5,360 hold buffers in the final database, about a tenth
of all cells. This run classifies them, removes the largest class at its
cause, and records the figures of the new layout. The flow is that of
commit 79a5885 with the bench of commit e2231cd, built to GDS in a fresh
clone and signed off with ``make signoff SIGNOFF_FLAGS=--record`` (52
minutes in all, the sign-off command 38 of them, at ``-j 6``).

Hold buffers by path
--------------------

``make cell-report`` (``flow/cell_report.tcl``) times the worst FF hold
path through every hold buffer of the final database with the flow's
constraints and extracted parasitics, and classes the buffer by that path.
On the layout of run 05:

.. list-table::
   :header-rows: 1

   * - class
     - run 05
     - run 06
   * - scan hop into SI, timed in ``shift``
     - 2,354 (43.9%)
     - 639 (19.7%)
   * - into an SRAM pin
     - 226 (4.2%)
     - 330 (10.2%)
   * - between ``core_clk`` and ``reg_clk``
     - 1,834 (34.2%)
     - 1,350 (41.5%)
   * - port paths
     - 794 (14.8%)
     - 748 (23.0%)
   * - functional, one clock
     - 152 (2.8%)
     - 184 (5.7%)
   * - total (after the tree / after global route)
     - 5,360 (4,548 / 812)
     - 3,251 (2,543 / 708)

Every buffered scan hop of run 05 joined two flops on different leaf
buffers. Of the 3,197 hops between flops on one leaf, none needed a buffer.
The chains were stitched by location before the tree existed, so half the
hops crossed branches, where the early and late derates of the two branches
are only given back over their common part. Against about 31 ps of clock to
QN, the 8 ps hold uncertainty, the SI hold time and the 5 ps repair margin
left no room. The clock tree stage now reorders each chain by the built
tree before hold repair (``flow/scan_restitch.tcl``). Each chain keeps its
flops, its ports and its last flop, and the flops are walked by nearest
neighbour, with a cost of 1 um for leaving a leaf and 10 um more for
leaving its parent. Hops on one leaf rose from 3,197 to 5,758 of 7,005.
Scan wire grew from 12.8 to 17.6 mm by centre distance, and routed wire by
1.0%.

The paths between the clocks are now the largest class. Almost all of them
run from a ``START`` register (``reg_clk``) to a thread's PC (``core_clk``),
where the specification's 20 ps of pin alignment gives 28 ps of hold
uncertainty and the two trees share no path. That is a limit of the
specification, so it stays. The port class holds inputs with a minimum
delay of 0 ps from the mean register arrival, captured on gated branches
up to 16 ps later, which is the budget as specified.

The eleven BUFx2 cells that drove the scan outputs from a tie cell are gone
(commit 162154d). ``make cell-report`` lists no cell of the final database
whose output drives nothing, fill, taps and tie cells aside, and no tie
cell.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - run 05
     - run 06
   * - placed cells
     - 49,692
     - 47,557
   * - cell area
     - 6,935.5 um2 (61.6%)
     - 6,764.2 um2 (60.5%)
   * - setup at SS, ``func``
     - +81.3 ps
     - +82.5 ps (TT +222.8, FF +275.5)
   * - hold at FF
     - +2.4 ps
     - +3.5 ps (TT +7.9, SS +16.0)
   * - power at the workload (TT)
     - 62.47 mW (48.63 mW in the SRAMs)
     - 62.41 mW (48.63 mW in the SRAMs)
   * - flow power estimate, activity 0.2
     - 63.61 mW
     - 63.81 mW
   * - static drop, VDD / VSS
     - 0.93% / 0.91%
     - 0.93% / 0.91%
   * - routed wire
     - 479.9 mm
     - 484.9 mm
   * - clock skew / port register skew (TT)
     - 35.5 / 15.8 ps
     - 38.2 / 23.3 ps
   * - SLVT share
     - 4.8%
     - 5.7% (2,691 of 47,557)
   * - strap share, M6 / M7 (routed DEF)
     - 10.3% / 10.3%
     - 10.3% / 10.3%
   * - DRC counted / stock markers
     - 0 / 22,856
     - 0 / 22,741

Cell area moved by 2.5%, beyond the record's 2%, so the run was made with
``--record`` and ``runs/signoff.csv`` holds its figures. The verdict line::

    SIGNOFF PASS decode_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The faults check was N/A because the configuration had no ``[[fault]]``
yet. Every own step of ``make signoff`` passed: the floorplan and scan
check, the reset simulation of the synthesized netlist, the SLVT, strap and
GDS layer checks with their bad inputs, the flow's drop estimate, the cell
report, the timing excerpts, the scan shift through all 11 chains of the
final netlist in the new order, and the hand-off views of that commit.

Power in the static drop
------------------------

The sign-off drop analysis applies to each SRAM its Liberty power at the
workload's activity (2.58 mW, 2.42 mW of it internal) plus the 3.5 mW that
the limits add for each instance, 6.08 mW in all, 48.6 mW for the eight.
The limits' 3.5 mW per SRAM is therefore included, not replaced, and the
drop is the more pessimistic for it. The flow's own estimate
(``flow/power.tcl``) gives each SRAM 3.5 mW alone and read 1.07% on VDD and
0.86% on VSS.

Worst path of each class
------------------------

``make timing-excerpts`` (``scripts/timing_excerpts.tcl``) times the
sign-off run's final database with its SS and FF parasitics and the
``func`` constraints, finds the worst endpoint of each class and reports
the path. Its slacks equal the sign-off command's slack at the same
endpoint. The reports are ``06_timing_func_ss.txt`` and
``06_timing_func_ff.txt``, written by that target. Setup at SS:

.. list-table::
   :header-rows: 1

   * - class
     - slack
     - what limits it
   * - ``core_clk`` register to register
     - +82.5 ps
     - a slot's result valid through the thread table's request condition
       and the 32-way request arbiter into its priority mask
   * - into the SRAMs
     - +109.3 ps
     - a redirect's thread through the bank select and address mux, and two
       hold buffers (65 ps) for the SRAM's 50 ps hold, against its 55 ps
       setup
   * - out of the SRAMs
     - +564.6 ps
     - the SRAM's 240 ps clock to ``rd_out`` and two gates of alignment
   * - fill inputs
     - +125.5 ps
     - the 610 ps budget, ``fill_valid`` fanned out to the channel's hold
       mux, and four hold buffers (96 ps) that FF hold of the same pin
       register needs
   * - fill outputs
     - +307.3 ps
     - the 610 ps budget from a request register
   * - return inputs
     - +420.8 ps
     - the 445 ps budget into the target register's clock gate enable
   * - issue outputs
     - +528.9 ps
     - the 390 ps budget from the output register
   * - AXI4-Lite inputs / outputs
     - +584.1 / +919.2 ps
     - the 1.1 ns budget in the 2.222 ns period
   * - reset pins
     - +501.4 ps
     - the 555 ps bound from the pin to the first synchronizer stage
   * - ``core_clk`` to ``reg_clk``
     - +529.2 ps
     - the core reset's second stage into the register read mux, with 50 ps
       of inter-clock uncertainty
   * - ``reg_clk`` to ``core_clk``
     - +295.9 ps
     - ``ENABLE`` through the start condition into a thread's PC load
   * - ``reg_clk`` register to register
     - +1,257.0 ps
     - the register reset's fan-out tree (seven buffers) to the write
       enables of the ``START`` registers
   * - scan ports / scan hops
     - +586.1 / +805.5 ps
     - 20% of the period at the ports, the scan mux at the hops

Hold at FF, worst of all: +3.5 ps on a scan hop between the ``START``
registers of threads 28 and 30, which hang on different clock gates whose
leaf buffers differ by 26 ps. Next are functional ``core_clk`` paths
(+8.3 ps), the ``reg_clk`` to ``core_clk`` paths into the PCs (+13.5 ps)
and the fill inputs (+14.5 ps), each repaired to the 5 ps margin of the
flow and a few ps better once extracted.

What was not run
----------------

- The faults check had nothing to plant yet.
- The hand-off views were those of commit 79a5885, before the package and
  its checks were completed.
