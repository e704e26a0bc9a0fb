Run 25: release 2.0
===================

``make release`` on a clean checkout of commit c472ddc: one build of the
layout from synthesis to GDS, the hand-off views, their comparison with
release 1.1's and 1.3's views, the sign-off command with its release bars on
the 1.0 GHz configuration and then on the 900 MHz one, each into its own
folder, and every own step on the layout. It started at 04:55:50 and ended at 05:44:55, 49 minutes at one run at a
time, and every step passed: 18 of 18. The final DEF equals that of the
``--record`` runs byte for byte.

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
     - 31, faults 26 of 26, record within 2%
     - frozen, antenna (no rules in the kit), levels
   * - ``signoff/decode_cluster.toml`` (900 MHz)
     - SIGNOFF PASS, release bars
     - 31, faults 26 of 26, record within 2%
     - frozen, antenna, levels

Own steps: views and their checks (the minimum period within 1.000 and
2.000 ns), compare-views against release 1.1 (pass, empty list) and 1.3
(report), the floorplan and scan check (24 of 24, bad inputs 10 of 10), the
reset simulations of the synthesized and final netlists, the SLVT, strap
and GDS layer checks (16 of 16 with their bad inputs), the flow's drop
estimate, the cell report, the timing excerpts of both grades, the power by
group at both grades' workloads, the scan shift through every chain of the
final netlist, and the hand-off constraints check with its bad inputs (17
of 17).

The ``--record`` runs on the same layout (commit ab3525c's layout, in the
working tree before c472ddc) gave SIGNOFF PASS on both configurations with
30 checks passed each, faults 26 of 26, and wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 900 MHz
   * - setup at SS, ``func`` / ``shift``
     - +51.1 / +4,254.2 ps
     - +102.1 / +4,254.2 ps
   * - setup at TT / FF, ``func``
     - +163.8 / +223.3 ps
     - +214.8 / +274.3 ps
   * - hold at FF / SS / TT, ``func``
     - +8.1 / +18.9 / +14.4 ps
     - +8.1 / +18.9 / +14.4 ps
   * - power at the workload, outside the SRAMs
     - 66.01 mW, 15.16 mW
     - 62.29 mW, 13.65 mW
   * - static IR drop (worst net)
     - 6.85 mV, 0.98%
     - 6.55 mV, 0.94%

Timing excerpts
---------------

The worst path of each class at SS (setup) and FF (hold), ``func``, from
``make timing-excerpts-1g`` and ``make timing-excerpts`` on each sign-off
run's database and parasitics. The full reports with one path of each class
are ``runs/25_timing_func_1g_ss.txt``, ``runs/25_timing_func_1g_ff.txt``,
``runs/25_timing_func_ss.txt`` and ``runs/25_timing_func_ff.txt``.

.. list-table::
   :header-rows: 1

   * - class (worst endpoint)
     - setup SS, 1.0 GHz
     - setup SS, 900 MHz
     - hold FF (both)
   * - fill inputs (line channel pin register)
     - +51.1 ps
     - +102.1 ps
     - +18.9 ps
   * - into the SRAMs (address)
     - +71.1 ps
     - +182.1 ps
     - +9.1 ps
   * - register to register, thread table
     - +84.0 ps
     - +195.0 ps
     - +26.5 ps
   * - register to register, decode slots
     - +88.9 ps
     - +199.9 ps
     - +8.2 ps
   * - register to register, thread select
     - +92.8 ps
     - +203.8 ps
     - +15.5 ps
   * - return inputs at 405 / 445 ps
     - +343.7 ps
     - +414.7 ps
     - +23.4 ps
   * - issue outputs at 355 / 390 ps
     - +395.1 ps
     - +471.1 ps
     - +44.9 ps

The thread table's redirect cone, -14.6 ps in release 1.3's layout at
1.0 GHz, now has +84.0 ps. The worst path at 1.0 GHz is a fill input into
the line channel's pin register: ``fill_valid`` through the load enable to
the D pin. Hold binds on issue registers (+8.1 ps) and the SRAM addresses
(+9.1 ps). Every class agrees with the sign-off command's own slacks; the
one difference, the paths out of the SRAMs at FF (+190.2 ps against
+96.4 ps), is a path that the excerpt searches separately, whose endpoint's
worst path starts elsewhere.

Views
-----

``make compare-views`` against release 1.1's views passed with an empty
list of misses. Input hold is at least 9.2 ps better at SS, 7.2 ps at TT
and 6.6 ps at FF, the insertion delays lie within 14.5 ps, and the abstract
is release 1.1's (and 1.3's) byte for byte. ``make compare-views-1.3``
lists the arcs that moved beyond 1% and 0.5 ps against release 1.3's views:

.. list-table::
   :header-rows: 1

   * - corner
     - input hold
     - input setup
     - output delay
     - clock arcs
   * - SS
     - 304
     - 309
     - 650
     - 6
   * - TT
     - 300
     - 308
     - 615
     - 7
   * - FF
     - 299
     - 307
     - 622
     - 8

The minimum periods that the views state are 943.1, 699.7 and 566.3 ps for
``core_clk`` and 1,126.2, 812.9 and 634.6 ps for ``reg_clk`` at SS, TT and
FF, within 1.000 and 2.000 ns.

Not run
-------

- A lockstep run of release 2.0's own RTL, which equals release 1.3's.
