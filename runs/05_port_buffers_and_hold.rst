Run 05: port buffers, hold margin and the first complete sign-off
=================================================================

Run 04 left three layout failures (bare ports, hold at FF, the SRAM clock
buffers named like their nets) and an unfinished DRC check. The flow of
commit 0c46739 buffers every switching port at its pin after placement and
keeps the buffers from later repair, repairs hold with a 5 ps margin after
the tree and after global route, and names the SRAM clock buffers apart from
their nets. The layout was built three times from the same inputs and the
final DEF came out byte-identical each time.

Cause and fix
-------------

- Port buffers: the specification allows only a buffer between a pin and its
  register, and sign-off found 241 ports that met logic directly. A first
  build with port buffers stopped in the flow's own check, because timing
  repair had removed the buffer of ``core_rst_n``. The buffers are now held
  once placement has sized them, and the check runs after placement, the
  tree and routing.
- Hold at FF: the first layout lost 3.5 ps of FF hold between global route
  and extraction (+2.4 ps to -1.1 ps), and sign-off read -0.055 ps. A 5 ps
  margin in both repairs covers that drift. It cost 744 more hold buffers
  after the tree (4,548 against 3,804).
- DRC: every marker of a rule outside the kit's stock list lay within about
  0.6 um outside its window, in the margin that sign-off cuts away, so none
  is counted. The markers that are counted as stock are V5.M6.AUX.2 (9,078),
  V4.M5.AUX.2 (4,364), M4.S.5 (2,363), V2.M3.AUX.2 (2,138), LIG.S.4-5
  (2,006), M1.S.2 (1,994), M5.S.5 (813) and a few others.
- A full run on the bench of commit 37a8a9b failed gate-level simulation of
  the routed netlist in 10 of 11 runs, while equivalence proved that netlist
  equal to the RTL. A build of that simulation without C++ optimization
  behaved like the synthesized netlist. The bench of commit 2f1b243, which
  no longer pops a temporary copy of a queue inside an array of queues, does
  not meet the fault: gate-level simulation passes 24 of 24 runs, and power
  and static drop run on the routed netlist.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - run 04
     - run 05
   * - ports without a buffer
     - 241
     - 0 (800 port buffers)
   * - hold at FF, sign-off
     - -0.055 ps
     - +2.4 ps
   * - setup at SS, sign-off
     - not reached
     - +81.3 ps (TT +202.3, FF +264.8; shift +4.215 ns)
   * - sign-off DRC
     - unfinished
     - 0 counted markers
   * - cells after routing
     - 48,107
     - 49,692 (6,935.5 um2, 61.6%)
   * - SLVT share
     - 6.1%
     - 4.8%
   * - clock skew / port register skew / clock slew at TT
     - not reached
     - 35.5 ps / 15.8 ps / 42.4 ps
   * - power / static drop (workload)
     - error
     - 62.5 mW / 0.93% on VDD, 0.91% on VSS
   * - verdict
     - FAIL, stopped
     - OPEN with only ``record`` open, then PASS with ``--record``

Mean clock arrival at the registers was 212, 154 and 122 ps for
``core_clk`` and 209, 150 and 117 ps for ``reg_clk`` at SS, TT and FF.

The verdict line of the run::

    SIGNOFF OPEN decode_cluster (not signed off): 28 passed; open: record

A second full run on the same layout and bench with ``--record`` (32 minutes
52 seconds) wrote ``runs/signoff.csv`` and ended::

    SIGNOFF PASS decode_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not run on this layout: ``make ci`` as a whole (it ran on the same commit in a
clean checkout, see the README), and a bad input for the port buffer check.
