Run 11: release 1.0 from a clean checkout
=========================================

This is the release run of release 1.0. A fresh clone of commit 0b47f54,
the last change of the RTL, bench or flow, with an empty build folder ran
``make release``: synthesis, the seven-layer
set-up and every layout stage to GDS, the full sign-off in both modes at
every corner with the sign-off command's release bars, compared with the
record of run 09, and then every own step of ``make signoff``. Nothing was
reused from an earlier build. The run took 64 minutes in all, with CI of the
same commit beside it for its first 13 minutes: GDS was ready after
6 minutes, the sign-off command took 49 minutes at ``-j 6``, and the own
steps 9 minutes. CI of commit 0b47f54 passed all 12 steps in 12 minutes 28
seconds on a clean clone.

The verdict line::

    SIGNOFF PASS decode_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``frozen``, ``rebuilt`` and ``levels`` have nothing to judge in a flat block
with no committed views, and ``antenna`` has no rule to check, since the
kit's technology LEF carries none. The record check passed on all 17
figures, and the goals on all 4 (both bench figures, the die area and the
cell count). Every own step passed:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - floorplan and scan check
     - 21 of 21, and its 3 bad inputs rejected
   * - reset simulation of the synthesized netlist
     - 84 cycles checked, no unknown control output
   * - SLVT share, strap share, GDS layers
     - 3.3%; M6 10.3%, M7 10.3%; no shape on V7 to V9 in 177 cells
   * - bad inputs of the own checks (scan shift, reset, SLVT, straps, GDS)
     - 11 of 11 rejected
   * - drop estimate of the flow, activity 0.2, 3.5 mW per SRAM
     - 2.20% on VDD, 1.53% on VSS (68.3 mW)
   * - cell report
     - no cell without a load, no tie cell; 3,625 hold buffers
   * - timing excerpts
     - every class's slack equal to the sign-off slack at its endpoint,
       the paths through the SRAM aside (``10_timing_func_ss.txt``,
       ``10_timing_func_ff.txt``, equal in both runs)
   * - scan shift through the 11 chains of the final netlist
     - SCAN SHIFT PASS
   * - hand-off views and their checks
     - every check passed: constraints equal to the final database's timing
       in both modes at SS and FF with no unconstrained endpoint, Liberty
       arcs within 0.2 ps of flat timing at every probe path and corner, the
       abstract equal to the DEF and GDS in outline and 808 signal pins,
       both netlists equal to the DEF, no shape above M7
   * - hand-off checks on bad inputs
     - 16 of 16 rejected

Figures
-------

Commit 0b47f54 changes only the bench against run 10's commit, and the
final DEF is byte for byte the DEF of runs 09 and 10, so every layout figure
equals theirs (see ``09_frozen_outline.rst`` for the figures against release
run 07). In short:

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
   * - setup at SS / TT / FF in ``func``
     - +103.4 / +231.6 / +283.1 ps
   * - hold at SS / TT / FF
     - +12.4 / +7.9 / +6.0 ps
   * - standard cells after routing / hold buffers
     - 48,431 / 3,625
   * - power at the workload (TT) / static IR drop VDD, VSS
     - 62.28 mW / 0.94%, 0.91%
   * - die
     - 158.004 x 105.300 um, 16,637.8 um2

The worst setup path at SS runs inside decode slot 1 (its decode mode
register to the operation register), and the worst hold path at FF is the
input path from ``stall_mask[25]``.

The flow's own drop estimate rose from 1.28% and 1.18% (run 08) to 2.20%
and 1.53%. It loads every cell at a set activity of 0.2 rather than the
workload's, and the sign-off analysis with the workload's activity gives
0.94% and 0.91%. The cause of the rise was not traced.

What was not run, and what stays open
-------------------------------------

- Mutants: 30 of 30 (all) and 19 of 20 (control). The survivor is 101,
  listed with its argument in ``07_release_1_0.rst``. The credits run's
  new checks catch 102 and the threads run's dead write-back phase catches
  18 (commit 0b47f54).
- The 10 mutants that the sign-off command sets aside by rule (a RAM's idle
  pins, unused reads, the order of words, scan mode) were not judged.
- Equivalence compares with ``scan_en`` held at 0, so the scan outputs are
  compared by the scan shift simulation only.
- DRC ran on 36 of the die's 176 windows, as the sign-off command draws
  them.
