Run 41: release run of release 2.4
==================================

``make release`` on a fresh clone of commit e3d0c9e, with an empty build
folder, from 00:16 UTC. It built both layouts from one synthesis to GDS
(the released layout's final DEF equal byte for byte to run 40's, the
derivative's to run 39's), then ran each layout's steps beside the other's
and the RTL's steps beside both, with the sign-off command's release bars,
one sign-off run at a time under the lock (``-j 6``).

The disk filled during the third sign-off run, with the build of run 39
and older scratch builds on the same disk. Every check that wrote after
that failed with a write error: on ``decode_cluster_portrait_1g`` 7 fault
builds (``No space left on device``, SIGNOFF FAIL on faults), and on
``decode_cluster`` coverage, bench, routing, gatesim and macros (``Can't
write file``) before the run stopped. The older builds were removed, and the
steps from the failed runs on were run again on the same clone and build,
whose stages were all kept, since their inputs had not changed. The
released layout's steps ran again from its 900 MHz sign-off run on, after
views and both comparisons (19 of 19 passed, 2,859 s). The derivative's
steps ran again up to its sign-off runs, both sign-off runs were started
directly, nine minutes apart, so that their fault stages would not meet in
memory, and its last six steps followed. ``decode_cluster_1g`` (SIGNOFF
PASS, 31 passed) and the RTL's four steps had passed before the disk filled
and were not run again.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict (release bars)
     - checks
   * - ``decode_cluster_1g``
     - SIGNOFF PASS
     - 31 passed; frozen, antenna and levels not applicable (first pass)
   * - ``decode_cluster``
     - SIGNOFF PASS
     - 31 passed; the same three not applicable (resumed)
   * - ``decode_cluster_portrait_1g``
     - SIGNOFF PASS
     - 31 passed; the same three not applicable (resumed)
   * - ``decode_cluster_portrait``
     - SIGNOFF PASS
     - 31 passed; the same three not applicable (resumed)

``record``, ``faults`` (29 of 29) and ``goals`` (8 of 8) passed on all
four. The pending rows under keys without a colon left the verdicts
unchanged. The RTL's steps passed 4 of 4.

Figures
-------

The released layout's figures equal run 40's record runs, and its
``record`` check passed at both grades:

.. list-table::
   :header-rows: 1

   * - figure
     - released, 900 MHz
     - released, 1.0 GHz
   * - setup at SS (ps)
     - +147.1
     - +69.5
   * - hold at FF (ps)
     - +8.2
     - +8.2
   * - power outside the SRAMs (mW)
     - 11.832
     - 13.145
   * - total power (mW)
     - 60.524
     - 64.040
   * - cell area (um2)
     - 6,721.6
     - 6,721.6
   * - placed cells
     - 46,575
     - 46,575

The bench gave 3.91 operations a cycle and a redirect latency of 7 cycles.
The released layout has 1,761 hold buffers (limit 1,825) and 3,906 SLVT
cells of 46,575 (8.4%, limit 25%). Its views keep release 1.1's abstract
byte for byte, have no hold-side arc worse than release 1.1's, and state
minimum periods at SS of 946.9 ps on core_clk and 1,189.1 ps on reg_clk.
``make compare-views`` passed with each clock's insertion delay at the
rising edge within 20 ps of release 1.1's at SS and FF::

    ss core_clk latest   insertion rising edge: largest change  -5.97 ps at 0 ps (230.35 to 224.38), within 20 ps
    ss core_clk earliest insertion rising edge: largest change  -8.01 ps at 0 ps (155.03 to 147.02), within 20 ps
    ss reg_clk  latest   insertion rising edge: largest change +15.17 ps at 10 ps (223.22 to 238.39), within 20 ps
    ss reg_clk  earliest insertion rising edge: largest change -14.13 ps at 160 ps (216.28 to 202.15), within 20 ps
    ff core_clk latest   insertion rising edge: largest change  +3.77 ps at 160 ps (143.15 to 146.92), within 20 ps
    ff reg_clk  latest   insertion rising edge: largest change +13.43 ps at 0 ps (127.81 to 141.24), within 20 ps

The worst path of each class, setup at SS and hold at FF at both grades, is
in ``runs/41_timing_*.txt``. At 1.0 GHz the select loop has +93.4 ps and
the SRAM address inputs bind at +69.5 ps. The derivative's layout and
figures are run 39's.

Hand-off
--------

The released layout agrees at all six comparisons
(``runs/41_handoff_released.txt``). Its hand-off constraints read setup at
SS up to 16.4 ps below the sign-off run (53.10 against 69.51 ps at
1.0 GHz), within the 30 ps tolerance, as in run 39.

The derivative's steps passed but ``handoff``, with the same three misses
at SS as run 39 (``runs/41_handoff_portrait.txt``), and the same cause::

    func_ss, func_900mhz_ss, shift_ss  hold_wns  hand-off 24.72  signoff 18.74  difference  5.98  tolerance 5.0  FAIL
    shift_ss                           setup_wns hand-off 4268.81 signoff 4299.26 difference -30.45 tolerance 30.0 FAIL

So ``make release`` does not pass, and release 2.4 is not signed off. The
misses stand in ``signoff/pending``.

Not run: a second, uninterrupted release run, for lack of time in the
session.
