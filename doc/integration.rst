Decode cluster integration notes
================================

The decode cluster ``decode_cluster`` is delivered as a hard block of
158.004 x 105.3 um, routed on M1 to M7 of ASAP7 with nothing above M7. One
layout serves both speed grades of the chip, 1.0 GHz and 900 MHz. The
fill channels enter on the west edge, issue and the return bus on the east
edge, and the AXI4-Lite port, clocks, resets and scan on the south edge. The
chip places one copy in each packet-engine cluster, between the instruction
memory fabric on the west and the execution cluster on the east. These notes
give what the chip must provide around the block. The ports and their
behaviour are specified in the Decode cluster interface note, and the
floorplan, clocking and power grid in the Brassica-DEC decode cluster plan.

Release 2.4
-----------

Release 2.4 gives the released layout back the insertion delay that the
chip's tree was balanced against. The RTL, the derivative and its views are
release 2.3's. For the chip it changes:

- Nothing in the footprint. The abstract equals release 1.1's byte for
  byte.
- The Liberty views of the released layout (``views/``). Each clock's
  earliest and latest insertion delay at the rising edge lies within 20 ps
  of release 1.1's views at SS and FF, at every input transition of the
  tables (below). No hold-side arc is worse than release 1.1's, and the
  minimum periods at SS stay 946.9 ps on core_clk and 1,189.1 ps on
  reg_clk.
- The fill request outputs (``fill_req_valid``, ``fill_req_thread``,
  ``fill_req_addr``) leave 25 ps later at SS and 14.5 ps later at FF than
  in release 2.3, since their registers' branch carries one more clock
  buffer. Their minimum delays grow by as much.

Insertion delays of the released layout against release 1.1's views, at
the rising edge, the largest change over the input transitions, in ps
(``make compare-views``, run 41):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest
     - latest
   * - core_clk
     - SS
     - -8.0
     - -6.0
   * - core_clk
     - FF
     - -6.6
     - +3.8
   * - reg_clk
     - SS
     - -14.1
     - +15.2
   * - reg_clk
     - FF
     - -7.8
     - +13.4

The falling edge clocks no register or SRAM, and its tables are not held:
reg_clk's latest falling edge at SS lies 27.1 ps after release 1.1's.

Release 2.3
-----------

Release 2.3 lays both layouts out again for two mends of the selection: the
order between banks and an instruction at byte 14 (interface note,
Threads). The execution cluster sees the same ports and the same contract;
a dropped selection never reaches the issue pins, and its credit stays in
the block. For the chip it changes:

- Nothing in the footprint. Each layout's abstract keeps its outline, pins
  and straps.
- The Liberty views of both layouts (``views/``, ``views/portrait``). The
  released layout's minimum periods at SS are 946.9 ps on core_clk and
  1,189.1 ps on reg_clk, the derivative's 921.0 and 1,018.9 ps. The
  released layout's views have no hold-side arc worse than release 1.1's,
  but core_clk's latest register at SS arrives 29.3 ps before release
  1.1's at the rising edge, past the 20 ps allowed (mended in release 2.4).
- The constraints of the 900 MHz grade, ``decode_cluster_func_900mhz.sdc``,
  beside the 1.0 GHz file (Port timing).
- Power outside the SRAMs: 11.832 and 13.145 mW on the released layout at
  900 MHz and 1.0 GHz, 11.850 and 13.158 mW on the derivative.
- The derivative's hand-off constraints count the port budgets from other
  registers than its sign-off run does, which moves input hold at SS by
  6.7 ps (Port timing).

The figures of the sections below are those of their releases.

Release 2.2: the portrait derivative
------------------------------------

The derivative part places each cluster in a portrait slot, with the
instruction memory fabric to the north and the execution cluster to the
south. Its block is ``decode_cluster_portrait``: release 2.1's netlist laid
out again in 105.300 x 157.950 um, on M1 to M7 with nothing above M7, and
signed off at 1.0 GHz and 900 MHz. The cell in its netlist, views and GDS is
still ``decode_cluster``, since the RTL is release 2.1's byte for byte; a
chip takes one of the two layouts. Clocks, resets, modes, port budgets and
the behaviour of every port are those of the released block, and the
sections below hold for it except where this one says otherwise.

