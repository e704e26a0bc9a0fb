Release history
===============

Each release of the decode cluster is built by ``make release`` on a clean
checkout of its own commit, and each was compared with the release before
it. The releases and their commits are:

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - release run
   * - 1.0
     - 0b47f54
     - 11
   * - 1.1
     - deef3af
     - 14
   * - 1.2
     - d1d55d3
     - 17
   * - 1.3
     - 96c5905
     - 20 (release 1.2 and its ECO)
   * - 2.0
     - c472ddc
     - 25 (one layout for both grades, closed at 1.0 GHz)
   * - 2.1
     - 40828ee
     - 30 (power recovery by clock gating)
   * - 2.2
     - 62b4c1b
     - 34 (the portrait derivative beside release 2.1)
   * - 2.3
     - 0bd0306
     - 39 (the bank order and the selection at byte 14, both layouts laid
       out again, the released one placed from release 2.2's registers)
   * - 2.4
     - e3d0c9e
     - 41 (the released layout's insertion delay held to release 1.1's
       views, not signed off: the derivative's hand-off at SS)

``runs/index.rst`` lists every run with its commit. The sections below keep
the comparisons that the README carried at each release, newest first.

Release 2.4 against release 2.3
-------------------------------

Release 2.4 keeps release 2.3's RTL and derivative. The released layout
gets one clock buffer at the gate of the fill request registers from the
insertion ECO on the routed database, and the views are compared with
release 1.1's insertion delays edge by edge. Its records are
``runs/40_insertion_eco.rst`` (the cause, the stage and the record runs)
and ``runs/41_release_2_4.rst`` (the release run). Release 2.3 was not
signed off, for the derivative's hand-off at SS, and neither is 2.4, for
the same three comparisons.

.. list-table::
   :header-rows: 1

   * - figure (released layout)
     - 2.3
     - 2.4
   * - core_clk latest insertion at SS against release 1.1's views, rising
       edge (ps)
     - -29.30
     - -5.97
   * - setup at SS, 1.0 GHz and 900 MHz (ps)
     - +69.5, +146.6
     - +69.5, +147.1
   * - hold at FF (ps)
     - +8.2
     - +8.2
   * - power outside the SRAMs, 1.0 GHz (mW)
     - 13.145
     - 13.145
   * - cell area (um2, at most 6,733.9)
     - 6,720.1
     - 6,721.6
   * - hold buffers
     - 1,737
     - 1,761

The open items of release 2.3, listed below, stay open in release 2.4.

Release 2.3 against release 2.2
-------------------------------

Release 2.3 mends two faults of the selection and lays both layouts out
again from one synthesis. Its records are ``runs/35_handoff_constraints.rst``
(the derivative's hand-off constraints of release 2.2 compared with its
sign-off for the first time), ``runs/36_mends_layouts.rst`` (the layouts
and what was tried on the released one), ``runs/37_release_2_3.rst`` (the
first sign-off runs, in the working tree), ``runs/38_seeded_placement.rst``
(the released layout placed from release 2.2's registers) and
``runs/39_release_2_3.rst`` (the release run).

.. list-table::
   :header-rows: 1

   * - figure
     - 2.2 released, 1.0 GHz
     - 2.3 released, 1.0 GHz
     - 2.2 portrait, 1.0 GHz
     - 2.3 portrait, 1.0 GHz
   * - setup at SS (ps)
     - +54.4
     - +69.5
     - +90.3
     - +91.9
   * - hold at FF (ps)
     - +7.6
     - +8.2
     - +8.1
     - +7.6
   * - power outside the SRAMs (mW)
     - 13.104
     - 13.145
     - 13.245
     - 13.158
   * - cell area (um2, at most 6,733.9)
     - 6,690.4
     - 6,720.1
     - 6,684.9
     - 6,703.6
   * - hold buffers
     - 1,773
     - 1,737
     - 1,090
     - 778

At release 2.2 these items were open, and they stay open in release 2.3:

- The fault patch ``tests/faults/count_gate_drop_missed.patch`` ran on a
  short slice of the lockstep run and the locked bench only (seeds 0 to 19
  and 0 to 4), which both fail on it, while the bench's workload run passes
  every seed of the slice.
- SRAM clock gates were not tried, since the SRAM view charges clock power
  on every edge whatever the chip enable.
- No branch-by-branch tree change was made.
- The router's timer takes some conditional arcs of ``AO332x1`` and
  ``AO32x1`` faster than OpenROAD's on the same parasitics (run 27).
- Scan crossings between clock branches rose with release 2.1's gates.
- ``make power-baseline-cases`` runs in the release's own steps, not in CI.
- Of release 2.1's mutant survivors, 103 and 31 are bench gaps, as is mutant
  27 of draw 1, and the locked bench keeps the gaps that run 29 lists.
- The FENCE.I race stays specified as the RTL does it.
- The bench plants no fault for S6, and R7 and S5 are covered by layout and
  scan checks only.
- The released layout's flow carries margins on the ``reg_clk`` outputs
  found by builds rather than derived.
- The constraints check's setup tolerance of 30 ps, and the flow's own drop
  estimate at an activity of 0.2.

Release 2.2: the portrait derivative beside release 2.1
-------------------------------------------------------

Release 2.2 is commit 62b4c1b with the records that follow it. It adds a
second layout of release 2.1's netlist, the portrait derivative
``decode_cluster_portrait`` (105.300 x 157.950 um, fill port north, issue
and return south, AXI4-Lite, clocks and scan west), and leaves release
2.1's layout as it was: the changed scripts rebuild it byte for byte at
every stage. The derivative has its own hand-off contract, so its views are
compared with release 2.1's as a list.

The records of release 2.2 are:

- ``runs/31_release_2_1_records.rst``, release 2.1 rebuilt on a fresh
  machine, the figures that no earlier record gave and the arcs moved
  against release 2.0's views
- ``runs/32_portrait_floorplan.rst``, the derivative's floorplan at
  placement
- ``runs/33_portrait_route.rst``, the derivative routed and its
  ``--record`` runs
- ``runs/34_release_2_2.rst``, the release run of both layouts

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1, 900 MHz
     - portrait, 900 MHz
     - 2.1, 1.0 GHz
     - portrait, 1.0 GHz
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
   * - cell area, um2
     - 6,690.4
     - 6,684.9
     - 6,690.4
     - 6,684.9
   * - hold buffers
     - 1,773
     - 1,090
     - 1,773
     - 1,090
   * - views' minimum period at SS, core_clk, ps
     - 948.7
     - 920.0
     - 948.7
     - 920.0

The derivative's timing gains come with its outline: the thread table sits
in the two side strips and the channel, within reach of the select and the
slots, and its worst placed path was 33 ps better than the released
layout's on the same scripts (run 32). It gives back 0.13 to 0.14 mW
outside the SRAMs for 6.8% more wire and more SLVT cells. It needs 683
fewer hold buffers, since it holds no port to release 1.1's views.

Release 2.1 against release 2.0
-------------------------------

Release 2.1 is commit 40828ee with the records that follow it: one new
layout of the gated RTL behind release 2.0's outline, pins, pin order,
grades and hand-off contract. Release run 30 (``make release`` on a clean
checkout of 40828ee) built the layout once and ran the sign-off command
with its release bars on the 1.0 GHz configuration and then on the 900 MHz
one. Both gave SIGNOFF PASS (31 passed each, faults 27 of 27, record 18 of
18), and every own step passed, 23 of 23, in 76 minutes. ``--record`` was
run on each configuration of the same layout (commit acee8c1, the same
final DEF byte for byte), both SIGNOFF PASS, and ``runs/signoff.csv`` holds
both sets of figures.

The records of release 2.1 are:

- ``runs/26_baseline_2_1.rst``, release 2.0's clock power by unit, gate,
  branch and SRAM, and the candidate enables on the workload
- ``runs/27_room_2_1.rst``, the SRAM hold aim and port-arc margins set
  from their causes
- ``runs/28_gates_2_1.rst``, five routed attempts at the gates
- ``runs/29_function_2_1.rst``, equivalence, lockstep, regression and
  mutants
- ``runs/30_release_2_1.rst``, the release run with the timing excerpts and
  power groups of both grades

Release 2.1's figures below come from release run 30 (commit 40828ee) and
the ``--record`` runs (commit acee8c1). Release 2.0's come from run 25
(commit c472ddc) and run 26.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0, 1.0 GHz
     - 2.1, 1.0 GHz
     - 2.0, 900 MHz
     - 2.1, 900 MHz
   * - power outside the SRAMs, mW (target)
     - 15.16
     - 13.104 (at most 13.65)
     - 13.65
     - 11.794 (at most 12.28)
   * - total power with the SRAMs, mW
     - 66.007
     - 63.949
     - 62.294
     - 60.442
   * - setup at SS, ps (sign-off)
     - +51.1
     - +54.4
     - +102.1
     - +105.4
   * - hold at FF, ps (at least +6.0)
     - +8.1
     - +7.6
     - +8.1
     - +7.6
   * - cell area with spares, um2 (at most 6,733.9)
     - 6,733.9
     - 6,690.4
     - 6,733.9
     - 6,690.4
   * - hold buffers (at most 1,825)
     - 1,825
     - 1,773
     - 1,825
     - 1,773
   * - clock gates; registers behind a gate
     - 84; 4,765 of 7,020
     - 157; 6,312 of 7,020
     - 84; 4,765 of 7,020
     - 157; 6,312 of 7,020

Power outside the SRAMs fell 13.6% at each grade. At 900 MHz the
registers' clock pins fell from 5.168 to 3.680 mW and the tree buffers from
2.671 to 2.250 mW (``make power-groups``, ``runs/30_power_groups_*.txt``
beside run 26). By unit, the thread table went from 1,504 to 2,729 of 2,826
registers behind a gate and the fill port from 421 to 743 of 925, and the
other units stayed as they were (``runs/30_power_units_*.tsv``). The flow's
own extraction gives setup +42.7 ps at SS at 1.0 GHz and hold +8.7 ps at FF
(run 28).

What changed:

- RTL. Two clock gates a thread in the thread table, behind the clock gate
  wrapper: ``u_control_gate`` (29 bits of window and control state) and
  ``u_count_gate`` (``ahead`` and ``outstanding``). Each is enabled by the
  OR of every condition that writes its registers, the synchronous reset
  included, in their early forms (a wanted request with room, not the
  grant). They are open 14.2% and 23.3% of the workload's cycles.
- Synthesis. 9 gates are inferred from the enables of the line channel
  entries and the request address stage, none on the registers next to a
  port or on reg_clk, with at most 48 bits a gate.
- Flow. The hold ECO times the routed clock nets from the flow's own
  extraction instead of aiming 5 ps further at the SRAM pins (run 27). The
  port-arc margins on core_clk are 4 ps at SS and FF (from 9 and 5), the
  inferred gates' scan enable is tied to ``scan_en``, and the third spare
  row sits on the 11 grid cells of the largest thread-table share (534
  spares, as in release 2.0).
- Function. The gated netlist is proved against release 2.0's RTL (clock
  gates as enables), runs in lockstep with it on 13,200 runs without a
  difference, and passes the full regression (run 29).

Release 2.0 against release 1.3
-------------------------------

Release 2.0 is commit c472ddc, and its records are runs 21 to 25. Its
figures come from release run 25 and the ``--record`` runs on the same
layout, whose final DEF the release run rebuilt byte for byte. Release 1.3's come from its release run 20 (commit
96c5905).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.3
     - 2.0 at 1.0 GHz
     - 2.0 at 900 MHz
   * - setup at SS, ``func``
     - met
     - +96.4 ps at 900 MHz; -14.6 ps at 1.0 GHz (STA, run 21)
     - +51.1 ps
     - +102.1 ps
   * - setup at SS, ``shift`` (100 MHz)
     - met
     - +4,141.6 ps
     - +4,254.2 ps
     - +4,254.2 ps
   * - setup at SS in the flow's own extraction
     - met at 1.0 GHz
     - 
     - +44.0 ps
     - 
   * - hold at FF, both modes, beside the flow's 8 ps margin
     - at least +6.0 ps
     - +7.7 ps
     - +8.1 ps
     - +8.1 ps
   * - minimum period of the views, ``core_clk`` at SS (TT, FF)
     - at most 1.000 ns
     - 1,033.7 ps
     - 943.1 ps (699.7, 566.3)
     - (the same views)
   * - ``reg_clk`` minimum period, worst corner
     - at most 2.000 ns
     - 1,135.1 ps
     - 1,126.2 ps
     - 
   * - input hold against release 1.1's views
     - none worse
     - at least 4.3 ps better, with two spare buffers
     - at least 6.6 ps better (SS 9.2, TT 7.2, FF 6.6), no spare
     - 
   * - insertion delays against release 1.1's views
     - within 20 ps
     - within 15.3 ps
     - within 14.5 ps
     - 
   * - abstract
     - release 1.3's
     - 
     - equal byte for byte
     - 
   * - power at the grade's workload (outside the SRAMs)
     - within 10% of release 1.3 at 900 MHz
     - 62.12 mW (13.49 mW)
     - 66.01 mW (15.16 mW)
     - 62.29 mW (13.65 mW, +1.2%)
   * - standard-cell area, spares included
     - within 10% of 6,660.9 um2
     - 6,660.9 um2
     - 6,733.9 um2 (+1.1%)
     - 
   * - hold buffers (release 1.2: 1,613)
     - counted by class and stage
     - 1,613
     - 1,825
     - 
   * - static IR drop, VDD
     - within 3%
     - 0.93%
     - 0.98%
     - 0.94%
   * - SLVT share, straps on M6 and M7
     - at most 25%, 30% and 30%
     - 5.5%, 10.3%, 10.3%
     - 10.7%, 10.3%, 10.3%
     - 
   * - throughput, redirect latency
     - at least 3.8, at most 7
     - 3.92, 7
     - 3.92, 7
     - 3.92, 7
   * - synthesized and placed cells
     - about 50,000 placed
     - 39,931 and 46,855
     - 39,287 and 46,972
     - 
   * - starting utilization
     - 52%
     - 52.24%
     - 52.06%
     - 
   * - spares
     - listed in the hand-off
     - 468, 56 taken
     - 534, none taken, 11 islands with a third row
     - 

The power of release 1.3 comes from the same bench and workload, so the
900 MHz figures compare directly: 0.16 mW more outside the SRAMs, most of it
in the clock tree and registers of the new layout.

Targets at release 2.0
~~~~~~~~~~~~~~~~~~~~~~

The README's table of the specification's targets at release run 25
(commit c472ddc) was:

.. list-table::
   :header-rows: 1

   * - target (specification)
     - limit
     - measured
   * - core clock at SS, 0.63 V, 100 C
     - 1.000 ns (1.0 GHz grade), 1.111 ns (900 MHz grade)
     - setup +51.1 ps and +102.1 ps at SS, met in both modes (sign-off
       slack, 36 of 36 items at each grade)
   * - hold at FF, 8 ps uncertainty
     - met
     - +8.1 ps at FF at both grades
   * - register clock
     - 2.000 ns or 2.222 ns, related to the core clock
     - met at sign-off
   * - modes ``func`` and ``shift``
     - both sign off
     - slack, clocks, sdc, constrained and exceptions pass in both, at both
       grades
   * - port budgets
     - fill 550 and 610 ps, return 405 and 445 ps, issue 355 and 390 ps,
       AXI4-Lite 1.0 and 1.1 ns
     - met from the mean clock arrival at SS and FF at both grades
   * - routing layers
     - M1 to M7
     - no layer or via above M7 in the set-up, the layout or the GDS
   * - strap share of M6 and M7
     - at most 30% each
     - 10.3% and 10.3% of the tracks (``scripts/check_straps.py``)
   * - SLVT share
     - at most 25% of instances
     - 10.7% (5,017 of 46,972 cells, spares included)
   * - static IR drop, 3.5 mW per SRAM
     - within 3%
     - 0.98% at the 1.0 GHz workload (66.0 mW), 0.94% at 900 MHz (62.3 mW)
   * - placed cells
     - about 50,000
     - 46,972 standard cells, 534 spares among them, at ``THREADS`` = 32
   * - outline, frozen at RTL freeze
     - 158.004 x 105.300 um
     - 16,637.8 um2 (goal ``die_area_um2``)
   * - shapes on V7 and above in the GDS
     - zero
     - zero (``scripts/check_gds_layers.py``)

How the layout closes at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's routed layout, timed at the 1.0 GHz constraints, missed setup
at SS by 14.6 ps on the thread table's redirect cone (51 endpoints), 6.6 ps
in the thread select and 9.3 ps into the SRAM addresses, and met everything
else (run 21, ``runs/21_classes_release_1_3.txt``, from ``make
timing-classes``, which times a sign-off run's layout at every mode and
corner under the 1.0 GHz constraints and classes every endpoint). Release
1.3's RTL, synthesized and laid out for 1.0 ns with release 1.3's flow, met
every class (+63.7 ps at sign-off), so no RTL change was needed for the
clock. Two RTL changes were tried and not taken, each run in lockstep with
release 1.3's RTL:

- the redirect target decoded at its input register (run 22), which gave
  +16 ps on its own class and nothing on the limiting one
- the fill line's pin register on clock gates (run 24), which lengthened
  the clock trees past the 20 ps that the chip allows

The work went into the flow (run 24):

- Port arcs per edge and slew. Each input is held to release 1.1's views
  for rising and falling data at three pairs of data and clock transitions
  (``constraints/port_arcs_release_1_1_edges.tsv``, from
  ``flow/port_arcs.tcl`` on release 1.1's database). The old table of one
  figure a pin and corner let a new layout's input hold requirement grow by
  11.96 ps at SS on ``fill_valid``. Every input arc of release 2.0 is at
  least 6.6 ps better than release 1.1's, with no spare buffer.
- Hold repair against setup at SS. The delay cells that the inputs need at
  SS had landed on the D pins of the fill line's pin register, behind its
  enable mux, and the enable path fell to -8.7 ps. Hold repair now keeps the
  45 ps setup margin wherever its session times SS, the ports are held after
  the clock tree at FF and then at SS, and a fourth hold round mends SS
  slews that the FF round broke. The ECO rounds aimed 5 ps further at the
  SRAM clock pins, where sign-off read hold lower than the flow (release
  2.1 replaced this aim, run 27).
- Clock trees. The delayed start-gate branches of ``reg_clk`` are bounded
  18 ps past release 1.1's latest port register, because 25 ps gave reg_clk
  21.5 ps more insertion than release 1.1's views. The trees' matching lets
  ``reg_clk`` lead by up to 3 ps, since a root buffer moves a tree by 17 ps
  at SS and 9 ps at FF.
- Spares. The 11 islands over the thread table carry a third row of two
  AO22, two inverters and two NOR2, where release 1.3's fix emptied them.
- Synthesis for area. Synthesis at 1.0 ns with the balanced goal built 2%
  more cells, which started at 52.75% of the frozen core against the
  specification's 52%. The area goal meets the clock by the same estimate
  and starts at 52.06%.

Hold buffers and power of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make cell-report`` counts the hold buffers of the final layout by the path
that each repairs and by the stage that added it (``make signoff`` on the
layout of c472ddc). ``make hold-causes`` gives the clock arrivals behind
each class.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.2
     - release 2.0
     - by stage: tree, port FF, port SS, global route, ECO rounds
   * - scan paths
     - 288
     - 230
     - 169, 11, 4, 21, 25
   * - SRAM inputs
     - 18
     - 127
     - 50, 0, 0, 24, 53
   * - between the clocks
     - 43
     - 52
     - 12, 0, 0, 38, 2
   * - ports
     - 1,157
     - 1,302
     - 718, 410, 91, 2, 81
   * - functional
     - 107
     - 114
     - 35, 13, 0, 62, 4
   * - total
     - 1,613
     - 1,825
     - 984, 434, 95, 147, 165

The ports take 145 more than in release 1.2, for the per-edge hold contract
of the inputs at three pairs of transitions. The SRAM inputs take 109 more,
because the ECO rounds aimed 5 ps further at their clock pins, where
sign-off read hold lower than the flow.

Power by group at each grade's workload (``make power-groups`` and ``make
power-groups-1g``, TT, from each sign-off run's activity):

.. list-table::
   :header-rows: 1

   * - group (mW)
     - 900 MHz
     - 1.0 GHz
   * - clock tree buffers
     - 2.671
     - 2.969
   * - clock gates
     - 0.063
     - 0.070
   * - registers (of it at their clock pins)
     - 5.999 (5.168)
     - 6.669 (5.747)
   * - hold buffers
     - 0.110
     - 0.123
   * - port buffers
     - 0.396
     - 0.440
   * - repair buffers
     - 1.490
     - 1.654
   * - combinational logic
     - 2.918
     - 3.238
   * - spare cells
     - 0.000
     - 0.000
   * - outside the SRAMs
     - 13.648
     - 15.164
   * - SRAMs (Liberty at the workload, and 28 mW added by the limits)
     - 48.646
     - 50.843

Function of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's RTL is release 1.3's (``rtl/`` of commit 58cf428, which
folded release 1.3's fix into ``rtl/``), and the bench is the locked one,
release 1.3's bench byte for byte (run 23).

- The regression ran every bench run over Verilator seeds 0 to 999 and
  simulator seeds 0 to 99, and 13,200 of 13,200 passed
  (``runs/23_regression_release_2_0_rtl.tsv``).
- The mutants check's default draw and draws 1 to 3 gave 30 of 30 and 19
  of 20, 29 of 30 and 20 of 20, 29 of 30 and 20 of 20, and 30 of 30 and 20
  of 20. The survivors are 101 (a reset that a start makes redundant), 0 (a
  bit that no reader uses) and 27 (the fill request's payload while
  ``fill_req_valid`` is low, which the interface note leaves undefined). 27
  is a bench gap, kept because the bench is locked.
- The RTL changes tried for timing ran in lockstep (``make lockstep``)
  without a difference (runs 22 and 23). With no RTL change in the release,
  its own lockstep run would have compared equal RTL and was not run.
- Coverage passed its limits in the sign-off runs.

Spares
~~~~~~

36 islands stand on a 17.4 x 19.1 um grid over the core, clear of the banks,
the channel and the monitor keep-out (``flow/spares.tcl``). Each holds a
scan flop, two NAND2, two NOR2, an AOI21, an OAI21, an AO22 in place of a
2:1 mux (the library has none), two inverters, a buffer and its tie cells.
The 11 islands whose grid cell holds at least half thread table cells take a
third row of two AO22, two inverters and two NOR2, for 534 cells and
53.5 um2 in all. Inputs are tied, outputs open, and the flops' clocks are
tied low and kept off the chains. Release 2.1 keeps the same 534 spares
(run 28). ``make views`` writes the spare list for the hand-off, and
``doc/integration.rst`` says how a metal-only ECO uses it.

Hand-off views of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's abstract and Liberty views were committed in ``views/``
(release 2.1's have replaced them). ``make compare-views`` held the built
views to release 1.1's (commit 887b292) with no listed miss, and at commit
c472ddc ``make compare-views-1.3`` listed every arc that differed from
release 1.3's views (commit 96c5905) beyond 1% and 0.5 ps.

The largest change of each kind of hold-side arc against release 1.1's
views, from ``make compare-views`` on release 2.0's layout:

.. list-table::
   :header-rows: 1

   * - arc (worse is positive)
     - SS
     - TT
     - FF
   * - input hold requirement
     - -9.2 ps (``fill_thread[1]``)
     - -7.2 ps (``fill_thread[1]``)
     - -6.6 ps (``fill_addr[6]``)
   * - output minimum delay (a shorter one is worse)
     - -16.0 ps (``issue_op[90]``)
     - -11.1 ps (``issue_op[90]``)
     - -9.9 ps (``issue_op[319]``)
   * - ``core_clk`` insertion, min / max
     - +9.4 / -3.9 ps
     - +4.9 / -4.4 ps
     - +3.9 / -4.5 ps
   * - ``reg_clk`` insertion, min / max
     - +14.5 / +12.2 ps
     - +11.7 / +4.2 ps
     - +10.2 / +1.8 ps

Against release 1.3's views nearly every timing arc moved beyond 1% and
0.5 ps, as expected of a new layout (about 300 input hold, 300 input
setup and 600 to 650 output arcs at each corner). The list is
``build/handoff/reports/views_vs_release_1_3.rpt`` and its counts are in
``runs/25_release_2_0.rst``. The abstract is the same file.

Run times of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

CI passed all 15 steps that it then had in 10 minutes 32 seconds on a
clean clone of commit c472ddc, beside the release run (run 25). The commits
of release 2.0 after it changed only the documents and the run records.
``make release`` took 49 minutes on a clean checkout (run 25), one run at a
time.

Earlier releases and the lock
-----------------------------

An earlier release is rebuilt by ``make release`` on its own commit. Its
bench and limits were those of its day, and the lock has moved since. For
example, ``signoff run signoff/decode_cluster_eco.toml --only lock`` on a
checkout of 96c5905 fails on three locked files: the 1.0 GHz limits, which
it lacks, and the two bench files, which release 1.3 kept as a patch. A
sign-off of an earlier checkout against today's lock therefore ends in
SIGNOFF FAIL on the lock check alone, as far as that check goes, and its
other checks judge what that checkout built. Since the lock took the
portrait derivative's limits, this holds for release 2.1 as well.
