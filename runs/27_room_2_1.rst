Run 27: room for the gates on release 2.0's RTL
===============================================

New clock gates add scan hops between gate branches and hold buffers, and
release 2.1 keeps release 2.0's cap of 1,825 hold buffers. Before any gate
went in, the two empirical margins that release 2.0 left in the
flow were traced and set from their causes, on release 2.0's RTL and netlist:

- The hold ECO rounds aimed 5 ps further at the SRAM clock pins, because a
  sign-off run had read the SRAM inputs' hold up to 4.3 ps below the flow
  (run 24). The SRAM inputs then took 127 hold buffers (18 in release 1.2).
- The core_clk port-arc margins of 9 ps at SS and 5 ps at FF were set when
  the flow timed the inputs at the drivers' slews alone. Release 2.0's views
  lay 9.24 ps (SS), 7.26 ps (TT) and 6.66 ps (FF) beyond release 1.1's on
  input hold, more than the contract asks.

SRAM input hold in two timers
-----------------------------

Release 2.0's final layout was timed in two sessions of the project's own: one of the
hold ECO's kind (the router's extraction and timer at FF, with the flow's
constraints) and one with OpenROAD's timer on the sign-off run's database,
its effective constraints for func/FF, the Liberty files that its timing
script names and its ``FF.spef``. The second gives the sign-off run's own
hold on all 695 compared pins to 0.001 ps. Both carry the same derates, the
same 8 ps uncertainty and the same Liberty content, and the SRAM's hold table
is 50 ps at every slew.

The worst sign-off path, ``u_select.second_address[42]`` into bank 6's
``addr_in[0]`` at FF (ps):

.. list-table::
   :header-rows: 1

   * - term
     - flow
     - sign-off
     - difference
   * - launch clock at the flop
     - 116.44
     - 115.14
     - -1.30
   * - clock to QN
     - 32.11
     - 31.29
     - -0.82
   * - data cells and wires
     - 51.81
     - 49.80
     - -2.01
   * - capture clock at the SRAM clk pin
     - 130.34
     - 132.42
     - +2.08
   * - of which the ``clknet_0_core_clk`` run to ``clkbuf_1_0__f_core_clk``
     - 17.46
     - 19.26
     - +1.80
   * - uncertainty, CRPR, library hold
     - 8.00, -3.27, 50.00
     - 8.00, -3.26, 50.00
     - 0, +0.02, 0
   * - slack
     - 15.28
     - 9.06
     - -6.22

The gap lies in the parasitics, not the timers: with the two SPEF files
swapped, each timer gives the other's worst hold within 0.05 ps. Two
differences between the extractions make it:

- Sign-off's extractor keeps each straight run of wire as one resistor with
  the run's capacitance at its far end, where the router's splits the run
  into pieces of 50 ohm at most. Resistance and total capacitance agree
  within 1%, but over a long run sign-off's wire delay is about R*C and the
  router's about R*C/2. The runs that feed the SRAM clock buffers are the
  longest unbranched runs of the tree (240 to 715 ohm on M6 and M7), so
  sign-off reads the SRAM clocks later by 3.18, 0.11, 2.72, 0.41, 2.94,
  0.10, 2.08 and 0.87 ps (banks 0 to 7) at FF. Register leaf nets branch
  often, and there the two agree.
- The router's extraction puts 11% to 34% more capacitance per micron on M2
  to M5 (fitted over 39,572 nets), so sign-off reads data nets and launch
  clocks earlier everywhere. At a register that moves launch and capture
  together. The SRAM's capture clock runs on M6 and M7, so it does not.

Split with the same timer on mixed SPEF files, the clock nets give a median
2.12 ps of the gap on SRAM inputs (up to 4.81 ps) and 0.02 ps on registers,
the signal nets 2.10 ps and 1.70 ps. The signal-net part is common to every
path and lies inside the 8 ps repair margin. The ECO rounds change no clock
net, so they now read OpenROAD's extraction of the routed clock nets
(``flow/clock_parasitics.tcl``, from ``5_route.def``) over their own, and
the 5 ps pin uncertainty is gone. On release 2.0's layout, this reading
brings the flow's median gap to sign-off to 1.63 ps on SRAM inputs and
1.33 ps on registers (from 3.72 and 1.39 ps), and on ``5_route`` it leaves 9
SRAM inputs short of the 8 ps margin at FF (20 ps in all) where the 5 ps aim
had 33 (74 ps).

A second, smaller difference was seen and not traced: on the same SPEF the
router's timer takes some conditional arcs of ``AO332x1`` and ``AO32x1``
faster than OpenROAD's (13.5 ps against 25.7 ps on one arc), which makes
the flow pessimistic on banks 2 and 3, off the binding pins.

Port-arc margins
----------------

The flow follows the views' change between two layouts within 1.3 ps at the
views' largest requirement. A first cut to 2 ps at both corners (build d3,
with the gates) left ``scan_in[6]`` 0.26 ps (SS) and 1.24 ps (FF) worse than
release 1.1's views, so compare-views failed. The margin is 4 ps at both
corners, which covers that pin's 3.3 ps. The reg_clk margins (30 ps and
12 ps) stay.

The spare islands
-----------------

The spare islands with a third row went to every grid cell whose share of
thread table cells was 0.5 or more, and a new netlist placed the table
elsewhere: the first builds with gates got 15 and then 9 such islands (558
and 522 spares). The 11 grid cells with the largest share now get the third
row, which keeps release 2.0's 534 spares and mix on any placement. On
release 2.0's netlist these are the same 11 islands as before.

Result on release 2.0's RTL
---------------------------

Build r1: release 2.0's netlist with the three changes, routed and
hold-repaired (``make gds``), then ``make cell-report``, ``make views`` and
``make compare-views``. The placement and tree are release 2.0's (core_clk
222.0 ps at SS before matching, 33 branch delay buffers).

.. list-table::
   :header-rows: 1

   * - hold buffers by class
     - release 2.0
     - r1
   * - scan paths
     - 230
     - 233
   * - SRAM inputs
     - 127
     - 108
   * - between the clocks
     - 52
     - 47
   * - ports
     - 1,302
     - 1,221
   * - functional
     - 114
     - 119
   * - total
     - 1,825
     - 1,728

The SRAM inputs' ECO buffers fell from 53 to 12; the 96 left come from the
tree and global-route stages, whose repair works on estimated wires.

.. list-table::
   :header-rows: 1

   * - against release 1.1's views
     - release 2.0
     - r1
   * - input hold, least margin SS / TT / FF (ps)
     - 9.24 / 7.26 / 6.66
     - 3.68 / 5.37 / 4.58
   * - compare-views
     - pass
     - pass
   * - setup at SS, the flow's extraction (ps)
     - +44.0
     - +57.7

So the room before any gate is 97 hold buffers, 82 of them in the SRAM and
port classes. Build r1 was not signed off; the sign-off figures of these
changes are those of the release layout (runs 28 and 30).