Pins by edge. Every pin is 25 um or more from the north-east corner.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - span
   * - north
     - ``fill_req_*`` west, then ``fill_*`` with the line data east (198)
     - M5
     - x from 1.0 to 79.3 um
   * - south
     - ``stall_mask``, ``redirect_*``, ``credit_return`` at the west end,
       then ``issue_valid`` and ``issue_op`` lane 0 to lane 3, each lane's
       valid first and its operation bits from the top (476)
     - M5 and M3, alternating
     - x from 1.0 to 104.3 um
   * - west
     - AXI4-Lite (106), then the clocks and resets, then ``scan_en``,
       ``test_mode`` and each chain's input and output side by side (28)
     - M4
     - y from 15.8 to 71.1, 74.2 to 83.7 and 86.9 to 134.3 um

Straps. The M7 straps run north to south at the chip grid's 6.144 um pitch,
the first centred 0.024 um past the core edge (x = 1.104 um), and are the
supply pins, as in the released block. The monitor keep-out at the
north-east corner, 25 x 25 um, holds no cells and no routing on M1 to M3,
and is open on those layers in the abstract.

Views. ``views/portrait/`` holds the abstract and the Liberty views at SS,
TT and FF, and ``make views LAYOUT=decode_cluster_portrait`` writes them
with the netlists, SDC, SPEF and spare list into ``build/portrait/handoff``.
They are the derivative's own contract, written from its own layout, and
are not held to release 1.1's or release 2.1's arcs. The minimum periods
are 920.0 ps (SS), 676.3 ps (TT) and 556.9 ps (FF) on core_clk and
1,027.9 ps (SS) on reg_clk. ``make compare-views-2.1`` lists every arc that
moved against release 2.1's views: at SS 307 input hold, 309 input setup
and 927 output arcs, nearly all of them, since every port moved.

Insertion delays of the port registers, late at SS and TT and early at
FF, in ps, against release 2.1's (run 33):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest
     - latest
     - release 2.1 earliest
     - release 2.1 latest
   * - core_clk
     - SS
     - 157.50
     - 260.35
     - 164.29
     - 263.78
   * - core_clk
     - TT
     - 117.36
     - 202.43
     - 120.26
     - 201.87
   * - core_clk
     - FF
     - 93.97
     - 168.32
     - 94.88
     - 164.68
   * - reg_clk
     - SS
     - 211.15
     - 335.27
     - 193.43
     - 293.39
   * - reg_clk
     - TT
     - 157.60
     - 252.37
     - 142.98
     - 224.50
   * - reg_clk
     - FF
     - 127.47
     - 204.58
     - 114.65
     - 183.50

reg_clk comes 13 to 42 ps later than in release 2.1, because its pin is at
the middle of the west edge and its register block in the south-west; the
chip balances its tree against these figures.

Spares. 36 islands of the released mix, 534 cells, on a 15 x 18 um grid
clear of the banks, the channel and the keep-out, listed in
``decode_cluster_spares.txt`` of the hand-off.

Power at 1.0 GHz on the workload: 13.245 mW outside the SRAMs and
64.183 mW with them (release 2.1: 13.104 and 63.949 mW).

Release 2.1
-----------

Release 2.1 is the power recovery: a new layout of the gated RTL behind
release 2.0's outline, pins, pin order, grades and hand-off contract,
signed off at both grades. For the chip it changes:

- Nothing in the footprint. The abstract equals release 2.0's byte for
  byte.
- The Liberty views, which are new (``views/``). No hold-side arc is worse
  than release 1.1's views, no output is earlier, and the minimum periods
  are 948.7 ps (SS), 706.2 ps (TT) and 572.5 ps (FF) on core_clk and
  1,083.0 ps (SS) on reg_clk. The arcs that moved against release 2.0's
  views are listed by ``make compare-views-2.0``.
- The insertion delays at FF against release 1.1's views: core_clk latest
  -5.73 ps, earliest +0.78 ps; reg_clk latest +6.66 ps, earliest +7.59 ps
  (release run 30).
- Power: 11.794 mW outside the SRAMs at 900 MHz and 13.104 mW at 1.0 GHz
  on the workload (13.65 and 15.16 mW in release 2.0); 60.442 and
  63.949 mW with the SRAMs.
