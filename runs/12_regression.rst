Run 12: seeded regression, diagnoses and mutant draws
=====================================================

``make regress`` runs each of the 12 bench runs with seeds 0 to 199 in
Verilator and seeds 0 to 49 in the simulator, 3,000 runs at 12 jobs, each
under a time-out of 120 s (Verilator) or 300 s (simulator) that counts as a
failure. A seed is given to the bench's own generator (``+seed=N``) and, as
N+1, to the simulator's. The bench draws several numbers in one argument
list in some places, and the two simulators evaluate such lists in opposite
orders, so one seed does not give the same stimulus in both. Each seed is
therefore a different test in each simulator, and a seed that fails in one
and passes in the other says nothing about the simulators themselves.

We ran it twice. The first run is on commit ec81844, whose RTL and bench are
release 1.0's (it adds only the regression). The second is on commit
c0bc798, with the bench changes below and the write-order fix of the RTL.

.. list-table::
   :header-rows: 1

   * - commit
     - Verilator, seeds 0 to 199
     - simulator, seeds 0 to 49
     - time at 12 jobs
     - table
   * - ec81844 (release 1.0 RTL and bench)
     - 2,386 of 2,400
     - 599 of 600
     - 19 min (with the Verilator build, 2.7 min)
     - ``12_regression_release_1_0.tsv``
   * - c0bc798 (release 1.1 RTL and bench)
     - 2,400 of 2,400
     - 600 of 600
     - 17 min (build 3.5 min)
     - ``12_regression_final.tsv``

Both tables are written by ``tools/regress.py`` and name it on their first
line. The longest run of the second table took 21.7 s (threads, Verilator,
seed 199, unoptimized build) and 10.0 s in the simulator. The other machine
load during both runs was the mutant and layout runs of this work.

Failures and their causes
-------------------------

Every failing row of the first table, and the rows that the first bench
changes brought up on other seeds, has one cause. Sections are those of the
interface specification.

