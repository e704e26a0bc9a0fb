Run 24: closing the flow at 1.0 GHz
===================================

Build a0 of run 21 met 1.0 GHz with release 1.3's flow, but that flow
holds the inputs to release 1.1's views with one figure a pin and corner at
the drivers' slews, which missed on two arcs in release 1.2, and its spare
islands keep release 1.2's mix. This run changed the flow for both and
followed each change to a routed, hold-repaired build, since every lever
here moves hold buffers or clock arrivals. Each build took 2 to 3 minutes
from synthesis to GDS at 4 threads. Slack is the flow's own extraction
after the last hold round unless marked sign-off.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - setup SS
     - hold FF
     - hold buffers
     - outcome
   * - a0
     - release 1.3's flow at 1.0 GHz (run 21)
     - +49.1 ps (sign-off +63.7)
     - +10.2 ps (sign-off +8.3)
     - 1,608
     - input hold up to 11.96 ps worse than release 1.1's views at SS
   * - pa
     - input figures per edge at three pairs of transitions
     - +28.4 ps
     - 
     - 1,647
     - every input arc at least 6.5 ps better than release 1.1
   * - L1
     - pa with the new spare islands
     - -8.7 ps
     - +10.1 ps
     - 1,817
     - the SS hold round put 239 buffers on the fill inputs' setup paths
   * - L2
     - FF port hold in a session of both corners
     - +45.3 ps
     - +9.9 ps
     - 2,492
     - not taken: an FF figure held at SS asks too much there
   * - L3
     - fill line's pin register on one clock gate, SS port hold pass with
       the setup margin
     - +71.5 ps (sign-off +87.7)
     - +10.1 ps (sign-off +5.8)
     - 2,072
     - not taken: core_clk insertion 44 ps past release 1.1's, SRAM hold
       and one slew missed at sign-off
   * - L4
     - eight gates on the pin register, fourth hold round, SRAM hold aim,
       finish stops on a slew
     - +54.4 ps
     - +10.2 ps
     - 2,945
     - not taken: core_clk's port registers still 40 ps late at the tree
   * - L5
     - release 1.3's RTL with every flow change of L4
     - +60.7 ps
     - +10.1 ps
     - 1,683
     - ``reg_clk`` insertion 21.5 ps past release 1.1's at SS
   * - L6
     - delayed clock branches bounded 18 ps past release 1.1 (was 25)
     - +44.2 ps (sign-off +66.7)
     - +10.1 ps (sign-off +6.9)
     - 1,716
     - starting utilization 52.75%, past the floorplan check's 52% +- 0.5
   * - L7
     - synthesis for area beside the clock
     - +44.0 ps
     - +10.1 ps
     - 1,825
     - taken (release 2.0)

Port arcs per edge and slew
---------------------------

``flow/port_arcs.tcl`` times each input of release 1.1's database for
rising and falling data at three pairs of data and clock transitions: the
drivers' slews, 0 ps data, and 0 ps data with a 310 ps clock. The views'
hold tables peak at the last pair, and there the flow's change between two
layouts followed the views' change within 1.3 ps at SS and FF. Before
repair the loader times every input edge of the layout at each pair and
holds the edge at the drivers' slews to the tightest figure. The same
netlist laid out with the old table (build pa_old) missed release 1.1's
views by 11.96 ps at SS on ``fill_valid`` (4.93 ps at TT, 1.07 ps at FF);
with the new table every input arc was better (pa: -9.58, -6.54 and
-6.51 ps at worst). The margins of the table (9 ps at SS and 5 ps at FF on
``core_clk``) were kept. They were set when the flow timed the drivers'
slews alone, and now lie beyond the views.

Hold repair against setup at SS
-------------------------------

L1's worst path ran from ``fill_valid`` into bit 123 of the fill line's pin
register: two delay cells between the pin and its port buffer and four on
the register's D pin, behind the load-enable mux (-8.7 ps). The D-pin cells
serve the hold contract of ``fill_data[123]``, and the pin cells that of
``fill_valid``. The SS round of the hold ECO, which first holds the inputs
to their SS figures, found 213 endpoints up to 45.7 ps short and took setup
down to zero to mend them. Three causes were found and each was changed:

- Hold repair kept no setup margin. It now keeps the route stage's 45 ps
  wherever its session times SS.