- Clock gates: two a thread in the thread table (``u_control_gate`` on the
  window and control state, enabled by the reset, a redirect, a decode
  write-back, a completed line, a start, a FENCE.I end and an edge of the
  thread enable; ``u_count_gate`` on the request counts, enabled by the
  same terms without the enable edge and with a dropped line and a wanted
  request with room), and 9 gates inferred on the fill port's line channel
  entries and the request address stage. Every gate opens under
  ``scan_en``. No SRAM clock is gated.
- The spare list: 534 cells on the same grid and mix as release 2.0, placed
  anew with the layout.

Release 2.0
-----------

Release 2.0 is a new layout of the same RTL as release 1.3, closed at
1.0 GHz and signed off at both grades. For the chip it changes:

- Nothing in the footprint. The abstract equals release 1.3's byte for
  byte: the same outline, pins, pin order and M7 straps.
- The Liberty views, which are new and state a minimum period within the
  1.0 GHz clocks. No hold-side arc is worse than release 1.1's views, which
  the chip has closed against since release 1.2.
- The constraints, which carry the 1.0 GHz clocks and budgets (Port timing).
- The insertion delays (below), within 14.5 ps of release 1.1's.
- The spare list, 534 cells with more inverters, NOR2 and AO22 over the
  thread table (Spare cells).

Clocks
------

``core_clk`` runs at 1.0 GHz (1.000 ns) in the faster grade and at 900 MHz
(1.111 ns) in the other, and ``reg_clk`` at half that, 500 MHz (2.000 ns) or
450 MHz (2.222 ns). ``reg_clk`` is divided from ``core_clk`` outside the
block, and
its rising edge must reach its pin within 20 ps of the coincident rising
edge of ``core_clk`` at its pin, at every corner. The block times its paths
between the two clocks as ordinary one-period paths, and that 20 ps is
already inside their uncertainty (50 ps for setup, 28 ps for hold).

The block matches its own two trees, so the chip aligns the pins and must
not skew one pin to make up for the insertion delays below. The mean
register arrivals of the two trees are matched at the clock tree stage,
with ``reg_clk`` between 15 ps behind and 3 ps ahead of ``core_clk``. The
branches of the start-address and enable registers of ``reg_clk`` are then
delayed on purpose, because they launch short paths into the thread PCs of
``core_clk``, so the mean of ``reg_clk`` below lies 31 ps after that of
``core_clk`` at SS. The block's sign-off times every path between the clocks
with the propagated trees. The chip tree uses the insertion delays to place
the block's registers against those of its neighbours.

The table gives the insertion delays from each pin to its registers for the
rising edge, at an input transition of 20 ps and with the block's 5%
derates. The Liberty views hold them as ``min_clock_tree_path`` and
``max_clock_tree_path`` tables over the input transition. The mean arrival,
taken with an ideal edge at the pin, is the reference of the port budgets
below.

.. list-table::
   :header-rows: 1

   * - corner
     - ``core_clk`` min
     - ``core_clk`` max
     - ``core_clk`` mean
     - ``reg_clk`` min
     - ``reg_clk`` max
     - ``reg_clk`` mean
   * - SS
     - 170.4 ps
     - 224.6 ps
     - 189.6 ps
     - 204.7 ps
     - 244.3 ps
     - 220.9 ps
   * - TT
     - 126.1 ps
     - 163.7 ps
     - 139.9 ps
     - 152.1 ps
     - 180.6 ps
     - 163.0 ps
   * - FF
     - 101.4 ps
     - 129.7 ps
     - 112.8 ps
     - 121.2 ps
     - 143.6 ps
     - 130.3 ps

These figures come from the views of release 2.0 (the flow's report of the
views session of each corner). They move with every new layout, so take
them from the views that are handed over with the layout, never from this
table. Release 2.0 is held to release 1.1's views: the insertion delays that
the Liberty views state lie within 14.5 ps of release 1.1's, no hold-side
port arc is worse (``views/listed_misses.tsv`` is empty), and the abstract
is release 1.1's byte for byte, so the chip takes release 2.0 in place of
1.1, 1.2 or 1.3 without new floorplan or pin work.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous to both
clocks. Each enters a two-flop synchronizer in its own domain, so assertion
and release are both synchronous to the block's clock.

