Runs 13 and 14: release 1.1 from a clean checkout
=================================================

Release 1.1 carries the fix of the write-order fault that the regression
found (run 12) into the layout of release 1.0 as a functional ECO. Both runs
are ``make release`` on a fresh clone with an empty build folder: synthesis
of the release 1.0 RTL (the RTL of ``rtl/`` with the fault patch applied
back) and every layout stage to routing, the ECO stage with the RTL of
``rtl/``, finish and GDS, the full sign-off with the release bars, compared
with the record of run 09, and every own step.

``frozen`` now judges the ECO, so 31 checks pass where release 1.0 had 30.
``rebuilt`` and ``levels`` have nothing to judge in a flat block with no
committed views, and ``antenna`` has no rule to check. The record check
passed on all 17 figures, the goals on all 4, and the faults check on all
19 entries, the new one included.

Run 13 (commit becddb4) passed every check but one. The faults check
refused ``write_passes_queued_read.patch``, because its first line did not
say that it is a deliberate test bug; it ran the other 18 entries, and each
failed its run as it must. Commit deef3af changes only that line. Run 14 is
the release run on that commit. The two layouts come from the same inputs,
and their final DEFs are byte for byte the same. The routed base of both is
byte for byte the routed DEF of release run 11.

The verdict line of run 14::

    SIGNOFF PASS decode_cluster: 31 passed; not applicable: antenna, rebuilt, levels

Run 14 took 81 minutes in all, with run 13's last own steps beside it for
its first 8 minutes. Run 13 took 88 minutes beside the mutant draws and CI.

The ECO
-------

The stage compares the netlist written from the routed database with the
netlist synthesized from ``rtl/``. Of 7,600 register, macro and clock gate
inputs and outputs, 113 differed on the random patterns, and 25 more lie
downstream of a function that the routed netlist lacks, among them the
clock gate enables of ENABLE and of the START registers. Their cones were
copied in and the gates left without a load removed
(``build/flow/reports/eco_patch.rpt``)::

    endpoints 7600 compared, 0 only in the routed netlist
    endpoints differing 113
    new functions 140, nets downstream 173, endpoints taken as changed 25
    gates added 217 (48 inverters on routed nets)
    gates removed 181
    endpoints driven again 138

The repair of the patch added 8 buffers, and the router left no violation
and no antenna fault. The sign-off frozen check gives the change against
the routed database of release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
   * - cells added / removed
     - 225 / 181
   * - cells resized / moved
     - 0 / 0
   * - nets rerouted
     - 728
   * - ports, placement, pins, pin order, outline, clock tree
     - unchanged (the 181 removed cells are listed in ``[frozen]``)

The equivalence checker proves the patched netlist equal to the RTL of
``rtl/`` (``make equiv-eco``), and the sign-off equiv and rtl checks pass.
The first version of the stage, in a trial clean run before run 13,
matched nets by their signatures alone. It left the clock gate enables of 23
START registers unpatched, because the random patterns seldom met their
address, and both the sign-off equiv check (962 registers) and the
equivalence checker found the patched netlist not equal to the RTL.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (release 1.0)
     - run 14 (release 1.1)
   * - setup at SS / TT / FF in ``func``
     - +103.4 / +231.6 / +283.1 ps
     - +103.4 / +231.6 / +283.5 ps
   * - hold at SS / TT / FF
     - +12.4 / +7.9 / +6.0 ps
     - +13.1 / +7.9 / +6.4 ps
   * - standard cells / hold buffers
     - 48,431 / 3,625
     - 48,475 / 3,626
   * - cell area (no macros)
     - 6,854.7 um2
     - 6,854.3 um2
   * - wire length
     - 462,457 um
     - 464,360 um
   * - power at the workload (TT)
     - 62.28 mW
     - 62.29 mW
   * - static IR drop VDD, VSS
     - 0.94%, 0.91%
     - 0.94%, 0.91%
   * - flow's drop estimate, activity 0.2
     - 2.20%, 1.53%
     - 2.20%, 1.53%
   * - SLVT share
     - 3.3%
     - 3.3% (1,587 of 48,475)
   * - synthesized cells (``synth_cells``)
     - 40,112
     - 39,931 (the netlist of ``rtl/``, which the layout does not use)

Every figure stays within 2% of the record of run 09, so the record was not
written again. The worst setup path at SS is still inside decode slot 1, and
the worst hold path at FF is still the input path from ``stall_mask[25]``.

Own steps
---------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - floorplan and scan check
     - 21 of 21, and its 3 bad inputs rejected
   * - reset simulation of the synthesized and of the final netlist
     - RESET KNOWN PASS on both
   * - equivalence of the patched netlist with the RTL
     - EQUIVALENT
   * - SLVT share, strap share, GDS layers
     - 3.3%; M6 10.3%, M7 10.3%; no shape on V7 to V9 in 176 cells
   * - bad inputs of the own checks
     - 11 of 11 rejected
   * - cell report
     - no cell without a load; 3,626 hold buffers
   * - timing excerpts, the worst path of each class
     - every class's slack equal to the sign-off slack at its endpoint, the
       paths out of the SRAM aside (``14_timing_func_ss.txt``,
       ``14_timing_func_ff.txt``); the register block's classes moved with
       the patch (port axi in 605.3 to 462.7 ps, reg_clk register to
       register 1,355.7 to 1,324.1 ps at SS, against run 10's excerpts)
   * - scan shift through the 11 chains of the final netlist
     - SCAN SHIFT PASS
   * - hand-off views and their checks, and their bad inputs
     - every check passed (100 timing and Liberty comparisons within
       tolerance, the abstract equal to the DEF and GDS in outline and 808
       signal pins, both netlists equal to the DEF, no shape above M7); 16
       of 16 bad inputs rejected

What was not run
----------------

- The mutants check of the release run uses the default draw only. Draws
  1 to 3 were run on the same bench in run 12.
- The 10 mutants of the default draw that the sign-off command sets aside by
  rule were not judged.
- DRC ran on the windows that the sign-off command draws, not on the whole
  die.
