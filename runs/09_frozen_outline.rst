Run 09: the frozen outline and the new record
==============================================

Run 08 left two faults of the flow. The floorplan script sized the die for
52% utilization of the netlist, so the window count fix grew it past the
outline frozen at RTL freeze, and with the outline fixed the scan reordering
of the clock tree stage could not trace chain 5, because placement repair
had put a buffer between two of its flops.

Fixes
-----

- The scan reordering (``flow/scan_restitch.tcl``) now follows buffers
  between two flops of a chain, up to four deep. After the restitch it
  removes every such buffer left with no load and runs ``repair_design``,
  since the new order moves scan loads between flop outputs. On this layout
  it found two buffers inside chains, and both keep functional loads
  (commit afaf838)::

      chain_buffers 2 removed 0

- The floorplan script sets the die to 158.004 x 105.300 um, the outline
  frozen at RTL freeze, and derives the core from it. Start utilization is
  now 52.24%, inside the floorplan check's 52 +- 0.5% (commit 0fca2f7).

The run
-------

A clean clone of commit 0fca2f7 with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--record`` in 65 minutes. Every stage was built
from synthesis to GDS, the sign-off command ran in both modes at every
corner with ``-j 6``, and every own step passed. The sign-off's only miss
was the row of ``signoff/pending`` that run 08 had left for the outline::

    FAIL  goals        4 of 5 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row decode_cluster:goals:die_area_um2: remove the row
    PASS  faults       18 of 18 items passed, 816 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL decode_cluster (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, record

The die goal itself passed (16,637.8 um2), so the row is removed and the
written record is committed (commit a1dfb05). The verdict with the release
bars and the new record is run 10.

Figures
-------

Sign-off figures, against release run 07 (before the RTL fix):

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 09
   * - setup at SS / TT / FF in ``func``
     - +82.5 / +222.8 / +275.5 ps
     - +103.4 / +231.6 / +283.1 ps
   * - hold at SS / TT / FF
     - +16.0 / +7.9 / +3.5 ps
     - +12.4 / +7.9 / +6.0 ps
   * - port register skew
     - 23.3 ps
     - 17.7 ps
   * - synthesized cells (sign-off count)
     - 39,641
     - 40,112
   * - standard cells after routing
     - 47,557
     - 48,431
   * - cell area without macros
     - 6,764.2 um2
     - 6,854.7 um2
   * - wire length
     - 484,915 um
     - 462,457 um
   * - power at the workload (TT)
     - 62.41 mW
     - 62.28 mW
   * - static IR drop, VDD / VSS
     - 0.93% / 0.91%
     - 0.94% / 0.91%
   * - SLVT share
     - 5.7%
     - 3.3% (1,595 of 48,431)
   * - strap share of M6 / M7
     - 10.3% / 10.3%
     - 10.3% / 10.3%
   * - hold buffers in the final database
     - 3,251
     - 3,625
   * - mutants, all / control
     - 30 of 30 / 19 of 20
     - 29 of 30 / 18 of 20

The setup and hold figures moved beyond the record's 2% with the new
netlist and layout, so the record was written again. The worst setup path
at SS is now inside a decode slot (``gen_slot[1].u_slot.decode_mode[1]`` to
``result_operation[28]``), and the worst hold path at FF is the port path
from ``stall_mask[25]``. The hold buffers by class (``make cell-report``), against run 06, whose
layout run 07 rebuilt exactly:

.. list-table::
   :header-rows: 1

   * - class
     - run 06
     - run 09
   * - scan hop into SI, timed in ``shift``
     - 639
     - 695
   * - into an SRAM pin
     - 330
     - 754
   * - between ``core_clk`` and ``reg_clk``
     - 1,350
     - 1,296
   * - port paths
     - 748
     - 565
   * - functional, one clock
     - 184
     - 315
   * - total (after the tree / after global route)
     - 3,251 (2,543 / 708)
     - 3,625 (2,857 / 768)

The growth is at the SRAM inputs (write data from the fill engines, and
addresses and enables from thread select). Its cause was not traced in
this run. The 374 more buffers are 0.8% of the placed cells, and power
fell.

The hand-off constraints, timed with the flow's extraction, read setup at
SS 23.3 ps below the sign-off figure (tolerance 30 ps) and hold 4.2 ps
above it (tolerance 5 ps).

What was not run
----------------

- The release bars, which need the committed record (run 10).
- Mutants 18 and 102 survive on this bench, as in run 08. Their new cases
  came after this run.
