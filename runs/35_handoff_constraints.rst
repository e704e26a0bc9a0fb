Run 35: hand-off constraints of the derivative against its sign-off
=====================================================================

Release 2.2's derivative layout (commit 5388da8, the same final DEF as run
34, ``8bdcf740de3d...``) rebuilt on this machine, with the constraints step
of ``flow/handoff.tcl`` before and after commit e54bed3. The sign-off
reports were made by ``signoff run --only slack`` of each derivative
configuration on that DEF.

Cause
-----

The constraints step looked the DEF up in the sign-off report under the
fixed key ``build/flow/6_final.def``. The sign-off command keys its inputs by
the path that the configuration gives, ``build/portrait/flow/6_final.def``
for the derivative, so the lookup never matched. The step then wrote a note
and counted no fault, and the same branch passed when the report was
missing. Run 34's record says that the constraints of each layout were
checked against its 1.0 GHz sign-off report. For the derivative that is
not true: its reports read as follows with the step of run 34.

::

    constraints func ss: decode_cluster_func.sdc, decode_cluster.v, decode_cluster_ss.spef
    setup_wns hand-off    80.00 reference    80.00 difference   0.00 tolerance_ps 5.0 ok
    signoff not compared: build/portrait/signoff_1g/report.json is not of this 6_final.def, reference is the final database alone

The released layout's key matched, so its comparison in run 34 stands.

Fix
---

The key is now the ``def`` of the grade's sign-off configuration, which
must be the DEF that the step reads. A missing report, or one made from
another DEF, fails the step. The package gains
``decode_cluster_func_900mhz.sdc``, written from the final database under
``constraints/func.sdc``, so that its budgets count from a register of the
layout's own tree, and checked against the 900 MHz report.

.. list-table::
   :header-rows: 1

   * - file, corner
     - hand-off setup (ps)
     - sign-off setup (ps)
     - hand-off hold (ps)
     - sign-off hold (ps)
   * - ``func`` (1.0 GHz), SS
     - 80.00
     - 90.34
     - 18.80
     - 23.27
   * - ``func`` (1.0 GHz), FF
     - 240.61
     - 237.13
     - 8.20
     - 8.05
   * - ``func_900mhz``, SS
     - 145.00
     - 141.34
     - 18.80
     - 23.27
   * - ``func_900mhz``, FF
     - 291.61
     - 288.13
     - 8.20
     - 8.05

Every difference lies within the step's tolerances (setup 30 ps, hold
5 ps), and ``shift`` agrees too. ``make check-handoff-cases`` on this layout
passed 20 of 20, the new cases included: a report with the setup slack
100 ps off at each grade, a report of another DEF, and no report.

Not run: the released layout's hand-off with the new step on release 2.2's
DEF. Both layouts' hand-offs are run again on the layouts of release 2.3.