.. list-table::
   :header-rows: 1

   * - run, tool, seeds
     - first message
     - cause
     - fix
   * - traps, Verilator 33 and 67, simulator 33
     - trap phase found no suitable operation
     - stimulus that never reached its condition: the random loop program
       held no branch where the phase's branch searches need one
     - the program is planned again until every search has a start
   * - traps, Verilator 96 and 195
     - trap phase found no suitable operation
     - stimulus: a jump to itself kept the thread always waiting, so the
       miss count that steers it never moved
     - the phase also steers after 80 cycles with nothing to test
   * - traps, Verilator 106, 115 and 166
     - watchdog, run did not finish within 16,000 cycles
     - stimulus reached its condition too slowly: the thread closed on a
       two-instruction loop (seed 106 from cycle 117, one redirect every
       13 cycles, every operation correct), and the phase steered it out
       only after 100 misses, about 1,300 cycles for each of 28 searches.
       The RTL did not stop
     - the phase steers after 8 misses (run ends at about 5,000 cycles)
   * - traps, Verilator 76, 110, 167 and 189; redirect, Verilator 179
     - redirect to buffered pc reached the issue pins after 7 to 20
       cycles, expected 6 or 7
     - bench check stricter than the specification: the 6 and 7 cycle
       figures hold with no contention for banks ("Buffering and
       throughput"), and a fill write holds its bank while a read waits
       ("Where requests meet"). In each case a line for the thread's bank
       was taken just before, for example seed 76: line 0x3000e taken in
       cycle 369, the bank busy in 371 and 372, the selection one cycle
       late. Redirect 179 also drew its target order from the simulator's
       generator
     - exact latency and the 4-cycle gap are checked only without a line
       for the bank taken from 8 cycles before; the lower bounds stay; a
       target not timed is sent again, and the run fails if one is never
       timed; targets are shuffled by the bench's generator
   * - handshake, Verilator 190
     - read of 0c4 taken in reg cycle 426 returned 65e88862, expected
       01efec68
     - fault of the RTL: the specification's row for a write and a read of
       one register makes a write wait for every read taken before or with
       it, but the write waited only for the read at the output of the read
       channel, and a second read waited behind it (reads at reg cycles 424
       and 426, write completed at 426)
     - RTL fix (commit fd5120d), directed case ``reads_ahead_of_write``,
       fault ``write_passes_queued_read.patch``, ECO
   * - threads, Verilator 50
     - thread 23 took no trap at the end of a line
     - stimulus that never reached its condition: the thread did not stop
       (live operations every 4 to 8 cycles up to cycle 4,171). The redirect
       owed for its loop's jump arrived after the trap to its straight code
       and sent it back into a loop whose every line end is crossed by a
       32-bit instruction or the waiting jump
     - ``line_end_traps`` traps such a thread back into its straight code,
       within 3,000 cycles, and keeps the check that every thread took a
       trap at a line end
   * - traps, Verilator 92, 108, 158 and 179, simulator 23 (after the trap
       phase changes)
     - thread requested line X after line Y, neither the next line nor the
       line of its pc or a new one
     - bench check stricter than the specification ("Buffering and
       throughput"): a redirect restarted the window below the old one, a
       line requested before it arrived afterwards and lay in the new
       window, so it was buffered, and the PC ran through it and requested
       its line at or below the last request (seed 158: a second request of
       0x53ca after two restarts one cycle apart, both below the requested
       part of the window, which "Two lines for one thread and one address"
       allows)
     - such a request is accepted within 16 lines above a pending restart
       when every line from the restart line up to it arrived after that
       redirect

The bench also had one rule stricter than the specification that no run
had met: it rejected any line request offered after a FENCE.I reached the
pins. The specification stops only the forming of requests from the decode
of the FENCE.I ("Threads"), so a request formed before it and held by a low
``fill_req_ready`` may still be offered. The rule now rejects a request
whose earliest formation cycle is at or after the cycle of the decode.
``fence_held_request_phase`` in the fills run makes both sides of that
boundary: ready is held low around a FENCE.I so that held requests are
offered after it (accepted, and the phase fails if none was), and ready is
left high with the FENCE.I at a line end, where a request formed one cycle
after the decode would be rejected. A scratch RTL change that delays the
request stop by one cycle made the second round fail ("formed in cycle
431 or later, FENCE.I on the pins in cycle 431").

The dead write-back phase of the threads run inferred from the request
order that a trap into the requested part of the window keeps the window.
The bench now checks it directly: after such a trap, no line up to the
highest one already requested may be requested again before the next
redirect or start (about 720 requests a run). A scratch RTL change that
never keeps the window made it fail at the first kept trap.

Mutant draws
------------

The sign-off command's mutants check was run with three other draws
(``--seed 1``, ``2`` and ``3``, each with its own ``--out``) on the release
1.0 bench, and again with the final bench of commit c0bc798 on every draw.
A draw took 10 to 12 minutes at ``-j 3``.

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.0 bench (all, control)
     - final bench (all, control)
     - survivors of the final bench
   * - default
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 101 (argument in ``07_release_1_0.rst``)
   * - 1
     - 27 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 26
   * - 2
     - 29 of 30, 18 of 20
     - 29 of 30, 20 of 20
     - 0
   * - 3
     - 27 of 30, 17 of 20
     - 30 of 30, 20 of 20
     - none

The survivors of the new draws and what answers each:

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - change
     - answer
   * - 1, 17
     - ``drop_here`` of thread 31 inverted: its outstanding-line count
       drifts, and a start no longer waits for its lines
     - ``held_restart_phase`` (fills): a restart at the same START while
       old lines wait in the fabric
   * - 1, 26
     - ``output_load`` of the fill port becomes ``output_free``
     - listed: it only loads the request register's payload on edges after
       which ``fill_req_valid`` is 0, and the specification defines the
       payload only while valid is high ("Fill request channel"). The
       handshake run's ``answered_ready_phase`` leaves the register empty
       with nothing queued 31 times, and the mutant passes it
   * - 1, 28
     - one bit of thread 30's window slide mask inverted
     - ``upper_slide_phase`` (threads): slides with the base at slots 11 and
       12 of threads 16 to 31
   * - 2, 0
     - bit 3 of thread 3's window line count stuck at 0
     - listed: the count is read only as ``window_lines < 16``, which is
       bit 4, and bit 4 comes from the adder unchanged. The threads run's
       ``slide_phase`` holds thread 3 at the limit (182 cycles held back by
       it), and the mutant passes
   * - 2, 91
     - ``fill_req_valid`` rises only after a cycle with
       ``fill_req_ready`` high
     - ``answered_ready_phase`` (handshake): a fabric that raises ready only
       after valid, which "Fill request channel" allows, since it sets no
       condition on ready
   * - 2, 108
     - thread 14 starts with lines outstanding
     - ``held_restart_phase`` (fills)
   * - 3, 20
     - thread 30's window base can sit up to three lines low
     - ``below_base_trap`` (fills): a trap to the line below the base of a
       fresh window
   * - 3, 30
     - a write to START[6] also writes START[22]
     - ``start_descending`` (registers): distinct values written from
       START[31] down to START[0] and read back
   * - 3, 31
     - thread 3's FENCE.I ends without waiting for its lines
     - ``fence_phase(3, 1)`` (fills)
   * - 3, 90
     - thread 29's start ignores an owed redirect
     - ``owed_restart_phase`` (registers)
   * - 3, 92
     - bank 6's round robin moves only in cycles without a grant
     - ``bank_share_phase`` (credits): threads 6 and 14 share bank 6 with
       credits returned one at a time, and the mutant starves thread 6 for
       600 cycles. The plan's per-bank round robin is the rule; the
       specification itself gives no order within a bank
   * - 3, 96
     - bit 3 of thread 2's ``behind`` stuck at 0 on a kept redirect
     - ``far_kept_jump`` (fills): a jump from line 1 of a new window to line
       8, with line 16 late

What was not run
----------------

- The fault entries were checked by the sign-off command's faults check in
  the release run, and in the simulator by hand after each bench change;
  the regression itself was seen to fail with one fault patch (the credit
  pool, ``make regress-ci``), not with all.
- Seeds of the simulator beyond 49 were not run.