- Each reset must be held low for at least four rising edges of its own
  clock, with that clock running.
- The execution cluster and the instruction memory fabric must be reset
  together with the core domain, so that no credit, redirect or line from
  before the reset arrives after it. A line requested before the reset
  could otherwise be written into a window of the restarted thread.
- A register reset alone stops the running threads as a falling enable
  does. The core domain goes on, so operations already selected still
  issue, and redirects and credits are still counted.

The constraints bound each reset pin to half a core period (500 ps at
1.0 GHz, 555 ps at 900 MHz) from the pin to the first synchronizer stage,
counted without the clock tree, with no hold check.

Execution cluster and fabric
----------------------------

The block has no ready on its issue port. The execution cluster is held to
the rules of the Decode cluster interface note, section Execution cluster
obligations:

- Credits. After reset the block holds 32 credits and the execution cluster
  holds none. It returns each credit exactly once on ``credit_return``
  (0 to 4 a cycle), after it has taken the operation. Four operations a
  cycle are sustained when each credit returns two cycles after its
  operation reaches the issue pins.
- Path count. It keeps a three-bit path count for each thread, zero after
  reset, and adds one (modulo 8) for every redirect that it sends for that
  thread. An operation whose ``path`` field differs from the count is dead.
  It is dropped, nothing of it is executed, and no redirect is sent for it.
- Redirects. For every live operation with ``wait`` = 1 it sends exactly
  one redirect for that thread, taken or not, and at most one redirect a
  cycle over all threads. A redirect for a trap or an interrupt may be sent
  at any time.
- Stall. A stall bit that is high on the pins in cycle c stops selection of
  its thread from cycle c+1. Once the bit is raised, the execution cluster
  must still take one more live operation of that thread, which the block
  may already have selected.

The instruction memory fabric returns exactly one line for each request, in
any order, and sends no line that was not requested.

Port timing
-----------

Every budget is an external delay counted from the mean clock arrival at
the block's registers of the port's clock (the mean column above). An input
budget is the time after that edge at which the input is valid at the pin.
An output budget is the time that the chip needs after the pin. Every
minimum delay is 0 ps from the same edge.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input at 1.0 GHz
     - output at 1.0 GHz
     - input at 900 MHz
     - output at 900 MHz
   * - ``fill_*`` (both channels, west)
     - ``core_clk``
     - 550 ps
     - 550 ps
     - 610 ps
     - 610 ps
   * - ``stall_mask``, ``redirect_*``, ``credit_return`` (east)
     - ``core_clk``
     - 405 ps
     -
     - 445 ps
     -
   * - ``issue_valid``, ``issue_op`` (east)
     - ``core_clk``
     -
     - 355 ps
     -
     - 390 ps
   * - ``axi_*`` (south)
     - ``reg_clk``
     - 1.0 ns
     - 1.0 ns
     - 1.1 ns
     - 1.1 ns
   * - ``scan_in``, ``scan_out``
     - domain of the chain
     - 20% of the period
     - 20% of the period
     - 20% of the period
     - 20% of the period

The 1.0 GHz budgets keep the share of the cycle of the 900 MHz ones,
rounded up to 5 ps. The block signs off at each grade with that grade's
budgets. The hand-off package holds the functional constraints of both
grades, ``decode_cluster_func.sdc`` (1.0 GHz) and
``decode_cluster_func_900mhz.sdc`` (900 MHz). Each is written from the
layout, so its budgets count from a register of that layout's clock tree,
and each is checked against the sign-off run of its grade.

That register is the one nearest the mean arrival on the flow's own
extraction. The sign-off run picks its own on its extraction, and on the
derivative the two differ: the hand-off constraints count core_clk budgets
from ``u_threads.gen_thread[24].pc[0]`` and reg_clk budgets from
``u_regs.g_start[5].start_address[10]``, the sign-off run from
``u_threads.gen_thread[2].pc[19]`` and ``u_regs.g_start[23].start_address[21]``.
At SS the derivative's inputs then hold 24.7 ps by the hand-off constraints
and 18.7 ps by its sign-off (18.1 ps with the sign-off run's registers
written into the hand-off constraints). A chip that times the derivative
with these constraints should allow for 7 ps less input hold at SS than
they state.

