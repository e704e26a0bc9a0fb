Run 37: sign-off of release 2.3
===============================

``make release`` in the working tree on commit 01caf40 with
``--record`` added, then, after the fixes below, the sign-off command with
``--record`` on each of the four configurations on commit 98346ed, beside
each other (``-j 3`` each), from the final DEFs of run 36. None of these
runs was made on a clean checkout.

First pass
----------

Every layout check passed on all four configurations. Three things failed:

- ``faults``, on the count gate fault: its command, ``make
  equiv-release``, failed without the fault. The proof of the netlist
  against release 2.0's RTL ended INCONCLUSIVE on the bank pointer, which
  is a change of behaviour. The reference RTL of that proof and of the
  paired proof now takes the release's RTL diff first, as the lockstep
  run does. Both proofs give EQUIVALENT again, and each still fails on the
  count gate fault (NOT-EQUIVALENT and INCONCLUSIVE with 128 differing
  points).
- ``enable-monitor``: the decode slot's new gate of the top halfword was
  not in the monitor's list. It is now listed, and the monitor passes.
- ``record`` on the released layout: power outside the SRAMs 13.574 mW
  against the recorded 13.104 mW at 1.0 GHz, and wire length 502,560 um
  against 453,980 um. The layout is new (run 36), so the figures were
  recorded again. The sign-off command refuses ``--release`` with
  ``--record``, so the record runs are plain runs.

The released layout's hand-off passed: every constraints file of both
grades agrees with its sign-off report. The derivative's failed on one
comparison:

::

    hold_wns hand-off    24.72 signoff    18.74 difference   5.98 tolerance_ps 5.0 FAIL

That is hold at SS under the 1.0 GHz constraints, with 6.0 ps more in the
flow's extraction than in sign-off, where the step allows 5 ps. Setup and
the other corners agree. The tolerance was kept, and the miss is listed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - released, 900 MHz
     - released, 1.0 GHz
     - portrait, 900 MHz
     - portrait, 1.0 GHz
   * - setup at SS (ps)
     - +105.7
     - +34.7
     - +174.3
     - +91.9
   * - hold at FF (ps)
     - +8.3
     - +8.3
     - +7.6
     - +7.6
   * - power outside the SRAMs (mW)
     - 12.224
     - 13.574
     - 11.850
     - 13.158
   * - total power (mW)
     - 60.904
     - 64.455
     - 60.623
     - 64.142
   * - cell area (um2)
     - 6,780.3
     - 6,780.3
     - 6,703.6
     - 6,703.6

The bench gave 3.91 operations a cycle and a redirect latency of 7 cycles
on all four.

Record runs
-----------

- ``decode_cluster_1g``: SIGNOFF PASS, 30 passed, record written.
- ``decode_cluster``: SIGNOFF PASS, 30 passed, record written.
- ``decode_cluster_portrait``: SIGNOFF PASS, 30 passed, record written.
- ``decode_cluster_portrait_1g``: every check up to ``goals`` passed (30
  groups). The run was then killed during ``faults`` (exit 137) with four
  runs beside each other, so it has no verdict and wrote no record. In the
  first pass the same layout's ``record`` passed (18 of 18), and its
  ``faults`` failed only on the count gate fault's proof, since mended.

Not run: the release bars after the record runs, the derivative's 1.0 GHz
run again, and a clean-checkout release run.
