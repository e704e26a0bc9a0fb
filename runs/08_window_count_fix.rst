Run 08: the window count fix, a hold margin of 8 ps and the outline
===================================================================

After release run 07, the bench was run in Verilator with seeds 1 to 12 in
place of its default seeds. The handshake run failed with seeds 11 and 12,
and seed 12 was a fault of the design.

Cause and fix
-------------

- Seed 12: a thread requested a line, and a redirect then restarted its
  window lower. The old line completed into the new window above its
  requested part, which the specification allows. After a kept redirect
  the thread ran through that line and into the next before it won a
  request pick, since ``fill_req_ready`` was held low and other threads'
  requests went first. Its count of requested lines then wrapped from 0 to
  31 (``rtl/thread_table.v``, the line advance of the window), so it never
  requested its PC line again and stayed idle, enabled and owing no
  redirect. Commit ce00eaf holds the count at zero, so the PC line is
  requested next. This is the only change of the RTL since RTL freeze at
  b00a704, and the outline is unchanged.
- With the fix, the bench's order check failed the design at seed 12: the
  thread requested its PC line, which skips the line that had already
  arrived. That is in ascending order, as the specification asks, so the
  check now accepts a request for the line of a recent PC above the last
  request (commit 1086747).
- Seed 11 was a fault of the bench: under a low ``fill_req_ready`` a request
  formed before a redirect reaches the pins several cycles after it, and the
  check compared its line only with the last 8 PCs. The look-back now follows
  the block's request queue (commit 371d4ac).
- Hold: the new netlist's layout met hold at FF by 6.0 ps on global routes
  with the 5 ps margin and missed it by 0.4 ps once extracted, on the path
  from ``scan_in[8]`` to its first flop. Repair now aims 8 ps past hold
  (commit 5d4f6cb), and the same layout reads +6.2 ps after extraction in
  the flow.

With the fixes, all 12 runs pass seeds 1 to 16 and the default seeds in
Verilator, and the default runs print the same figures.

The run
-------

A clean clone of commit 5d4f6cb with an empty build folder built the layout
from synthesis to GDS and ran every own step of ``make signoff``. Its
sign-off, asked for the release bars and ``--record`` together, stopped at
once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since the RTL fix moved the figures and a release cannot write the record.
The record run then used a clean clone of commit 610173a, whose flow files
equal those of 5d4f6cb, with a copy of that build folder: every stage read
its inputs as unchanged. It ran ``make signoff SIGNOFF_FLAGS=--record``.

The sign-off command passed every other check, the 17 planted faults
included, and failed the locked outline goal (about 45 minutes at ``-j 6``)::

    SIGNOFF FAIL decode_cluster (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, record
    FAIL  goals        3 of 4 items passed
            fail die_area_um2/max: 16712 (at most 16638)

The figures it wrote belong to a layout with the wrong outline, so
``runs/signoff.csv`` keeps those of run 06.

The floorplan script still sized the outline for 52% of the netlist's
cells and macros, as it did before RTL freeze. The new netlist is 0.5%
larger (40,120 cells and 8,259.9 um2 at synthesis, against 39,649 and
8,222.2 um2), so the die grew to 16,712 um2, above the outline frozen at
RTL freeze. The outline is a goal of the locked limits, so the run fails,
and ``signoff/pending`` lists the item with its cause.

Figures
-------

The flow's extracted timing of the new layout, against release run 07:

.. list-table::
   :header-rows: 1

   * - figure (flow, after extraction)
     - run 07
     - run 08
   * - setup at SS / FF
     - +56.2 / +279.1 ps
     - +81.9 / +276.1 ps
   * - hold at SS / FF
     - +15.3 / +3.5 ps
     - +10.9 / +6.2 ps
   * - cells after the tree / hold buffers in the final database
     - 46,849 / 3,251
     - 46,446 / 2,810
   * - placed standard cells
     - 47,557
     - 47,324
   * - SLVT share
     - 5.7%
     - 3.2%
   * - drop estimate, 3.5 mW per SRAM, VDD / VSS
     - 1.07% / 0.86%
     - 1.28% / 1.18%

The hold buffers between the two clocks fell from 1,350 to 605, because the
matched trees now put ``reg_clk`` 9 ps after ``core_clk`` at SS, where
before it was the other way round. Every own step passed on the layout of
commit 5d4f6cb in the clean clone: the floorplan and scan check, the reset
simulation, the SLVT, strap and GDS layer checks with their bad inputs, the
cell report (no dead cell), the scan shift through all 11 chains of the
final netlist, and the hand-off views with their 16 bad inputs.

Fixing the outline
------------------

With the outline fixed at 158.004 x 105.300 um in ``flow/floorplan.tcl``,
the layout stopped at the clock tree stage, in the scan reordering::

    Error: cts.tcl, 228 chain 5 does not end at the buffers of scan_out[5]

Placement repair had put a buffer (``load_slew4739``) between the QN of
``u_return.target_pc[3]`` and the scan input of the next flop of chain 5.
The reordering traces a chain from its scan input through the QN to SI
hops and follows no buffer between two flops, so it ended the chain after
237 of its 641 flops and then found that flop apart from the one that
drives ``scan_out[5]``. The earlier layouts had no such buffer inside a
chain. The trace must follow buffers between flops, and the buffer must go
when the hop is reconnected. Neither is done yet, so the fixed outline is
not landed.

What was not run
----------------

- A sign-off of a layout with the frozen outline and the fixed RTL, and
  with it the new record and the release bars. They are the next steps,
  once the scan reordering follows buffers inside a chain.
