Run 03: placement of commit bc9a8cc in CI
=========================================

The CI sequence (``make ci``) on a clean checkout of commit bc9a8cc, with the
banks placed as crossbar pairs across the channel and 11 scan chains. It took
11 minutes 27 seconds and passed every step.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 39,649 (7,020 registers), 8,222 um2 with macros
   * - placed cells, cell area
     - 43,172, 6,303 um2
   * - die, start utilization
     - 158.00 x 105.30 um, 52.01%
   * - scan chains
     - 9 of 640 to 641 on ``core_clk``, 2 of 624 on ``reg_clk``, 2.2% apart
   * - strap share
     - M6 14.6% (235 of 1,612 tracks), M7 14.5% (354 of 2,435)
   * - WNS / TNS at SS, ideal clocks, no timing repair
     - -28.3 ps / -243 ps
   * - equivalence, placed netlist against the RTL
     - equivalent, with ``scan_en`` held at 0
   * - early sign-off on the placed DEF
     - PARTIAL with no failure (lock, placement taps, sdc, constrained,
       exceptions)
   * - floorplan and scan check
     - 21 of 21 passed, 3 bad inputs rejected

The worst paths now run from the redirect thread register into the valid
bits of thread 20::

    Startpoint: u_return.target_thread[3]
    Endpoint: u_threads.gen_thread[20].valid[1]     -28.3 slack (VIOLATED)

This is within the 55 ps asked of the trial netlist. The redirect register
still drives both the thread table and the select stage, and the next RTL
step, if the clock tree and routing take the margin, is a register copy per
load.
