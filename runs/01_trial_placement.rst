Run 01: trial placement of the first RTL
========================================

The first complete RTL (commit 5cc5caa, then with 14 scan chains) was
synthesized at the slow corner and taken through floorplan, pins, power grid,
scan swap, a first global placement, scan stitching and detailed placement.
Clocks were ideal, with the functional constraints (5% derates, 30 ps setup
uncertainty). No timing repair ran after placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - about 40,100 (5,515 um2)
   * - placed cells (no taps, no macros)
     - 43,451 (6,318 um2)
   * - die
     - 158.06 x 105.84 um, start utilization 51.99%
   * - flops
     - 5,768 on ``core_clk``, 1,248 on ``reg_clk``, 4 synchronizer flops
   * - strap share
     - M6 14.5%, M7 14.5% of the tracks
   * - WNS / TNS (``core_clk``, SS)
     - -70.6 ps / -6.17 ns, 416 failing endpoints
   * - WNS (``reg_clk``)
     - +527 ps

The worst paths::

    Startpoint: u_return.target_thread[3]
    Endpoint: u_threads.gen_thread[11].eligible_flag      -70.6 slack (VIOLATED)
    Endpoint: u_threads.gen_thread[2].eligible_flag       -62.0
    Endpoint: u_select.gen_slot[0].control_pc[27]         -52.4

Diagnosis
---------

Both path groups start at the redirect thread register, whose output drives
the thread table's 32:1 mux and the select stage's redirect mask (clock to
output 145 ps at 13 fF). In the thread table, the keep decision of a
redirect was a 28-bit three-operand subtraction that synthesis built from
full adders, followed by the window compare and the hit check into every
thread's eligibility, about 30 levels. In the select stage, the rank of each
requesting bank was a sum of request bits, again built from full adders,
ahead of the slot assignment mux. Both are logic depth, not wire.

The scan chains could not be balanced: 12 core chains of 481 and 2 register
chains of 624 are 24.5% apart.

Fix
---

- The redirect thread register is duplicated for the two loads, the keep
  decision is rebuilt as equality compares on the upper line bits with small
  arithmetic on the low bits, and the bank rank becomes a saturating
  thermometer count (run 02).
- The scan port list moves to 9 core and 2 register chains (641 and 624,
  2.2% apart).
- The banks are placed as crossbar pairs across the channel (even banks
  west, odd banks east).
