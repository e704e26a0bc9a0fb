Run 29: function of release 2.1
===============================

The RTL of release 2.1 changes only ``rtl/thread_table.v`` from release
2.0's (commit 58cf428's RTL): two clock gates a thread behind the clock
gate wrapper. The bench is the locked one, release 2.0's, byte for byte.

Equivalence against release 2.0's RTL
-------------------------------------

``make equiv-release`` proves the synthesized netlist of this RTL, with the
9 inferred gates, against release 2.0's RTL taken from git (58cf428):
EQUIVALENT, clock gates taken as enables, scan_en held at 0. The issue asks
for registers paired one to one; the checker refused that mode on this
netlist because the gates' latches have no partner in release 2.0's RTL,
so the proof ran in its replace mode with registers free. That is a
weaker form than asked and is listed as open in the README.

``make equiv-release-cases`` applies ``tests/faults/count_gate_drop_missed.patch``
(the count gate no longer opens on a dropped line) and the proof gives
NOT-EQUIVALENT (exit 2). The patch is a ``[[fault]]`` row of both
configurations; the faults check passed 27 of 27 in each (run 30).

Lockstep against release 2.0's RTL
----------------------------------

``make lockstep REGRESS_JOBS=8`` with Verilator seeds 0 to 999 and
simulator seeds 0 to 99: 13,200 of 13,200 runs passed, every output
compared every core_clk cycle (``runs/29_lockstep_2_1.tsv``; its first line
names commit acee8c1 with uncommitted changes, which were documents only).

On the fault patch, with Verilator seeds 0 to 19 and simulator seeds 0 to 4
at 3 jobs (commit 11cce10; a short slice, not the regression's thousand):

- the lockstep run failed 193 of its 300 runs, most first on
  ``LOCKSTEP MISMATCH fill_req_thread`` (``runs/29_lockstep_fault_patch.tsv``);
- the locked bench alone failed 113 of 300, in the fills, handshake,
  registers, threads, credits and traps runs, most on a thread that
  "issued nothing for 600 cycles while enabled"; its workload, decode,
  redirect, stall and reset runs passed every seed
  (``runs/29_bench_fault_patch.tsv``).

By the RTL, a count gate that stays shut on a dropped line misses that
decrement of ``outstanding``, so the count stays above the requests still
in flight: ``quiet`` no longer returns for a start, and the count runs
toward its limit of 15.

Regression
----------

``make regress REGRESS_JOBS=8`` with Verilator seeds 0 to 999 and simulator
seeds 0 to 99 on commit 2be91fe (uncommitted changes: documents and
``runs/signoff.csv`` only): 12,000 of 12,000 Verilator runs and 1,200 of
1,200 simulator runs passed in 1,290 s (``runs/29_regression_2_1.tsv``).
No run failed.

Mutants
-------

The sign-off command's mutants check, default draw (release run 30) and
draws 1 to 3 (``--seed``, each with its own output folder, on commit
2be91fe's RTL and bench):

.. list-table::
   :header-rows: 1

   * - draw
     - all mutants
     - control mutants
     - survivors
   * - default
     - 100%
     - 90%
     - 99, 103
   * - 1
     - 93%
     - 100%
     - 26, 31
   * - 2
     - 96%
     - 100%
     - 0
   * - 3
     - 100%
     - 100%
     - none

Each survivor's reason from the RTL:

- 99 drops the reset of thread 25's ``behind``. After a reset a thread runs
  only after a start, and a start clears the window (``window_clear``)
  before the pick or a redirect reads it: equivalent.
- 26 makes thread 18's ``ahead`` reset to 1. Its readers are the request
  (which needs ``running``) and the redirect of that thread, and a start
  clears the window first: equivalent.
- 0 holds bit 3 of thread 3's ``window_lines`` at 0. Its only reader is
  ``window_lines < 16``, which depends on bit 4 alone: equivalent.
- 31 holds ``~queue_empty`` at 1 in ``output_load`` of the fill port: the
  request output register (behind ``u_output_gate``) loads whenever it is
  free, so ``fill_req_addr`` and ``fill_req_thread`` change while
  ``fill_req_valid`` is low. The interface note does not define them then,
  so the locked bench cannot catch it: a bench gap (as release 2.0's
  survivor 27).
- 103 holds ``outstanding < 15`` at 1 in ``request_wanted``, which lets a
  thread ask for a sixteenth outstanding line and wrap its 4-bit count. The
  workload never holds 15 lines outstanding on one thread: a bench gap,
  reachable only with many redirects while fills are slow.

Enable monitor
--------------

``make enable-monitor`` (commit 2be91fe) found every cycle with a new value
of a monitored group with its enable high at both grades, and gives the
open shares of every gate, the new ones included (``u_control_gate`` 14.15%
mean, 13.33 to 16.90%; ``u_count_gate`` 23.28% mean, 20.94 to 26.31%).
