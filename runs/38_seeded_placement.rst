Run 38: the released layout placed from release 2.2's registers
================================================================

The netlist of run 36 (commit 1ecf336's RTL, 39,015 cells, 7,000 registers)
laid out again on the released outline by the flow of commit cf41c09, with
one change at a time, each to the final database. Cell areas include the
spares and the hold buffers, counted by master and instance name on each
stage's database. Slacks are setup at SS under the 1.0 GHz constraints and
hold at FF, from the flow's own timer.

The cause
---------

Run 36 found the placement to be the cause of the area: the flow's first
solution put the thread table north of the read stage, and the selection
and the decode slots some 35 um east of the bank array, so that the bank
addresses and the read data crossed that distance. Placed centres of the
units (um) on the place stage's DEF:

.. list-table::
   :header-rows: 1

   * - unit
     - flow's own start (cf41c09)
     - seeded start (a422297)
   * - decode slots (``gen_slot``)
     - (107.6, 36.1)
     - (75.7, 44.4)
   * - selection (``u_select``)
     - (106.3, 44.9)
     - (82.5, 70.0)
   * - thread table (``u_threads``)
     - (85.4, 70.7)
     - (97.0, 40.8)
   * - registers (``u_regs``)
     - (86.8, 22.8)
     - (109.9, 62.8)

Run 36 gave release 2.2's centres as (74, y) for the decode slots and
(83, 72) for the selection.

Attempt 1: delay cells of more delay for hold
---------------------------------------------

Of the 1,696 hold buffers (109.1 um2), 1,216 hold the ports to release
1.1's arcs. HB3xp67 and HB4xp67 give 280 and 309 ps of delay per um2 at
FF against 214 for HB1xp67, and the repair takes the buffer of the best
ratio. With both added to the hold cells (flow/setup.tcl, not committed):

- hold buffers 1,387 for 98.0 um2 (11.1 um2 less);
- the route stage's repair took more, since the longer delay cells landed
  on setup paths: rebuffers 426.5 um2 against 409.8, and 56.1 um2 of
  resized cells against 36.0;
- cell area 6,789.8 um2, 9.5 um2 more, and setup +17.2 ps extracted
  against +32.4.

Dropped: it treats the hold buffers, not the placement.

Attempt 2: a placement seed
---------------------------

Global placement starts from each register's and clock gate's place in
release 2.2's placement, the place stage of commit 5388da8 (the last before
the mends), and every other cell from the mean of its nets' started cells
(``flow/placement_seed.tcl``, ``scripts/placement_seed.py``, commit
a422297). 7,046 cells were seeded, 31,785 started from their nets in 12
rounds and 175 at the core's centre (nets of more than 16 pins place
nothing).

.. list-table::
   :header-rows: 1

   * - figure
     - flow's own start
     - seeded start
   * - place stage: worst setup, total
     - -88.8 ps, -23,105.3 ps
     - -34.9 ps, -236.7 ps
   * - place stage: cells, area
     - 44,229, 6,438.8 um2
     - 43,755, 6,419.5 um2
   * - global route before repair: setup
     - -132.4 ps
     - -7.0 ps
   * - global route after repair: setup, overflow
     - -44.8 ps, 0
     - +42.2 ps, 0
   * - extracted after routing, before the hold ECO: setup, hold at FF
     - +32.4 ps, +4.5 ps
     - +69.6 ps, +0.5 ps
   * - final database after the hold ECO: setup, hold at FF
     - not read in this run
     - +53.1 ps, +9.6 ps
   * - router violations
     - 0
     - 0
   * - hold buffers
     - 1,696 (109.1 um2)
     - 1,737 (108.5 um2)
   * - repair buffers and resized cells
     - 4,960 (409.8 um2), 343 (36.0 um2)
     - 4,067 (347.2 um2), 447 (50.1 um2)
   * - clock tree buffers
     - 608 (119.0 um2)
     - 634 (125.8 um2)
   * - cell area
     - 6,780.3 um2
     - **6,720.1 um2**

The seeded layout is 13.8 um2 under the limit of 6,733.9 um2. It was
built twice, in a scratch tree and in the checkout (a422297), with the
same area and slacks; ``make placement-seed`` wrote the seed again from
5388da8 identical to the one committed. The derivative names no seed, and
its final DEF is unchanged. The layout picture in the README is this
layout's.

Not run: a seed for the derivative, which meets its limits without one, a
seed of unit centres instead of registers, and a functional ECO on release
2.2's routed database, which the seed made unnecessary.
