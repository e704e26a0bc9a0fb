Run 18: bench closure and the FENCE.I fault
============================================

Release 1.2's bench had known holes: the request-order check had no model
of the window, the kept-window check leaned on a 16-cycle gap after each
redirect, the FENCE.I request rule assumed at most two older requests and
stopped at the FENCE.I's redirect, one seed gave different stimulus in the
two simulators, and the order within a bank was checked only through the
600-cycle progress rule. The bench of release 1.3 closes them in a patch,
``eco/tb/bench_closure.patch``, which ``make eco-sources`` applies to a copy
of the bench. Release 1.2's bench and RTL stay as they are.

New checks
----------

Each new check was first seen to fail on a scratch change of the RTL that
breaks its rule. The scratch changes are kept as faults of the ECO's
configuration (``eco/faults``), planted in ``rtl/`` before the patches of
``eco/`` are applied. The messages below are those of the sign-off bench
runs (no seed argument) on the final bench.

.. list-table::
   :header-rows: 1

   * - check
     - scratch fault
     - run
     - message
   * - window model: a redirect target is requested again only where the
       redirect restarted the window
     - ``window_never_kept``
     - workload
     - thread 26 requested line 0010d02 which is the target of its redirect
       of cycle 179, and that redirect kept the window
   * - window model: at most 8 lines above the PC line
     - ``request_nine_ahead``
     - redirect
     - thread 5 requested line 0002009 more than 8 lines ahead of its PC line
       0002000
   * - FENCE.I rule: no request from the decode until the FENCE.I ends
     - ``fence_stop_late``
     - fills
     - thread 14 requested line 0540e13 after its FENCE.I was decoded (on the
       pins in cycle 9162) and before the FENCE.I ended
   * - FENCE.I rule: every earlier line written or dropped first
     - ``fence_end_one_line_left``
     - fills
     - thread 6 requested line 0300601 of its restarted window while 1 of the
       lines that it requested before were neither written nor dropped
   * - fill write figure (written or dropped by the end of cycle c+5)
     - ``fill_write_late``
     - redirect
     - thread 5: redirect to buffered pc 00020066 reached the issue pins after
       13 cycles, expected 7
   * - bank turns
     - ``bank_turn_fixed``
     - workload
     - bank 2 selected thread 10 in cycle 139, but thread 18, which comes
       before it in the bank's turn after thread 10, could be selected
   * - no line taken before a FENCE.I ended supplies a later operation
     - the RTL fault below (``released_fence_end``)
     - fills
     - thread 11 issued pc 0520b024 from line 0520b02, taken in cycle 6853,
       before its FENCE.I of cycle 6922 ended with the redirect of cycle 6931

The kept-window phase asks the window model whether the target is kept and
no longer waits after a redirect: the 200 threads runs of a slice sent 3,723
kept traps within 16 cycles of a redirect. Every statement of the bench
draws at most one random number, the fabric's sort is stable and the two
monitors are one process, so a seed gives one stimulus in Verilator and the
simulator. The bench prints its number of draws and the generator's state
before its verdict, and over seeds 0 to 19 of all 12 runs the 240 pairs of
runs printed the same draws, state, cycles and counts.

The interface note now states what the bench needed and the specification
did not give: the window (base, next line, requested part), the fill write
figure, the bank turns, the edge on which the PC moves, and a FENCE.I that
reaches the pins dead, in the cycle of a redirect of its thread or the next,
which acts as a live one with that redirect. The RTL does the latter, and
the bench first flagged it against the old text (traps seeds 7, 9, 37 and 74
of a first slice), so it is classed as a gap of the specification.

The FENCE.I fault
-----------------

Traps, Verilator seed 572, failed first on the bank-turn check. Thread 15:

::

    cycle 2457  line 00053c3 taken from the fill channel
    cycle 2485  FENCE.I at 00053c34 on the issue pins (live)
    cycle 2489  line 00053c4 taken, the last one requested before it
    cycle 2491  the FENCE.I's own redirect
    cycle 2492  a trap redirect to 00053c38
    cycle 2493  the trap is in the input register and the FENCE.I ends:
                the valid bits go from 001f to 0000, but eligible rises
    cycle 2494  thread 15 selected with no line buffered
    cycle 2498  pc 00053c38 issued from line 00053c3, taken before the FENCE.I

In ``rtl/thread_table.v`` the flag's next state takes ``redirect_hit`` when a
redirect is applied, and ``redirect_hit`` is computed from the valid bits
before the edge, while the window registers take the branch that empties
the window when the FENCE.I ends on the same edge. Code fetched before the
FENCE.I can then be read after it. The fix,
``eco/rtl/fence_end_redirect_hit.patch``, gates the whole next state with
``~fence_end``. The fills run's FENCE.I edge sweep makes the case in every
seed, so with the new bench every fills run fails on release 1.2's RTL.
Run 19 carries the fix into the layout.

