Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2, no macros)
   * - `01 <01_trial_placement.rst>`_
     - 5cc5caa
     - placement
     - -70.6
     - -6,171
     - not timed
     - not routed
     - not routed
     - 6,318
   * - `02 <02_select_and_redirect_paths.rst>`_
     - 4981ab1
     - placement
     - -18.4
     - -103
     - not timed
     - not routed
     - not routed
     - not recorded
   * - `03 <03_ci_placement.rst>`_
     - bc9a8cc
     - placement
     - -28.3
     - -243
     - not timed
     - not routed
     - not routed
     - 6,303
   * - `04 <04_first_route.rst>`_
     - 6688f5c
     - detailed route, sign-off stopped
     - +93.6
     - 0
     - -1.1 (FF)
     - 0
     - 0 router; sign-off DRC unfinished
     - 6,888
   * - `05 <05_port_buffers_and_hold.rst>`_
     - 0c46739
     - full sign-off, PASS (with ``--record``)
     - +81.3
     - 0
     - +2.4 (FF)
     - 0
     - 0 router, 0 counted at sign-off
     - 6,936
   * - `06 <06_scan_order_by_tree.rst>`_
     - 79a5885
     - full sign-off, PASS (with ``--record``)
     - +82.5
     - 0
     - +3.5 (FF)
     - 0
     - 0 router, 0 counted at sign-off
     - 6,764
   * - `07 <07_release_1_0.rst>`_
     - 734e3c6
     - clean checkout, full sign-off with release bars, PASS
     - +82.5
     - 0
     - +3.5 (FF)
     - 0
     - 0 router, 0 counted at sign-off
     - 6,764
   * - `08 <08_window_count_fix.rst>`_
     - 5d4f6cb (layout), 610173a (sign-off)
     - full sign-off with ``--record``, FAIL on the outline goal
     - +81.9 (flow)
     - 0
     - +6.2 (FF, flow)
     - 0
     - 0 router
     - not recorded
   * - `09 <09_frozen_outline.rst>`_
     - 0fca2f7
     - clean checkout, full sign-off with ``--record``, FAIL on a stale pending row only
     - +103.4
     - 0
     - +6.0 (FF)
     - 0
     - 0 router, 0 counted at sign-off
     - 6,855
   * - `10 <10_release_bars.rst>`_
     - 6005ca7
     - clean checkout, full sign-off with release bars, PASS
     - +103.4
     - 0
     - +6.0 (FF)
     - 0
     - 0 router, 0 counted at sign-off
     - 6,855
   * - `11 <11_release_1_0.rst>`_
     - 0b47f54
     - clean checkout, full sign-off with release bars, PASS (release 1.0)
     - +103.4
     - 0
     - +6.0 (FF)
     - 0
     - 0 router, 0 counted at sign-off
     - 6,855
   * - `12 <12_regression.rst>`_
     - ec81844, c0bc798
     - seeded regression (3,000 runs each) and four mutant draws, no layout
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
   * - `13 <13_release_1_1.rst>`_
     - becddb4
     - clean checkout, release 1.0 layout with the write-order fix by ECO, full sign-off with release bars, FAIL on the faults check (a patch's first line)
     - +103.4
     - 0
     - +6.4 (FF)
     - 0
     - 0 router, 0 counted at sign-off
     - 6,854
   * - `14 <13_release_1_1.rst>`_
     - deef3af
     - clean checkout, as run 13, full sign-off with release bars, PASS (release 1.1)
     - +103.4
     - 0
     - +6.4 (FF)
     - 0
     - 0 router, 0 counted at sign-off
     - 6,854
   * - `15 <15_measure_release_1_1.rst>`_
     - deef3af
     - release 1.1 rebuilt, hold buffer causes, power by group, drop estimate
     - +103.4
     - 0
     - +6.4 (FF)
     - 0
     - 0 router
     - 6,854
   * - `16 <16_release_1_2.rst>`_
     - 22e7459
     - release 1.2 layout, full sign-off with ``--record``, PASS
     - +96.5
     - 0
     - +7.7 (FF)
     - 0
     - 0 router, 0 counted at sign-off
     - 6,613
   * - `17 <16_release_1_2.rst>`_
     - d1d55d3
     - clean checkout, full sign-off with release bars, PASS (release 1.2)
     - +96.5
     - 0
     - +7.7 (FF)
     - 0
     - 0 router, 0 counted at sign-off
     - 6,613
   * - `18 <18_bench_closure.rst>`_
     - 7005145
     - bench closure: regression of release 1.2's RTL under the new bench
       (1,103 failures, all the FENCE.I fault) and of the patched RTL (3,000
       passed), mutant draws
     - 
     - 
     - 
     - 
     - 
     - 
   * - `19 <19_release_1_3.rst>`_
     - 7e92d13
     - ECO layout (FENCE.I fix and port arcs in spares), sign-off of the
       ECO's configuration with ``--record``, PASS
     - +96.4
     - 0
     - +7.7 (FF)
     - 0
     - 0 router, 0 counted at sign-off
     - 6,661 (spares included)
   * - `20 <19_release_1_3.rst>`_
     - 96c5905
     - clean checkout, release 1.2 and the ECO, full sign-off of both with
       release bars, PASS on both (release 1.3)
     - +96.4
     - 0
     - +7.7 (FF)
     - 0
     - 0 router, 0 counted at sign-off
     - 6,661 (spares included)
   * - `21 <21_baseline_1g.rst>`_
     - d59d257
     - release 1.3's layout timed at 1.0 GHz (STA), then release 1.3's RTL
       built at 1.0 GHz through the hold ECO (a0), sign-off slack at both
       grades
     - -14.6, then +63.7 (1.0 GHz) and +114.7 (900 MHz)
     - -222.5, then 0
     - +7.7, then +8.3 (FF)
     - 0
     - 0 router
     - 6,787 (spares included)
   * - `22 <22_one_hot_target.rst>`_
     - d59d257 and a patch
     - redirect target decoded at the input register (t1), lockstep, routed,
       sign-off slack at 1.0 GHz; not taken
     - +23.0
     - 0
     - +7.0 (FF)
     - 0
     - 0 router
     - 6,745 (spares included)
   * - `23 <23_function_release_2_0.rst>`_
     - d59d257
     - regression (13,200 runs), mutant draws and lockstep of release 2.0's
       RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - `24 <24_closing_1g.rst>`_
     - 89585e9
     - flow changes for the hold contract, hold repair, clock trees and
       spares, seven builds to GDS (L6 taken)
     - +44.2 (flow)
     - 0
     - +10.1 (FF, flow)
     - 0
     - 0 router
     - 6,807 (spares included)
   * - `25 <25_release_2_0.rst>`_
     - c472ddc
     - clean checkout, one layout, full sign-off at 1.0 GHz and 900 MHz with
       release bars, PASS on both (release 2.0)
     - +51.1 (1.0 GHz), +102.1 (900 MHz)
     - 0
     - +8.1 (FF)
     - 0
     - 0 router, 0 counted at sign-off
     - 6,734 (spares included)
   * - `26 <26_baseline_2_1.rst>`_
     - acee8c1
     - release 2.0's layout measured: clock power by unit, gate, branch and
       SRAM, candidate enables on the workload
     - +51.1 (1.0 GHz)
     - 0
     - +8.1 (FF)
     - 0
     - as run 25
     - 6,734 (spares included)
   * - `27 <27_room_2_1.rst>`_
     - acee8c1
     - room on release 2.0's RTL: SRAM hold aim traced, port-arc margins
       cut, routed (1,728 hold buffers)
     - +57.7 (flow)
     - 0
     - see record
     - 0
     - not read here
     - see record
   * - `28 <28_gates_2_1.rst>`_
     - acee8c1
     - clock gates: five routed attempts, d5 taken (1,773 hold buffers)
     - +42.7 (flow)
     - 0
     - +8.7 (flow, FF)
     - 0
     - 0 router
     - 6,690 (spares included)
   * - `29 <29_function_2_1.rst>`_
     - 2be91fe
     - equivalence, lockstep, regression, mutants of release 2.1's RTL
     - -
     - -
     - -
     - -
     - -
     - -
   * - `30 <30_release_2_1.rst>`_
     - 40828ee
     - clean checkout, one layout, full sign-off at 1.0 GHz and 900 MHz with
       release bars, PASS on both (release 2.1)
     - +54.4 (1.0 GHz), +105.4 (900 MHz)
     - 0
     - +7.6 (FF)
     - 0
     - 0 router, 0 counted at sign-off
     - 6,690 (spares included)
   * - `31 <31_release_2_1_records.rst>`_
     - 050414b
     - release 2.1 rebuilt on a fresh machine and signed off at both grades:
       the released figures to the last digit, the lock item failing on the
       derivative's limits; placed cells, IR drop, SLVT and strap shares,
       arcs moved against release 2.0's views
     - +54.4 (1.0 GHz), +105.4 (900 MHz)
     - 0
     - +7.6 (FF)
     - 0
     - 0 router, 0 counted at sign-off
     - 6,690 (spares included)
   * - `32 <32_portrait_floorplan.rst>`_
     - 2144718
     - the derivative's floorplan at placement: picture, congestion map,
       placed timing at SS under the 1.0 GHz constraints
     - -45.6 (placed, flow)
     - 0
     - -
     - -
     - -
     - -
   * - `33 <33_portrait_route.rst>`_
     - 985e688
     - the derivative routed, its views, ``--record`` on both derivative
       configurations, PASS on both
     - +90.3 (1.0 GHz), +141.3 (900 MHz)
     - 0
     - +8.1 (FF)
     - 0
     - 0 router, 0 counted at sign-off
     - 6,685 (spares included)
   * - `34 <34_release_2_2.rst>`_
     - 62b4c1b
     - clean checkout, both layouts, full sign-off of all four
       configurations with release bars, PASS on all four (release 2.2)
     - portrait +90.3 (1.0 GHz), +141.3 (900 MHz); 2.1 as run 30
     - 0
     - +8.1 (FF), 2.1 +7.6
     - 0
     - 0 router, 0 counted at sign-off
     - 6,685 portrait, 6,690 2.1
   * - `35 <35_handoff_constraints.rst>`_
     - 5388da8
     - the derivative's hand-off constraints of run 34's layout compared
       with its sign-off reports at both grades
     - portrait +80.0 (1.0 GHz), +145.0 (900 MHz), hand-off files
     - 0
     - +8.2 (FF)
     - -
     - -
     - -
   * - `36 <36_mends_layouts.rst>`_
     - 1ecf336
     - both layouts of the mended netlist, with the attempts on the
       released layout's placement
     - released +32.4, portrait +79.2 (flow, 1.0 GHz)
     - 0
     - -
     - 0
     - 0 router
     - 6,780 released (over its limit), 6,704 portrait
   * - `37 <37_release_2_3.rst>`_
     - 98346ed
     - full sign-off of all four configurations with ``--record``, in the
       working tree (release 2.3)
     - released +34.7 (1.0 GHz), +105.7 (900 MHz); portrait +91.9, +174.3
     - 0
     - +8.3 (FF), portrait +7.6
     - 0
     - 0 router, 0 counted at sign-off
     - 6,780 released, 6,704 portrait
   * - `38 <38_seeded_placement.rst>`_
     - a422297
     - the released layout placed from release 2.2's registers, and delay
       cells of more delay for hold (dropped)
     - released +69.6 (flow, 1.0 GHz, extracted before the hold ECO)
     - 0
     - +9.6 (flow, FF)
     - 0
     - 0 router
     - 6,720 released, 6,790 with the delay cells
   * - `39 <39_release_2_3.rst>`_
     - 0bd0306
     - ``make release`` on a clean checkout (release 2.3): SIGNOFF PASS
       with the release bars on all four configurations, the derivative's
       ``make handoff`` failed at SS
     - released +69.5 (1.0 GHz), +146.6 (900 MHz); portrait +91.9, +174.3
     - 0
     - +8.2 (FF), portrait +7.6
     - 0
     - 0 router, 0 counted at sign-off
     - 6,720 released, 6,704 portrait
   * - `40 <40_insertion_eco.rst>`_
     - 617fb65
     - the released layout with the insertion ECO: core_clk's latest
       register at SS 5.97 ps before release 1.1's views (29.30 before)
     - released +69.5 (1.0 GHz), +147.1 (900 MHz)
     - 0
     - +8.2 (FF)
     - 0
     - 0 router, 0 counted at sign-off
     - 6,722 released
   * - `41 <41_release_2_4.rst>`_
     - e3d0c9e
     - ``make release`` on a clean checkout (release 2.4), its sign-off
       steps resumed after the disk filled: SIGNOFF PASS with the release
       bars on all four configurations, the derivative's ``make handoff``
       failed at SS
     - released +69.5 (1.0 GHz), +147.1 (900 MHz); portrait +91.9, +174.3
     - 0
     - +8.2 (FF), portrait +7.6
     - 0
     - 0 router, 0 counted at sign-off
     - 6,722 released, 6,704 portrait

Slack is setup at SS in ``func``, with ideal clocks before the clock tree
(runs 01 to 03), extracted in the flow after routing (run 04) and from the
sign-off command (runs 05 to 07, 09 to 11 and 13 to 17). The cell area of
runs 16 and 17 leaves out the 47.8 um2 of spare cells, and that of runs
19 and 20 includes them, since the ECO uses some, as do runs 21 to 25.
From run 21 on, slack is at 1.0 GHz unless marked, and run 24's is the
flow's own extraction.
