Run 39: release run of release 2.3
==================================

``make release`` on a fresh clone of commit 0bd0306, with an empty build
folder, from 19:02 to 21:11 UTC (7,675 s). It built both layouts from one
synthesis to GDS, then ran each layout's steps beside the other's and the
RTL's steps beside both, with the sign-off command's release bars on all
four configurations, one sign-off run at a time under the lock (``-j 6``).
Before it, the released layout's figures were recorded by ``--record``
runs of ``signoff/decode_cluster.toml`` and ``_1g.toml`` in the working
tree on 955054f (commit 0bd0306); the derivative's layout is unchanged
since run 37, whose records stand.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict (release bars)
     - checks
   * - ``decode_cluster_1g``
     - SIGNOFF PASS
     - 31 passed; frozen, antenna and levels not applicable
   * - ``decode_cluster``
     - SIGNOFF PASS
     - 31 passed; the same three not applicable
   * - ``decode_cluster_portrait_1g``
     - SIGNOFF PASS
     - 31 passed; the same three not applicable
   * - ``decode_cluster_portrait``
     - SIGNOFF PASS
     - 31 passed; the same three not applicable

``record`` passed on all four (the figures within 2% of
``runs/signoff.csv``), ``faults`` passed 29 of 29 on each, and ``goals``
passed 8 of 8, the cell-area goal of at most 6,733.9 um2 among them.

The project's steps:

- released layout: 20 of 20 passed (views, compare-views, compare-views-2.0,
  both sign-off runs, check-floorplan, reset-known-final, check-own, power,
  cell-report, both timing excerpts, both power groups, both power
  baselines and their cases, scan-shift-final, handoff, check-handoff-cases);
- derivative: 16 of 17 passed; ``handoff`` failed (below);
- RTL: 4 of 4 passed (reset-known, equiv-release-cases, equiv-paired-cases,
  enable-monitor).

``make release`` therefore ended with exit 2, and release 2.3 is not signed
off. The three failed comparisons stand in ``signoff/pending`` under keys of
the project's own (``handoff:...``).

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
     - +146.6
     - +69.5
     - +174.3
     - +91.9
   * - hold at FF (ps)
     - +8.2
     - +8.2
     - +7.6
     - +7.6
   * - power outside the SRAMs (mW)
     - 11.832
     - 13.145
     - 11.850
     - 13.158
   * - total power (mW)
     - 60.524
     - 64.039
     - 60.623
     - 64.142
   * - cell area (um2)
     - 6,720.1
     - 6,720.1
     - 6,703.6
     - 6,703.6
   * - placed cells
     - 46,550
     - 46,550
     - 46,156
     - 46,156

The bench gave 3.91 operations a cycle and a redirect latency of 7 cycles
on all four. The released layout has 1,737 hold buffers (limit 1,825) and
3,906 SLVT cells of 46,550 (8.4%, limit 25%). Its views state minimum
periods at SS of 946.9 ps on core_clk and 1,189.1 ps on reg_clk, keep the
abstract of release 1.1 byte for byte, and have no hold-side arc worse than
release 1.1's. Its insertion delays lie within 8.0 ps of release 1.1's at
FF, 13.2 ps at TT and 21.0 ps at SS, where core_clk's latest is 21.0 ps
earlier and reg_clk's 12.6 ps later.

The worst path of each class on the released layout, at both grades, setup
at SS and hold at FF, is in ``runs/39_timing_*.txt``. At 1.0 GHz the select
loop (register to register in ``u_select``) has +93.4 ps, and the SRAM
address inputs bind at +69.5 ps.

Hand-off
--------

Every comparison of both layouts ran (``runs/39_handoff_released.txt``,
``runs/39_handoff_portrait.txt``). The released layout agrees at all six:
each mode at SS and FF, within 5 ps of the flow's reference timing, and
within 30 ps (setup) and 5 ps (hold) of the sign-off run of its grade.

The derivative agrees at FF in all three modes and fails three at SS:

::

    func_ss           hold_wns  hand-off 24.72  signoff 18.74  difference  5.98  tolerance 5.0  FAIL
    func_900mhz_ss    hold_wns  hand-off 24.72  signoff 18.74  difference  5.98  tolerance 5.0  FAIL
    shift_ss          setup_wns hand-off 4268.81 signoff 4299.26 difference -30.45 tolerance 30.0 FAIL
    shift_ss          hold_wns  hand-off 24.72  signoff 18.74  difference  5.98  tolerance 5.0  FAIL

The worst hold at SS in sign-off is an input path, ``scan_in[9]`` to
``u_regs.axi_rdata[28]``, then ``fill_addr[14]`` to the line channel's pin
register. Input budgets count from the register whose clock arrival is
nearest the mean. The hand-off constraints, written from the flow's
extraction, name ``u_threads.gen_thread[24].pc[0]`` (core_clk) and
``u_regs.g_start[5].start_address[10]`` (reg_clk); the sign-off run, on its
own extraction, names ``u_threads.gen_thread[2].pc[19]`` and
``u_regs.g_start[23].start_address[21]``. On a scratch copy of the hand-off
constraints with the sign-off run's two registers written in, the
constraints step read hold at SS 18.06 ps, 0.68 ps from sign-off (run in
the working tree on the same layout, with the derivative's 1.0 GHz report
of a sign-off ``--only timing`` run). Writing the reference timing from a
session of SS alone, instead of SS and FF together, named the same core_clk
register (reg_clk's was not looked at) and gave the same 24.72 ps, so the
two-corner session is not the cause. With those
registers, setup in ``shift`` at SS stayed 30.45 ps apart: that path runs
from ``reg_rst_n`` to the start registers under its ``set_max_delay``, and
sign-off's extraction reads it 30 ps faster.

The tolerances were kept. The integration notes (Port timing) state how
much less input hold at SS the chip should allow for with the derivative's
constraints.

After the run
-------------

Commit 1bca9ae added the records, the documents and ``signoff/pending``.
On a clone of it:

- ``signoff run signoff/decode_cluster_portrait.toml --release``, on the
  build of run 39, gave SIGNOFF PASS (31 passed), so the pending rows of the
  project's own keys leave the release bars' verdict unchanged;
- ``make ci`` on a fresh clone: 21 passed, 0 failed, in 1,372 s, with that
  sign-off run on six cores beside it.

Not run: a second full release run on 1bca9ae, which changes no input of a
layout or a check.
