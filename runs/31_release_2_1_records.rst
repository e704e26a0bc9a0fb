Run 31: release 2.1's records made current
==========================================

Release 2.1's layout was built again on a fresh machine from a checkout of
commit 050414b (``make gds``, 10 minutes) and signed off at both grades
(``make signoff-run-1g`` and ``make signoff-run``). The final DEF's sum is
``518c9ede8c93...``. Both runs give every figure that run 30 and the
``--record`` runs on acee8c1 gave, to the last digit (setup +54.438 and
+105.438 ps, hold +7.645 ps, power 63.949 and 60.442 mW, cell area
6,690.43 um2), so the layout is the released one.

Both verdicts are SIGNOFF FAIL, and that is expected. The lock item fails
because the lock now holds the derivative's two limits files, which a
checkout of release 2.1 lacks::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 2 of 9 locked files are missing or changed: signoff/decode_cluster_portrait.limits.toml, signoff/decode_cluster_portrait_1g.limits.toml

The rebuilt item fails because that checkout's build folder held no views,
which were not written there. Every other check passed, 29 of 29.

Figures that no record of release 2.1 gave
------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz
     - 1.0 GHz
     - source
   * - placed cells
     - 46,228
     - 46,228
     - sign-off ``placed_cells``
   * - static IR drop, 3.5 mW a bank
     - 0.94%
     - 0.98%
     - sign-off ``ir_drop_pct``
   * - SLVT share of the cells
     - 7.3% (3,377 of 46,228)
     - same layout
     - ``scripts/check_vt_share.py``
   * - straps, share of M6 and M7 tracks
     - 14.6% and 14.5% with the wide-metal spacing, 10.3% and 10.3% by width
     - same layout
     - ``reports/pdn.rpt``, ``scripts/check_straps.py``
   * - starting utilization
     - 51.93%
     - same layout
     - ``reports/floorplan.rpt``

Arcs moved against release 2.0's views
--------------------------------------

``make views compare-views-2.0`` on the layout rebuilt by the scripts of
commit 2144718, which read a layout file (the same final DEF byte for
byte, at every stage), lists every arc of
release 2.1's views that moved by more than 1% and 0.5 ps from release
2.0's (c472ddc). The abstract is equal byte for byte. This is the list that
run 30's release log held.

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

The comparison with release 1.1's views (``make compare-views``) passes: no
hold-side arc is worse and the abstract is kept.