The block was closed with every input, the clock pins included, driven by
``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF, which is a short
wire and the input register of a neighbouring block. A stronger load or a
weaker driver must be timed by the chip. The Liberty views were written
without the driver, so the chip times its own driving cells and wires once.

Note that the Liberty views carry the block's derates inside their setup
and hold arcs, while their clock-to-output arcs take the chip's own derate
like any cell. The chip must therefore apply its 5% cell derate to the
block as well.

Hold at the input pins is tight at FF. The hold arcs of the FF view are the
requirement, and the chip adds delay on its side where its path is shorter.

Power
-----

The supply pins are the M7 straps, which run north to south over the whole
core height. They are 0.288 um wide at a pitch of 6.144 um for each net. The
first VDD strap has its left edge at x = 0.96 um and the first VSS strap at
x = 4.032 um, which gives 26 VDD and 25 VSS straps. The pitch is counted
from the block origin on the M7 tracks, so the chip's M7 straps land on
them when the block is placed on the chip's strap grid.

The specification holds the static IR drop within 3% on VDD and on VSS,
with 3.5 mW in each SRAM. That 3% is the block's own budget, measured from
its M7 straps. The drop of the chip grid down to the straps adds to it, so
the chip's limit must be shared between the levels.

The sign-off analysis feeds each net over all its M7 straps and loads every
cell with its power on the simulated workload at TT, 62.0 mW in all. Each
SRAM carries its Liberty power at that activity (2.6 mW) plus the 3.5 mW of
the specification, 6.1 mW. The worst drop was 6.5 mV (0.93%) on VDD and
6.4 mV (0.91%) on VSS, both beside an SRAM (release 1.2, run 16). The block
therefore takes under a third of its 3% budget, and the chip grid must
deliver the straps within the rest of the chip's limit.

Floorplan
---------

- The north-east 25 x 25 um (x from 133.004 um, y from 80.3 um) is kept for
  the process and thermal monitor. The block has no cells there and no
  wiring on M1 to M3. Its M4 to M7 wiring and straps cross the corner. No
  pin lies on the 25 um of either edge beside it.
- The abstract blocks every layer over the whole outline, except M1 to M3
  and the implant layers in the monitor corner. The chip has no free layer
  over the block.
- Pins are on M4 on the west edge (198), M4 and M6 alternating on the east
  edge (476, in the 78 um below the monitor corner) and M5 on the south
  edge (134).

Scan
----

The block has 11 scan chains. Chains 0 to 8 are on ``core_clk`` (641
flops, 640 in chain 8) and chains 9 and 10 on ``reg_clk`` (624 flops each).
The scan flops have an inverting output, so a bit shifted through a chain
of odd length comes out inverted. The flops of each chain follow the clock
tree, and their order in the final netlist is written to
``build/flow/reports/scan_chains_cts.list``, which test pattern generation
needs with the netlist.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - 1.0 GHz and 500 MHz, or 900 MHz and 450 MHz
   * - scan shift
     - 1
     - 1
     - both at 100 MHz

``scan_en`` must be 0 whenever ``test_mode`` is 0. In test mode the reset
pins act directly on every flop of their domain, in place of the
synchronizers, and the tester holds them still while shifting.

Spare cells
-----------

The block carries 534 spare cells in 36 islands for fixes in metal alone
(``doc/plan.rst`` gives the grid and the contents). Every island holds a
scan flop, two NAND2, two NOR2, an AOI21, an OAI21, an AO22 in place of a
2:1 mux, two inverters, a buffer and its tie cells. The 11 islands whose
grid cell lies mostly over the thread table carry a third row of two AO22,
two inverters and two NOR2, because release 1.3's fix for the thread table
took nearly all of those kinds from the islands there. The hand-off list
``decode_cluster_spares.txt`` (``make views``, written by
``scripts/list_spares.py`` from the final DEF) gives each spare's instance,
cell, place in um and orientation. Every spare input is tied to its
island's tie cells and every output is open. The spare flops have their
clocks tied low and lie on no scan chain.

