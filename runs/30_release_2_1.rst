Run 30: release 2.1
===================

``make release`` on a clean checkout of commit 40828ee: one build of the
layout from synthesis to GDS, the hand-off views, their comparison with
release 1.1's and release 2.0's views, the sign-off command with its release
bars on the 1.0 GHz configuration and then on the 900 MHz one, each into its
own folder, and every own step on the layout. It started at 15:31:05 and
ended at 16:47:34 (76 minutes, one run at a time, with the regression and
the mutant draws of run 29 running beside it), and every own step passed,
23 of 23. The final DEF equals that of the ``--record`` runs (commit
acee8c1, ``runs/signoff.csv``) byte for byte.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - passed
     - not applicable
   * - ``signoff/decode_cluster_1g.toml`` (1.0 GHz)
     - SIGNOFF PASS, release bars
     - 31, faults 27 of 27, record 18 of 18
     - frozen, antenna (no rules in the kit), levels
   * - ``signoff/decode_cluster.toml`` (900 MHz)
     - SIGNOFF PASS, release bars
     - 31, faults 27 of 27, record 18 of 18
     - frozen, antenna, levels

Figures against release 2.0 (run 25)
------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0, 1.0 GHz
     - 2.1, 1.0 GHz
     - 2.0, 900 MHz
     - 2.1, 900 MHz
   * - power outside the SRAMs, mW (goal)
     - 15.16
     - 13.104 (at most 13.65)
     - 13.65
     - 11.794 (at most 12.28)
   * - total power with the SRAMs, mW
     - 66.007
     - 63.949
     - 62.294
     - 60.442
   * - setup at SS, ps
     - +51.1
     - +54.4
     - +102.1
     - +105.4
   * - hold at FF, ps
     - +8.1
     - +7.6
     - +8.1
     - +7.6
   * - cell area with spares, um2
     - 6,733.9
     - 6,690.4
     - 6,733.9
     - 6,690.4
   * - synthesized cells
     - 39,287
     - 38,837
     - 39,287
     - 38,837
   * - wire length, um
     - 460,961
     - 453,980
     - 460,961
     - 453,980

Power outside the SRAMs fell 13.6% at each grade. The sign-off command's
figures are those above; the flow's power groups of the same layout and
workload are ``runs/30_power_groups_900m.txt`` and
``runs/30_power_groups_1g.txt`` (written by ``make power-groups``, TT with the
sign-off run's activity and parasitics), and the clock pins by unit are
``runs/30_power_units_*.tsv`` beside run 26's ``runs/26_baseline_units_*.tsv``.

Clock network at 900 MHz, mW (``make power-groups``):

.. list-table::
   :header-rows: 1

   * - part
     - release 2.0 (run 26)
     - release 2.1
   * - register clock pins
     - 5.168
     - 3.680
   * - clock tree buffers
     - 2.671
     - 2.250
   * - clock gates
     - 0.063
     - 0.128

Registers behind a gate by unit (``make power-baseline``): u_threads 1,504
of 2,826 to 2,729 of 2,826; u_fill 421 of 925 to 743 of 925; the other
units unchanged; 4,765 of 7,020 to 6,312 of 7,020.

Timing excerpts
---------------

``make timing-excerpts`` on the sign-off run's database and parasitics:
``runs/30_timing_func_1g_ss.txt``, ``runs/30_timing_func_1g_ff.txt``,
``runs/30_timing_func_ss.txt`` and ``runs/30_timing_func_ff.txt`` (copied
from the release build's reports).

Hand-off
--------

- Abstract LEF equal to release 2.0's (views comparison: "keeps the
  abstract").
- Views against release 1.1's: PASS, no hold-side arc worse. Insertion at
  FF: core_clk max -5.73 ps, min +0.78 ps; reg_clk max +6.66 ps, min
  +7.59 ps.
- Minimum periods: core_clk 948.7 ps (SS), 706.2 ps (TT), 572.5 ps (FF);
  reg_clk 1,083.0 ps (SS), 774.3 ps (TT), 601.3 ps (FF).
- Views against release 2.0's: arcs that moved by more than 1% and
  0.5 ps, counted by ``make compare-views-2.0`` on the same layout rebuilt
  (run 31), since the release log is not kept:

  .. list-table::
     :header-rows: 1

     * - corner
       - input hold
       - input setup
       - output delay
       - clock tree paths
       - pulse width
       - minimum period
     * - SS
       - 307
       - 308
       - 809
       - 2
       - 2
       - 1
     * - TT
       - 297
       - 309
       - 778
       - 4
       - 2
       - 1
     * - FF
       - 304
       - 305
       - 737
       - 3
       - 2
       - 2

  The views are committed in ``views/``.
- Reset simulation of the final netlist from unknown state: RESET KNOWN
  PASS. Scan shift through every chain of the final netlist: PASS.
