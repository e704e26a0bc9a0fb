Run 23: function of release 2.0
===============================

Release 2.0 keeps release 1.3's RTL: ``rtl/`` equals that of commit
58cf428, the fold of release 1.3's fix. Neither RTL change that was tried for
timing was taken (runs 22 and 24). The bench is the locked one, release
1.3's bench, byte for byte.

Regression
----------

``tools/regress.py`` ran each of the 12 bench runs over Verilator seeds 0
to 999 and simulator seeds 0 to 99, at 8 jobs, on a tree whose RTL and
bench equal 58cf428's (the table's first line names commit d59d257, whose
uncommitted changes were flow and Makefile files only). It took 18 min
43 s (``runs/23_regression_release_2_0_rtl.tsv``).

.. list-table::
   :header-rows: 1

   * - simulator
     - seeds
     - runs
     - passed
   * - Verilator
     - 0 to 999
     - 12,000
     - 12,000
   * - simulator
     - 0 to 99
     - 1,200
     - 1,200

No run failed or timed out, so there is no failure to give a cause for.
Release 1.3 had run this RTL at 0 to 199 and 0 to 49 (run 18).

Mutants
-------

The sign-off command's mutants check ran its default draw and draws 1 to 3
(``--seed``), each with its own output folder, on this RTL and bench.

.. list-table::
   :header-rows: 1

   * - draw
     - all mutants
     - control mutants
     - survivor
   * - default
     - 30 of 30
     - 19 of 20
     - 101
   * - 1
     - 29 of 30
     - 20 of 20
     - 27
   * - 2
     - 29 of 30
     - 20 of 20
     - 0
   * - 3
     - 30 of 30
     - 20 of 20
     - none

The figures and survivors are those of run 18. Each survivor's reason from
the RTL:

- 101 drops the reset of thread 25's window registers (``behind``). After a
  reset only a start makes a thread run, and the start sets those registers
  before anything reads them, so no port can show it.
- 0 holds bit 3 of ``window_lines`` at 0. Its only reader is
  ``window_lines < 16``, which depends on bit 4 alone, so it is equivalent.
- 27 changes the fill request's address and thread while
  ``fill_req_valid`` is low. The interface note does not define them then,
  so the locked bench cannot catch it. It is listed as a bench gap: a rule
  that the request holds while valid is low would catch it, and the RTL
  keeps one, but the specification does not promise it.

Coverage passed its limits in every bench check run of this session (the
sign-off command's coverage check, run with the bench checks of both
configurations).

Lockstep harness
----------------

``make lockstep`` runs the RTL of the tree beside the RTL of a reference
revision (``LOCKSTEP_REFERENCE``, 58cf428 by default), every module of the
reference renamed ``ref_*``, under the locked bench. A checker bound into
``decode_cluster`` drives the reference from the same inputs and compares
every output a quarter period after every ``core_clk`` edge, from the
release of each domain's reset. An X against a known value is a
difference. ``make lockstep-ci`` runs a short slice and then
``tests/cases/lockstep_one_cycle.patch``, which delays ``issue_valid`` by
one cycle: the run fails in all four of its runs with ``LOCKSTEP MISMATCH
issue_valid`` (workload at 128.714 ns and registers at 1,077.250 ns, in both
simulators).

The two RTL changes tried for timing each ran in lockstep against
58cf428:

.. list-table::
   :header-rows: 1

   * - change
     - seeds (Verilator, simulator)
     - result
   * - redirect target decoded at the input register (run 22)
     - 0 to 99, 0 to 19
     - 1,440 of 1,440 passed (``runs/22_lockstep_one_hot.tsv``)
   * - fill line pin register on eight clock gates (run 24)
     - 0 to 999, 0 to 99
     - 13,200 of 13,200 passed in 34 min at 6 jobs
       (``runs/24_lockstep_pin_register_gates.tsv``)

Neither change moved a port's cycle, so the specification did not change.
With no RTL change in the release, its own lockstep run compares equal RTL
and shows nothing, and was not run.

Not run
-------

- The lockstep run of the one-hot target covered seeds 0 to 99 and 0 to 19,
  not the regression's thousand.