A metal-only ECO keeps the base layers and every cell's place. It may
change M1 to M7 and V1 to V6, although a fix should not need M1, which
holds only the cells' own shapes and the rails. The supply rails, the M5,
M6 and M7 straps and their vias stay, and so do the block's pins, since the
chip lands on them. An ECO that takes a spare clears dont_touch on the cell
and its tie net, keeps the cell's name, and moves the inputs it needs off
the ties. Each spare taken is listed in a file of one instance and its fix
a line (``SPARES_USED``), and the hand-off list then marks its use and ends
with the spares left in each island. A spare flop takes its clock from a
leaf net of its domain's tree and joins a chain between two flops on that
same leaf net (QN of the flop before to its SI, its QN to the next SI, SE to
the neighbours' scan enable net). The chain list and the timing views
change with such a fix, and the block's hold and the hand-off views must be
made again.

Release 2.0 is a new layout, so none of its spares is taken. Release 1.3's
ECO and its list of 56 spares taken belong to release 1.2's layout (commit
96c5905).

Hand-off views
--------------

``make views`` writes the views from the final routed database
(``build/flow/6_final.odb``) into ``build/handoff`` and checks each of them
but the constraints against the sign-off report, which ``make handoff``
adds once the sign-off command has run. Both stop at the first view or check
that fails. The abstract and every Liberty view begin with a comment line
that names ``flow/handoff.tcl`` as their generator, and hold no date or path,
so the same layout always gives the same files.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by
   * - ``decode_cluster.gds``
     - layout, standard cells merged, each SRAM an empty abstract cell,
       nothing on V7 or above
     - the GDS stage (``6_final.gds``), copied
   * - ``decode_cluster.lef``
     - abstract: outline, every signal pin on its edge and layer, VDD and
       VSS as the M7 straps, every layer blocked over the outline except M1
       to M3 and the implants in the monitor corner
     - views session at SS
   * - ``decode_cluster.v``
     - netlist for timing and simulation, without filler, taps or supply
       connections
     - views session at SS
   * - ``decode_cluster_lvs.v``
     - netlist for LVS, with filler and taps, and VDD and VSS connected to
       every cell
     - views session at SS
   * - ``decode_cluster_func.sdc``, ``decode_cluster_func_900mhz.sdc``,
       ``decode_cluster_shift.sdc``
     - constraints of each mode as the timer writes them, the functional
       ones at 1.0 GHz and at 900 MHz
     - timing session of each mode, SS and FF
   * - ``decode_cluster_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views, propagated clocks, no port driver
     - views session of each corner
   * - ``decode_cluster_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of every connected net
     - views session of each corner

Each corner is written in a session of its own, because a view written with
several corners loaded takes the slow clock-to-output at every corner and
hides hold at the chip. ASAP7 ships one set of extraction rules, so the three
parasitics files hold the same wires, and the corners differ only in their
cells. The Liberty views are written from the functional constraints without
``set_driving_cell``, so the chip times its own driving cells and wires once.

The constraints of a mode are read on the final database in a session with
SS and FF loaded, exactly as the final stage times the block, and the timer
then writes them out. They keep the port driver and load that the block was
closed with, and the clock of each port budget refers to the register that
the budget was measured from, so they source nothing and need no procedure
of the flow. ``set_driving_cell`` is written without its library, so that the
files serve at every corner. The slacks of that session are the reference
for the constraints check below.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - view
     - check
     - tolerance
   * - constraints
     - Each mode's file is read with ``decode_cluster.v`` and the parasitics
       of SS, then of FF, one corner a session, with the platform's
       libraries and nothing else from the project. It must read without a
       message, ``check_setup`` must list no
       unconstrained endpoint but the four unread address bits, and the
       worst setup and hold slacks must equal the reference.
     - 5 ps
   * - constraints
     - The same slacks are held to the sign-off figures of that mode and
       corner in the report of the sign-off run of the file's grade (the
       900 MHz run for ``func_900mhz``, the 1.0 GHz run for the others). The
       report must exist and must have been made from the DEF that the
       grade's configuration names, which is the layout's ``6_final.def``.
     - setup 30 ps, hold 5 ps
   * - Liberty
     - The abstract and the Liberty view stand as one block in a small top,
       and 14 ports (inputs and outputs of every interface) are timed
       through them, setup and hold. Input slacks and output arrivals must
       agree with the flat timing of the netlist and parasitics at the same
       corner.
     - 10 ps
   * - abstract
     - Against ``6_final.def`` and the GDS: the same outline (the GDS top
       cell's box), the same pins with the same shape, edge and layer (the
       GDS pin labels), the same supply straps, every routing layer blocked,
       M1 to M3 and the implants open over the monitor corner only, and no
       layer above M7.
     - exact
   * - netlists
     - Both hold the cells of ``6_final.def`` by master and its pins. The
       timing netlist holds no filler or tap cell, and every cell of the LVS
       netlist is connected to VDD and VSS.
     - exact
   * - GDS
     - No shape on V7 or above.
     - exact
   * - parasitics
     - Every net with a driver and a load is in the file.
     - exact