Regression
----------

The regression of the final bench ran each of the 12 runs over a list of
seeds in both simulators, each run under a time-out, with
``tools/regress.py --design`` on the two copies of ``make
eco-bench-sources`` (release 1.2's RTL) and ``make eco-sources`` (the
patched RTL), at 8 jobs in all. The tables are committed as
``runs/18_regression_release_1_2_rtl.tsv`` and
``runs/18_regression_patched_rtl.tsv``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Verilator seeds
     - simulator seeds
     - passed
     - failed
   * - release 1.2
     - 0 to 999
     - 0 to 99
     - 10,997 and 1,100 of 12,000 and 1,200
     - 1,103, all the FENCE.I fault: every fills run in both simulators,
       and traps 380, 421 and 572
   * - patched
     - 0 to 199
     - 0 to 49
     - 2,400 and 600 of 2,400 and 600
     - none

No run timed out. Traps 380 reaches the fault a second way: the FENCE.I
ends when its last older line is dropped, on the edge of a trap redirect.
The patched RTL passes all three traps seeds. Both simulators gave the same
verdict and first message for every seed that both ran (1,200 pairs on
release 1.2's RTL, 600 on the patched RTL).

A first regression, on a bench before its last changes, failed nine runs
that were faults of the bench, and they were mended:

- credits 274, 435, 470, 519, 767 and 907: the check expected a returned
  credit to be spent in the next cycle after a stall was released, a figure
  that the specification gives only without contention, while lines of the
  thread's bank were being written (seed 519: lines of thread 0 taken in
  cycles 1665, 1667, 1670 and 1671). The round now waits until no thread of
  the bank has a line outstanding, a round that still meets a write is not
  judged, and the run fails if fewer than 16 of 24 rounds are judged. Every
  run judged 24 of 24.
- threads 394, 528 and 790: a trap that restarts a window at the start of a
  group can be overtaken by the redirect of the closing jump of the code
  region, which sends the thread back to the region start (seed 394: the
  jump on the pins in cycle 2922, the trap in 2929, the jump's redirect in
  2932), so the thread ended the group 18 lines short. The group now waits
  until each thread owes no redirect and measures from the PC where the
  last redirect was not the restart trap.


Release 1.2's faults
--------------------

All 19 faults of release 1.2 fail the patched bench in their runs (the
sign-off command's faults check on the ECO's configuration, 19 of 19). Each
is planted in ``rtl/`` before ``make eco-sources`` applies the RTL and bench
patches, and each applies exactly with the RTL patch, so none needed to be
rewritten. ``fence_requests_kept`` is now caught by the new FENCE.I rule,
and ``fence_end_before_redirect`` and ``writeback_path_ignored`` by the
window model.

Mutants
-------

The mutants check ran its default draw and draws 1 to 3 on the patched RTL
and bench, each with its own output folder.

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

Mutant 92 of draw 3 (bank 6's round robin) now fails the bank-turn check in
the reg_reset run: "bank 6 selected thread 6 in cycle 315, but thread 14,
which comes before it in the bank's turn after thread 6, could be
selected". The survivors, each with its reason from the RTL:

- 101 (default) drops the reset of thread 25's window registers. After a
  reset only a start makes the thread run, and the start sets those
  registers before anything reads them.
- 0 (draw 2) holds bit 3 of ``window_lines`` at 0. Its only reader is
  ``window_lines < 16``, which depends on bit 4 alone.
- 27 (draw 1) changes the fill request's address and thread while
  ``fill_req_valid`` is low, where the specification does not define them.
  Catching it needs a rule that they hold while valid is low, which the RTL
  keeps but the interface does not promise, so no such rule was added.


Weak points
-----------

- The window model allows a request one cycle earlier than the RTL can
  make it, so a line drop counted one cycle early would pass.
- The bank-turn check counts a thread as ready only when its next
  instruction lies in the line of its last live operation. It does not
  follow fills, so a thread waiting for a freshly written line is never
  counted ready.
- A falling enable is placed 16 cycles after the register write, which lets
  requests up to then count as formed before it, and a START written while
  a start is pending is not followed.

Not run
-------

- The patched RTL ran at release 1.1's size (Verilator seeds 0 to 199,
  simulator 0 to 49), not over the thousand seeds that release 1.2's RTL
  ran.
- The mutant draws were not run on release 1.2's RTL under the new bench.