- The inputs' SS figures were first held after routing. The ports are now
  held after the clock tree in two sessions of one corner, FF then SS
  (``4_1_port_hold``, ``4_2_port_hold``), so the SS pass works on placement,
  with setup at SS in view. A session of both corners (L2) cannot do it: a
  set_input_delay holds for every corner, and the FF figure asks at SS for
  less hold requirement than the SS figure allows: that pass took 1,396
  buffers where a session of FF alone had taken 605.
- The FF round resized a buffer that drove a 125 um scan hop down to a
  delay cell, which no FF session sees as a slew fault (367 ps at SS, limit
  320 ps). A fourth round on both corners mends such slews, and the finish
  stage now stops on a slew, load or fanout violation.

L3's sign-off read hold at FF 5.8 ps on the SRAM inputs (``wd_in`` from
the write engines, ``addr_in`` from ``second_address``), up to 4.3 ps below
the flow, where other paths came within 2 ps. The ECO rounds now aim 5 ps
further at the SRAM clock pins (a pin uncertainty in their sessions only).
The SRAMs stay on the early clock net.

The pin register's clock gates (not taken)
------------------------------------------

L3 and L4 moved the fill line's pin register behind clock gates
(``runs/24_pin_register_gates.patch``), so that the data pins reach the D
pins straight and their hold delay stays off the enable path. The fill
inputs then met with room, but the tree changed. One gate over 161 bits
needed a subtree of its own, and the tree stage matched every other
register to it: core_clk's earliest register in the views came 44 ps later
than release 1.1's at SS, past the 20 ps that the chip allows. With eight
gates (L4), reg_clk's tree came out 47 ps longer than core_clk's before
matching, and matching put three root buffers on core_clk, leaving its
port registers 40 ps late again, and hold took 2,945 buffers. The SS pass
with the setup margin gave the ungated register (L5) +60.7 ps, so the gates
were dropped and release 2.0 keeps release 1.3's RTL. The eight-gate RTL
ran in lockstep with release 1.3's over Verilator seeds 0 to 999 and
simulator seeds 0 to 99, 13,200 of 13,200 without a difference
(``runs/24_lockstep_pin_register_gates.tsv``), and the fault patch that it
touched was remade for it. The table's first line names the commit at the
time it was written, when ``rtl/`` had already gone back; the copy that was
run held the patch's RTL.

Clock trees
-----------

In L4 the matching of the two trees stopped after 12 rounds: a root buffer
moves a tree by 17 ps at SS and 9 ps at FF, and with reg_clk 2.3 ps behind
at SS but 1.5 ps ahead at FF no setting met a window closed at zero. reg_clk
may now lead by up to 3 ps, which hold repair covers.

L5's views gave reg_clk 21.5 ps more insertion at SS than release 1.1's
views. The latest registers were those of the start-gate branches that the
tree stage delays for the paths into the thread PCs, bounded at 25 ps past
release 1.1's latest port register. At 18 ps (L6) reg_clk's latest register
is 8.7 ps and core_clk's earliest 16.2 ps from release 1.1's, with 36
branch buffers in place of 40.

Synthesis for area
------------------

CI's floorplan check rejected L6: its synthesized netlist of 40,648 cells
started at 52.75% of the frozen core, against the specification's 52% and
the check's 0.5 points for the rounding of the core to whole rows (release
1.3's netlist started at 52.24%). Synthesis at 1.0 ns builds 2% more cells
than at 1.111 ns. With the area goal beside the clock, synthesis met the
1.0 ns clock by the same estimate (1 ps to spare) with 39,295 cells, and L7
starts at 52.06%. Without the 5% layout derate it started at 51.88%, but
that derate is what keeps placement close to synthesis, so it stays.

L7's views keep every input arc at least 6.6 ps better than release 1.1's
views, the insertion delays within 14.5 ps of release 1.1's, and the SS
view's minimum period for ``core_clk`` at 943.1 ps.

Spares
------

An island whose grid cell holds at least half thread table cells, counted
after the first global placement, gets a third row of two AO22, two
inverters and two NOR2. On L7, 11 of the 36 islands take it, with 534 spare
cells and 53.5 um2 (468 and 47.8 um2 before); on L6 it was 17 of 36, as the
thread table's place moves with the netlist. Release 1.3's fix took its 54
gates from rows 0 to 3 of columns 3 to 7, where the new rows now stand.

Not run
-------

- Builds pa, L1, L2, L4, L5 and L7 were not signed off here. Their figures
  are the flow's; L7's sign-off is run 25.
- The port-arc margins were not cut, though the new table tracks the views
  within 1.3 ps. That would save a few ps of hold padding on every input.