The Liberty views also state each clock's minimum period. ``make views``
holds it to 1.000 ns for ``core_clk`` and 2.000 ns for ``reg_clk`` at every
corner (``scripts/check_view_periods.py``, report ``handoff_periods.rpt``),
so that a chip of the 1.0 GHz grade can time the block with them. Release
1.3's SS view stated 1,033.7 ps and fails that check.

``make check-handoff-cases`` runs each check on bad inputs made from the
views of the last ``make handoff`` (``tests/cases/handoff_bad_inputs.sh``)
and passes only when every check rejects its bad input: a clock period
changed, an output left without its delay, a ``source`` line, a delay table
scaled by 1.1, a pin moved to another layer or edge, another outline, the
monitor corner blocked on M2, an M8 obstruction, a GDS label on the wrong
layer, a filler in the timing netlist, a tap missing from the LVS netlist and
a minimum period 1 ps past the limit.

The sign-off command extracts and times with its own tools. In release runs
10 and 14 its setup slack at SS was 23.3 ps above the flow's (103.4 against
80.2 and 80.1 ps), so that comparison is coarse, and the flow's own timing of the
final database is the reference that counts. In run 10 every other
difference was within 17 ps for setup and 4.2 ps for hold, and the Liberty
views agreed with flat timing within 0.2 ps at every probe path and corner,
and the abstract, the netlists and the GDS passed their checks with 808
signal pins on each side. All 16 bad inputs were rejected.

The SRAM has a typical view only. Every arc through it at SS and FF, the
insertion delay and hold of its pins, and its share of power and drop are
therefore estimates, taken from the typical view with a 10% derate (timing)
or with the specified 3.5 mW added (power).

Committed views
~~~~~~~~~~~~~~~

The chip places the block by its abstract and times it with its Liberty
views, so ``views/`` holds the abstract and the three Liberty views of the
release, release 2.0's since its layout. Those of release 1.1 are in commit
887b292, and those of release 1.3 in commit 96c5905. The sign-off command's
rebuilt check compares these files with the views just built, in both
configurations, so ``make signoff`` and ``make release`` write the views
before they run it.

A later layout must keep the outline, the pins with their direction, layer,
shapes and order, and the M7 supply straps of the reference, and no
hold-side arc may get worse. ``make compare-views`` runs
``scripts/compare_views.py`` on the built views against ``views/`` of the
commit named by ``VIEWS_REFERENCE`` (887b292, release 1.1) and writes
``build/handoff/reports/views_vs_reference.rpt``. ``make
compare-views-1.3`` lists every arc that differs from release 1.3's views
by more than 1% and 0.5 ps, the rebuilt check's tolerance, and judges
nothing (``views_vs_release_1_3.rpt``).

.. list-table::
   :header-rows: 1

   * - view
     - compared
     - fails when
   * - abstract
     - outline, every pin (direction, use, layers, shapes) and the pin order,
       supply pins, obstructions (reported only)
     - any difference but in the obstructions
   * - Liberty, each corner
     - every input's setup and hold requirement, point by point, and every
       output's largest and smallest delay, with the largest change of each
       kind. The insertion delay, clock-to-output, minimum period and pulse
       width of each clock are reported only.
     - a hold requirement grows, or an output's smallest delay shrinks, by
       more than ``VIEWS_TOLERANCE_PS`` (0 ps), or an arc is missing or added

The mean clock arrival at the registers is measured by the flow
(``handoff_views_*.rpt``), not by this comparison. ``make check-own-cases``
shows the comparison failing on copies of the committed views with one hold
requirement 1 ps longer, one output's delays 1% shorter, one pin on another
layer and one view missing.
