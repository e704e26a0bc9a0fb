Brassica-DEC decode cluster plan
================================

The decode cluster feeds one execution cluster of a SmartNIC packet engine. It
buffers the RV32IMC code of ``THREADS`` hardware threads (32 as built), selects
up to four threads a cycle from four different instruction buffer banks,
aligns, expands and decodes one instruction for each, and issues the four
operations to the execution cluster. Threads are interleaved as in
"Performance Gain from Data and Control Dependency Elimination in Embedded
Processors" (Codreanu and Hobincu), section II.A: a thread holds at most one live
instruction between selection and issue, so the block has no branch
prediction, flush or forwarding, and a redirect simply replaces the thread's
fetch pointer.

The block is flat, one level ``decode_cluster``, closed on ASAP7 with the
routing stack cut to M1 to M7. The ports, registers and every rule that the
testbench checks are given in the interface note (``interface.rst``). This
note gives the structure, the clocking, the floorplan and the budgets behind
them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - Return inputs
     - ``return_input``
     - input register of the stall mask, redirect and credit return
   * - Thread table
     - ``thread_table``
     - per thread: PC, path count, buffer window and valid bits, residue
       halfword, outstanding requests, enable, wait, in-flight, FENCE.I and
       start state; eligibility
   * - Thread select
     - ``thread_select``
     - per-bank round robin, pick of up to four banks, bank busy, credit pool,
       slot control
   * - Fill port
     - ``fill_port``
     - line channel with skid buffer, window check, two write engines, request
       arbiter and queue, request output register
   * - Instruction buffers
     - ``ibuf_bank`` x8 around ``ibuf_ram``
     - address and write mux, one ``fakeram7_128x64`` each
   * - Read crossbar
     - ``read_crossbar``
     - eight 64-bit banks to four slots
   * - Decode slots
     - ``decode_slot`` x4 with ``rvc_expand`` and ``rv32_decode``
     - halfword alignment, compressed expansion and RV32IM decode in one stage
   * - Issue merge
     - ``issue_merge``
     - lane packing and output register
   * - Registers
     - ``axi_regs``
     - AXI4-Lite slave, enables, start addresses, status
   * - Wrappers
     - ``reset_sync``, ``clock_gate``, ``rx_channel``
     - reset synchronizer, integrated clock gate, receive channel

The first synthesis at the slow corner (commit 4981ab1) gave the count below,
against the plan's estimate of 38,000. The read crossbar was merged into the
top level. Placement at commit bc9a8cc added 3,500 cells (scan, port and
repair buffers) to 43,172, and the clock tree, timing repair and hold buffers
come on top. ``THREADS`` stays at 32, the largest count allowed, because that
is the nearest to the specified size of about 50,000 placed standard cells.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``u_threads``
     - 19,937
     - 2,826
   * - ``gen_slot`` (4)
     - 4,987
     - 1,156
   * - ``u_regs``
     - 3,530
     - 1,248
   * - ``u_fill``
     - 3,482
     - 925
   * - top level and read crossbar
     - 2,705
     - 0
   * - ``u_select``
     - 2,356
     - 385
   * - ``u_issue``
     - 1,047
     - 404
   * - ``gen_bank`` (8)
     - 785 and 8 SRAMs
     - 0
   * - ``u_return``
     - 109
     - 72
   * - reset synchronizers (2)
     - 6
     - 4
   * - total
     - 38,944
     - 7,020

Thread t lives in bank t mod 8 at local index t div 8. A bank word address is
{local index, word}, 2 + 5 bits, so each thread owns 32 words of 64 bits, which
is 256 bytes or 64 four-byte instructions. The window of a thread is 16
consecutive 16-byte lines, and line L sits in slot L[7:4] of the thread's
words. A fill line is two words, so it takes its bank for two cycles.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - registered at its end
   * - IN
     - return bus from the east pins
     - stall mask, redirect, credit return
   * - TS
     - redirect applied to PC, path count and window, hit check, fill
       completion, write-backs from DEC, starts
     - thread table, eligibility, and whether the next word's line is
       buffered
   * - SEL
     - per-bank round robin, pick of up to four banks in rotating order from
       the bank after the last one granted, credit reservation, bank address
       and enable
     - SRAM address (captured by the SRAM), slot control
   * - RD
     - SRAM read and crossbar
     - slot word
   * - DEC
     - alignment with the residue, compressed expansion, decode, next PC
     - decoded operation, write-back
   * - ISS
     - packing onto the lowest lanes
     - issue pins

The select loop runs in one cycle from the registered eligibility, bank busy
and credit state, and from the stall mask and redirect in the IN register, to
the grants and the round-robin update. Each bank's address comes from its own
round robin, and the pick of banks reaches only the read enables, so the
bank-level pick stays off the address path. Nothing stands between SEL and
the SRAM pins.

Derived figures
---------------

Redirect latency. A redirect on the pins in cycle 0 is in the IN register in
cycle 1, where TS writes the target and the new eligibility. SEL reads the
bank in cycle 2, RD in 3, DEC in 4 and ISS in 5, so the operation is on the
issue pins in cycle 6. A target at PC[2:1] = 3 with no residue is read twice
back to back (the first word supplies the low halfword), which moves the
operation to cycle 7. The limit of seven cycles is then used up, so no stage
can be added on this path.

Byte 14. An instruction without a residue needs only the line of its PC, so
a 16-bit one at byte 14 does not wait for the next line. Its second read
takes a word of the next line, and SEL passes on with the slot whether that
line was buffered. If it was not and the instruction is 32 bits long, DEC
drops it: no operation, a write-back that keeps the PC with the low
halfword as residue, and the credit back in the pool on the next edge. The
thread is selected again once the next line is written and reads that word
alone. A per-line record of the last halfword's length would have avoided
the dropped selection, but its 512 flops cost about 190 um2, against 43 um2
of room under the area limit.

Turnaround. A thread selected in cycle s writes back from DEC at the end of
s+2, TS takes it in s+3 and the thread can be selected again in s+4. Each
thread therefore offers one operation every four cycles, so 32 threads offer 8
a cycle and 24 offer 6, both above the peak of four. A bank offers THREADS/8
reads every four cycles, so the eight banks together offer 8 or 6 reads a
cycle.

Credit loop. A credit reserved in cycle s is on the issue pins in s+4. With
an execution cluster that holds an operation r cycles, the credit is back on
the pins in s+5+r, in the IN register in s+6+r, and SEL spends it in that
cycle. The loop is 6 + r cycles, so four operations a cycle need 4(6 + r)
credits. ``CREDITS`` = 32 allows r = 2.

Stall. SEL reads the stall mask from the IN register, so a stall bit on the
pins in cycle c blocks selection from c+1. An operation selected in cycle c
is still issued, so at most one live operation follows a stall.

Fill bandwidth. Straight-line code at four operations a cycle of about three
bytes each needs about 12 bytes a cycle. The line channel takes one 16-byte
line a cycle, and two write engines write two lines to different banks at
once, so one line a cycle is sustained. A line written costs its bank two
read cycles.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - clocks
   * - ``core_clk``
     - 1.111 ns (900 MHz)
     - everything except the register block
   * - ``reg_clk``
     - 2.222 ns (450 MHz)
     - the AXI4-Lite slave and its registers

The register clock is divided from the core clock outside the block and
enters on its own pin, with its rising edge on every second core edge. The
constraints create both clocks from time zero, and the limits list them as
related, so paths between them are ordinary timed paths with no synchronizer.
A path from ``reg_clk`` to ``core_clk`` gets one core period, and so does a
path from ``core_clk`` to ``reg_clk``, from the core edge just before the
register edge. Because the block's own paths between the clocks depend on the
two pins being aligned, the integration requires them to arrive within 20 ps
of each other. That skew is added to the uncertainty between the clocks
(50 ps for setup, 28 ps for hold), and the two clock trees are matched inside
the block.

Each domain has its own reset pin, synchronized in its own domain by two plain
flops with no asynchronous clear. Assertion and release are both synchronous,
so no flop sees a reset edge that is not timed. Every other flop takes the
synchronized reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. In test mode the synchronizer output is replaced by the
reset pin.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - as above
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - both at 10 ns (100 MHz)

Uncertainty is 30 ps for setup and 8 ps for hold in both modes. Corners are SS
(0.63 V, 100 C), TT and FF. The SRAM has a typical view only, so its arcs take
a 10% derate, and every figure that rests on it is an estimate.

Clock trees. Both trees are built with BUFx12f at the root and on the trunk
and BUFx4 and BUFx8 at the leaves, to 30 ps of skew and 60 ps of slew at SS.
The mean register arrivals of the two trees are matched within 15 ps at SS
and FF, with ``reg_clk`` at or behind ``core_clk``, because nearly every path
between the clocks launches from ``reg_clk``. The trees share no cell, so a
path between them carries the full early and late derates of both trees on
top of the 28 ps of uncertainty. Three deliberate offsets follow from that
and from the SRAMs' hold, each measured on release 1.1 (run 15):

- The branches of the 32 start-address clock gates and of the enable gate
  are delayed, a BUFx4 at a time behind the gate, while that lowers the hold
  shortfall of the paths that their registers launch into the thread PCs
  and of those that they capture. A branch keeps 50 ps of setup on the paths
  it launches, and its latest register may lie no more than 25 ps past the
  latest port register of ``reg_clk`` in release 1.1. The same rule delays
  the branch of the issue and fill output registers where their outputs
  would reach the pins sooner than release 1.1's views allow.
- Each SRAM is clocked by a BUFx4 beside its clock pin, fed from the net one
  level above the nearest ungated ``core_clk`` leaf. The SRAM is then clocked
  about 20 ps at FF before the registers that drive it, which its 50 ps hold
  needs, and its read data leaves as much earlier. Release 1.1's input
  paths had 105 ps of setup to spare at SS.
- The registers at the ports keep their clock arrivals within 15 ps of
  release 1.1's, because the chip balances its tree against the insertion
  delays of release 1.1's views. A clock whose port registers arrive earlier
  gets a buffer at its root.

Hold repair aims at 8 ps beyond the requirement and adds buffers only where
a path misses that margin. The outputs and inputs are held besides to the
hold-side arcs of release 1.1's views (``constraints/port_arcs_release_1_1.tsv``,
written by ``flow/port_arcs.tcl``), in a session at FF alone after the tree,
on global routes, and in three ECO rounds on the extracted routed database
(both corners, FF, SS), each routing only the changed nets.

Floorplan
---------

Sizes. The plan's estimate of 38,000 cells at about 0.14 um2 and eight macros
of 16.72 x 21.6 um (2,890 um2 together) gives 8,210 um2. At 52% utilization
that is a core of 15,790 um2, which at 1.5:1 is about 155 x 103 um. The first
synthesis replaces the cell area. At commit bc9a8cc the netlist holds
5,470 um2 of cells, and with the macros at 52% the core is 155.84 x 103.14 um
inside a die of 158.00 x 105.30 um (1.08 um margin, 1.501:1). The outline is
frozen at RTL freeze.

RTL freeze is declared at commit b00a704, the last change of the RTL, with a
die of 158.004 x 105.300 um (core 155.844 x 103.140 um inside a 1.08 um
margin) at 52.01% starting utilization. Later RTL changes need a reason from
a report, a review or a failing test. One has followed: commit ce00eaf holds
a thread's count of requested lines at zero when its PC moves past it, after
the handshake run with seed 12 showed a thread that never requested its PC
line again (run 08). The outline is unchanged.

Data flows from west to east, and the regions follow it:

- West strip: fill staging and the request arbiter, next to the fill pins.
- Bank array: two columns of four macros. The west column is mirrored (MY)
  and the east column is not (R0), so every pin edge faces a shared channel of
  about 18 um, which holds the bank address muxes, the write-data registers
  and the first level of the read crossbar. The first level joins banks 2j
  and 2j+1, so even banks sit in the west column and odd banks in the east,
  pair 0 at the north. The banks of a column stand 0.48 um (ten M4 tracks)
  apart, because the lowest read pin lies 48 nm above the macro edge and its
  access wire breaks the wide-metal spacing to an abutted bank. The stack is
  then 87.84 um tall and centred, which leaves about 8 um above and below
  it.
- Middle: thread select against the channel, with the thread table around it.
- Decode slots 0 to 3 from north to south, east of the thread table.
- East strip: issue output registers and return input registers.
- South band under the thread table: the register block, next to the AXI4-Lite
  pins.
- North-east corner: the 25 x 25 um process and thermal monitor, a hard
  placement blockage and a routing blockage on M1 to M3. No pin lies on the
  25 um of either edge beside it.

Pins. The east edge carries 476 pins (4 issue valids, 400 operation bits, 32
stall bits, 37 redirect bits and 3 credit bits) in the 78 um below the
keep-out. M4 has a pitch of 48 nm, which gives 1,625 tracks there, or 3.4
tracks a pin, so the pins alternate between M4 and M6. The west edge carries
198 (163 on the line channel and 35 on the request channel). The south edge
carries 106 AXI4-Lite pins, four clock and reset pins, ``test_mode``,
``scan_en`` and 22 scan pins, 134 in all.

Power grid
----------

M1 and M2 follow the rails. M5 straps run north to south and cross the macros,
whose supply pins are on M4. M6 straps run east to west. M7 straps run north
to south at a fixed pitch and are the block's supply pins, where the chip
grid's M7 straps land. We plan about 15% of the tracks of M6 and of M7 for
straps, against the limit of 30%, because the read crossbar needs M6 and M7
over the bank array. Static IR drop must stay within 3% on VDD and VSS with
3.5 mW in each SRAM.

Test and clock gating
---------------------

Every functional flop except the four reset synchronizer flops is a scan flop,
and the spare flops stay off the chains (see below). Chains are
kept within one clock domain, so no lock-up latch is needed. One chain length
L is chosen after synthesis, and each domain gets ceil(flops / L) chains, so
every chain is within 10% of L. The trial netlist has 5,768 core flops and
1,248 register flops. Nine core chains of 641 and two register chains of 624
are within 2.2% of one length, while the planned ten and two would be 6.7%
apart and leave little room for later changes. The port list therefore carries
11 chains, 9 on the core clock and 2 on the register clock. Clock gates with a
test enable driven by ``scan_en`` sit on the thread table entries, the
start-address registers and the pipeline stages.

Chains are stitched by location after global placement, which fixes each
chain's members and ends. Once the clock tree is built, each chain is walked
again in the order of the tree, so that consecutive flops share a leaf
buffer where they can. A hop between two leaves sees the early and late
derates of both branches, and in the first layouts almost half the hold
buffers sat on such hops (run 06).

The walk pays 1 um of scan wire for a hop that leaves the leaf, 10 um for one
that also leaves the parent and 30 um for one onto another clock gate's
branch, and 2 um for each ps by which the capturing flop is clocked later
than the launching one (plus 6 ps for the derates of the paths the two no
longer share). In release 1.1 the chains crossed between gates 785 times
where 348 would have done, and such a crossing took 0.86 hold buffers.

Spare cells
-----------

The block carries 36 islands of spare cells, so that a fault found after the
base layers are made can be fixed in metal alone. The islands hold 468 cells
(47.8 um2), about 1% of the 48,080 cells after the clock tree. They are
built after the first global placement (``flow/spares.tcl``) and placed FIRM
on row sites, so that the placer and the legalizer move the other cells
around them and later stages leave them where they are.

Places. The islands stand on a grid of 17.36 x 19.10 um. The column pitch is
half the spacing of the two bank columns, so that one column lies in the
west strip, one on each bank column and one on the channel. The row pitch
divides the span between the middle of the band south of the array and the
middle of the band north of it into five. An island keeps 3 um from every
bank, from the channel over the whole core height (its mouths carry the
bank wiring out of it) and from the monitor keep-out, so the channel column
is empty, the bank columns have islands only in the two bands, and the
north-east corner loses four. An island on a tap moves east by whole sites.

.. list-table::
   :header-rows: 1

   * - column
     - x of the island (um)
     - region
   * - 0
     - 8.748
     - west strip
   * - 1
     - 26.136
     - over the west bank column, bands only
   * - 3
     - 60.858
     - over the east bank column, bands only
   * - 4 to 8
     - 78.192, 95.580, 112.914, 130.302, 147.636
     - decode slots and east strip

.. list-table::
   :header-rows: 1

   * - row
     - y of the island (um)
     - columns
   * - 0
     - 4.590
     - 0, 1, 3 to 8
   * - 1 to 3
     - 23.760, 42.660, 61.830
     - 0, 4 to 8
   * - 4
     - 81.000
     - 0, 4 to 6
   * - 5
     - 100.170
     - 0, 1, 3 to 6

The x and y are the lower left corner of the island, which is two rows
tall and 2.59 um wide. Column 5 of rows 1 to 4 sits at 96.660 um, one tap
further east. The hand-off list (``decode_cluster_spares.txt``) gives every
cell with its place and orientation.

Contents. Every island holds the cells below, named
``spare_<row>_<column>_<kind>``. Every input is tied to one of the island's
two tie nets (``spare_<row>_<column>_low`` and ``_high``) and every output
is open. The NAND2 inputs go high and all others low, so that both tie cells
carry loads.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - inputs
   * - ``flop``
     - SDFHx1_ASAP7_75t_L
     - 1
     - CLK, D, SI and SE low
   * - ``nand_0``, ``nand_1``
     - NAND2x1_ASAP7_75t_L
     - 2
     - high
   * - ``nor_0``, ``nor_1``
     - NOR2x1_ASAP7_75t_L
     - 2
     - low
   * - ``aoi``
     - AOI21x1_ASAP7_75t_L
     - 1
     - low
   * - ``oai``
     - OAI21x1_ASAP7_75t_L
     - 1
     - low
   * - ``mux``
     - AO22x1_ASAP7_75t_L
     - 1
     - low
   * - ``inv_0``, ``inv_1``
     - INVx1_ASAP7_75t_L
     - 2
     - low
   * - ``buf``
     - BUFx2_ASAP7_75t_L
     - 1
     - low
   * - ``tiehi``, ``tielo``
     - TIEHIx1_ASAP7_75t_L, TIELOx1_ASAP7_75t_L
     - 2
     -

The 7.5-track library has no 2:1 mux, so the AO22 stands in for one. With
select s, an island inverter gives s', and A1 = d0, A2 = s', B1 = d1,
B2 = s make Y = d1 when s is high and d0 when it is low.

The spare gates, the tie cells and the tie nets are dont_touch from
placement on, so that repair leaves them alone. The spare flops become
dont_touch only once the clock tree is built, because the database refuses
to move any pin of a dont_touch instance (ODB-0370). Their clocks are tied
low, so they are no sinks of either tree, and the timer lists their clock
pins as unclocked, which the flow's constraint check accepts for spare
flops alone. The scan stitching, the restitching after the clock tree and
the floorplan check leave them off the chains and count them, and the cell
report counts the spares apart from the dead cells.

Using a spare. An ECO first clears dont_touch on the spare and on its tie
net, since the database refuses to disconnect a pin of a dont_touch
instance (ODB-0370) or net (ODB-0372), and sets it again once the cell is
wired. The cell keeps its ``spare_*`` name, because the frozen check
matches cells by name and a renamed cell reads as one removed and one
added. Every spare taken into use is listed in ``eco/spares_used.tsv``, and
the floorplan and scan check, the cell report, the power groups and the
hand-off spare list read that list, so that a listed spare counts as a
functional cell and an unlisted one must still be unused. A spare flop is
clocked from a leaf net of its domain's tree, in place of the low tie on
CLK, and joins a chain between two flops on that same leaf net: the QN of
the flop before it goes to its SI, its QN goes to the SI of the flop after
it, and SE goes to the scan enable net of those neighbours. No new crossing
between clock gates appears, the chain grows by one flop, and the chain
list that goes with the netlist changes. Both new SI hops are timed in
shift mode at FF before routing, since a metal fix can add no buffer.

Layers. A metal-only fix keeps the base layers (wells, implants, Active,
Gate and V0) and the placement of every cell. It may change M1 to M7 and V1
to V6. The spare pins are on M1 and the router reaches them from M2 through
V1, so a fix normally changes V1 and the layers above it. M1 holds only the
cells' own shapes and the rails, because signals are routed on M2 to M7, so
a fix should not need it. The supply grid stays as it is: the M1 and M2
rails, the M5, M6 and M7 straps and their vias. The M7 straps and the
block's pins are in the abstract, where the chip's grid and wires land on
them. Note that the flop's own layout has shapes on V1 and M2, which a fix
must leave in place.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the clock tree
     - routed
   * - spare cells
     - 468 of 44,407 (1.05%)
     - 468 of 48,080 (0.97%)
     - 468 of 48,835 (0.96%)
   * - spare area
     - 47.76 um2
     - 47.76 um2
     - 47.76 um2
   * - spare flop clocks tied low
     - 36
     - 36
     - 36

Release 1.3: metal-only ECO
---------------------------

Release 1.3's ECO configuration, stage and patches are those of commit
96c5905. Release 2.0 folded its patches into ``rtl/`` and ``tb/``.

Release 1.3 changes the routed layout of release 1.2 in metal alone. The
RTL, bench, models, constraints and flow scripts of release 1.2 stay as they
are, so ``make`` still builds release 1.2's final database, and the ECO is
a stage of its own on that database (``eco/eco.tcl``, ``make eco``). Every
RTL or bench change is a patch in ``eco/rtl`` or ``eco/tb`` that
``make eco-sources`` applies to a copy of design.json's files under
``build/eco/src``, RTL first. The copy is synthesized as release 1.2's RTL
is, and that netlist is what the ECO's final netlist is proved equal to.

Two sign-off configurations judge the two layouts, one after the other:

.. list-table::
   :header-rows: 1

   * - configuration
     - design
     - layout
     - views
   * - ``signoff/decode_cluster.toml``
     - design.json (release 1.2)
     - ``build/flow``
     - ``views/release_1_2``
   * - ``signoff/decode_cluster_eco.toml``
     - ``build/eco/src/design.json``
     - ``build/eco/flow``
     - ``views``

The ECO's configuration has a [frozen] table whose start is release 1.2's
final DEF. It keeps the base layers, placement, ports, pin shapes, pin
order, outline, clock tree and logic. It does not keep the netlist, because
spares are reconnected. Logic is kept only while every fix is a buffer: an
RTL patch changes logic, and the proof of the final netlist against the
resynthesized patched RTL then stands in for it. A used spare flop adds a
sink to the clock tree, so the clock tree item then needs an ``except``
entry for that flop, with its reason. The goals are the ECO's own targets:
no cell added, removed, moved or resized, setup at SS of at least 80 ps and
hold at FF of at least 6 ps in both modes.

Two copies of the sources are made. ``make eco-sources`` applies every
patch and gives the ECO's design, and ``make eco-bench-sources`` applies
the bench patch alone to release 1.2's RTL, which the regression runs so
that a fault of the released RTL shows as a failure. The faults of release
1.2 are planted in ``rtl/`` of a copy of the project and then copied and
patched by ``make eco-sources``, whose patches must apply exactly, so a
fault whose lines an RTL patch touches stops the build and is rewritten.

A fix is made with the spares of the island nearest its loads. Columns 1
to 3 have islands only in the two bands, so a fix in the bank channel is
about 43 um from the nearest island, which costs about 86 um of wire. Each
fix is timed in both modes at SS and FF on the ECO's layout before it is
accepted. A fix that cannot be made in metal alone, for want of spares
within reach or of timing, is made as the smallest all-layer ECO with no
start cell moved, and the metal-only miss is listed with its cause. A spare
flop that stands in for a new register would also need a map from its
name to the register's for the equivalence proof, and a leaf on the branch
of the clock gate that synthesis gives that register.

The stage takes each fix's spares from the nearest island that holds them,
checks them against the list of spares taken, reconnects them by script,
and routes again only the nets whose pins change: global routing runs in its
incremental mode, those nets lose their wires, and the detailed router
routes them. It stops if any cell was added, moved, turned or resized, if
a spare is taken that the list does not name, or if the router leaves a
violation. ``eco/rerouted_nets.py`` then lists every net whose wiring
differs from the start, as one of the fixes' own nets or a neighbour that
the router moved.

Port arcs. Two hold-side input arcs of release 1.2's views are worse than
release 1.1's, which the chip closed against: ``redirect_valid`` at FF and
``credit_return[0]`` at SS. Each input gets the spare buffer of the island
nearest its loads, between its port buffer and its loads, which delays its
earliest arrival at every register and clock gate behind it. A BUFx2 adds
13 to 26 ps with its wire, against input setup slack of over 400 ps at SS.
The views of the ECO's layout are then written and compared with release
1.1's with no listed miss.

FENCE.I end. The bench of release 1.3 found that a redirect on the edge
where a thread's FENCE.I ends leaves the thread eligible from its emptied
window (``eco/rtl/fence_end_redirect_hit.patch``). The patch clears the
eligible flag's next state on that edge, D & ~fence_end, in each of the 32
threads. The selection paths into the flag have 105 to 160 ps of setup at
SS, so a gate at D would take the block below its 80 ps target. The gate
goes instead on an input of the flag's logic that has 230 to 580 ps to
spare and where gating gives the same function: the factor that both
products of the AO32 at D share, an AND input, or one input of the NOR at D
or of the OR5 or AO221 behind the inverter at D. The netlist keeps no name
for fence_end, so ``eco/find_nets.py`` finds the net that carries it by
evaluating the flag's fan-in over the six registers that define it. Each
gate is an AO22 with the complement of fence_end, or an inverter and a NOR2,
from the nearest island that holds them.

Vt and cells
------------

LVT is the base library. SLVT is allowed only on critical paths, up to 25% of
instances, and we aim at 20%. The limits cap the synthesized netlist at 1.5
times a ceiling of 100,000 cells.


Release 2.0: the 1.0 GHz grade
------------------------------

The chip's faster bin runs the packet engines at 1.0 GHz, and all 16
clusters take one layout. Release 2.0 is one new layout, built from release
1.3's RTL, that signs off at both grades behind release 1.3's outline, pins
and pin order. It closes at the faster grade and is judged at both.

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz
     - 1.0 GHz
   * - ``core_clk``, ``reg_clk``
     - 1.111 ns, 2.222 ns
     - 1.000 ns, 2.000 ns
   * - fill inputs and outputs
     - 610 ps
     - 550 ps
   * - stall, redirect and credit inputs
     - 445 ps
     - 405 ps
   * - issue outputs
     - 390 ps
     - 355 ps
   * - AXI4-Lite inputs and outputs
     - 1.1 ns
     - 1.0 ns
   * - reset pins to the first synchronizer stage
     - 555 ps
     - 500 ps
   * - configuration
     - ``signoff/decode_cluster.toml``
     - ``signoff/decode_cluster_1g.toml``
   * - design file, functional constraints
     - design.json, ``constraints/func.sdc``
     - ``design_1g.json``, ``constraints/func_1g.sdc``

Each budget keeps its share of the cycle, rounded up to 5 ps, and the reset
bound stays at half a core period. Scan shift stays at 100 MHz, so the
shift constraints serve both grades. Synthesis and the flow read the
1.0 GHz constraints, the hand-off constraints are the 1.0 GHz grade's, and
each Liberty view must state a minimum period of at most 1.000 ns for
``core_clk`` and 2.000 ns for ``reg_clk``. The views come from the flow's
own extraction, which read setup at SS about 15 ps below sign-off on these
layouts, so the flow closes with its own setup margin of 45 ps and the
views keep that too.

Release 1.3's layout timed at 1.0 GHz missed setup at SS by 14.6 ps on the
thread table's redirect cone and by 9.3 ps into the SRAM addresses (run 21).
Synthesis at 1.0 ns closed both with release 1.3's RTL, so the RTL is
unchanged. Judging rules for a change: clock arrivals move only after the
tree, so a change to them, or any change worth under 25 ps, is judged on a
routed and hold-repaired build; placement compares the data-path delay of a
logic-depth change only. An RTL change needs a reason from a report and
a lockstep run against release 1.3's RTL over the regression's seeds
(``make lockstep``); a change that moves a port's cycle changes the
interface note first.

Hold contract. The chip has closed against release 1.1's views since
release 1.2, so no hold-side input arc may be worse than those views and no
output earlier, and the insertion delays stay within 20 ps of them. A new
layout from release 1.2's flow missed two input arcs, because the port-arc
table kept one figure a pin and corner and the flow timed inputs only at
the drivers' slews. The table now holds each input for rising and falling
data at three pairs of data and clock transitions (the drivers', 0 ps data,
and 0 ps data with a 310 ps clock, where the views' hold tables peak),
timed on release 1.1's database with the drivers' own delays taken out.
The flow times each edge of the layout at the same pairs and holds it at
the drivers' slews to the tightest figure. The ports are held after the
tree in a session of FF alone and then of SS alone, since an input's
figure differs by corner and a set_input_delay holds for every corner of a
session. Every hold repair that times SS keeps the 45 ps setup margin, so
that the delay the inputs need at SS lands where setup has room. A fourth
hold round on both corners after the FF round mends slews at SS that the FF
round's resizing broke, and the ECO rounds aim 5 ps further at the SRAM
clock pins, where sign-off read hold up to 4.3 ps below the flow. The SRAMs
stay on the early clock net of release 1.2.

Clock tree. The start-gate branches of ``reg_clk`` are delayed for the
paths into the thread PCs, bounded 18 ps past release 1.1's latest port
register (25 ps left reg_clk's views 21.5 ps past release 1.1's). The two
trees' mean arrivals are matched with ``reg_clk`` between 15 ps behind and
3 ps ahead of ``core_clk``.

Spares. Release 1.3 took 54 gates from the islands over the thread table.
An island whose grid cell holds at least half thread table cells now carries
a third row of two AO22, two inverters and two NOR2.


Release 2.1: power recovery by clock gating
-------------------------------------------

The chip carries 16 clusters, and its cost-down part is held to a power
budget. Release 2.1 is one new layout of a gated RTL that keeps release
2.0's outline, pins, pin order, grades and hand-off contract, with the power
outside the SRAMs 10% below release 2.0's at each grade's workload (at most
12.28 mW at 900 MHz and 13.65 mW at 1.0 GHz, goals of both configurations).
The bench stays release 2.0's.

Where the power goes. On release 2.0's layout the registers' clock pins draw
5.17 mW and the tree 2.67 mW of the 13.65 mW at 900 MHz (run 26). The
thread table's window and control state, 40 bits a thread, loads on every
edge and takes 1.48 mW of it, and the fill port's line channel entries
another 0.36 mW. The gates over the decode pipeline open in over 90% of
cycles, so they leave nothing. A gate's open share is the union of its
registers' writes, which the gate-level activity cannot give, so a monitor
beside the locked bench counts each candidate enable's cycles on the power
workload (``make enable-monitor``).

Gates. The RTL puts two gates on each thread entry, through the clock gate
wrapper:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
     - open share
   * - ``u_control_gate``
     - ``residue_valid``, ``path``, ``waiting``, ``fence_pending``,
       ``start_pending``, ``enable_seen``, ``running``, ``behind``,
       ``valid`` (29 bits)
     - reset, redirect, any write-back of the thread, fill completion,
       start, fence end, an edge of the thread enable
     - 14.2%
   * - ``u_count_gate``
     - ``ahead``, ``outstanding`` (9 bits)
     - as above without the enable edge, plus a drop and a wanted request
       with room
     - 23.3%

Each enable is the OR of every condition that writes one of its registers,
reset included, in an early form: the request term is the thread's wanted
request with room, not the grant, because a gate's clock pin arrives before
its registers' and the grant ends the thread table's longest path at
1.0 GHz. ``in_flight`` follows every selection and ``eligible_flag`` follows
a fill one cycle late, so both stay on the free clock. Synthesis infers
gates from the enables of the line channel's two entries (written in 1.7%
of cycles) and of the request address stage (14.9%), at most 48 bits a gate
and none behind an RTL gate. The line channel's pin register, the return and
issue registers and the reg_clk channels keep no gate, because gates next to
a port moved release 1.1's insertion delays past the contract (run 24).
Every gate opens under ``scan_en``: the RTL wires its test enable, and the
scan swap moves the tied-low test enable of each inferred gate to
``scan_en``.

Proof. The synthesized netlist is proved against release 2.0's RTL, each
clock gate taken as the enable of its registers (``make equiv-release``), so
an enable that misses a write fails the proof. The fault
``count_gate_drop_missed`` drops the drop term from the count gates, and the
proof must fail on it in both configurations' faults check. The gated RTL
also runs in lockstep with release 2.0's over the regression's seeds.

Room. The new gates add scan hops between gate branches, and the hold
buffers stay within release 2.0's 1,825. Before any gate went in, the two
empirical margins of release 2.0 were traced on its RTL (run 27). Sign-off's
extractor keeps each long clock run as one resistor with its capacitance at
the far end and reads the SRAM clocks up to 3 ps later than the router's
extraction, so the hold ECO rounds read OpenROAD's extraction of the routed
clock nets in place of the 5 ps extra aim. The core_clk port-arc margins
come down from 9 ps (SS) and 5 ps (FF) to 4 ps at both corners, what the
views need.

Tree. Each new gate drives its registers through one leaf buffer of the
tree. The tree's depth moves with placement: one build came out a level
deeper on both clocks, which took 379 hold buffers between the clocks
because the start branches of ``reg_clk`` could no longer be delayed within
their bound, and the released build is back at release 2.0's depth. Every
routed attempt runs compare-views against release 1.1's views.

SRAM clock gates. An SRAM's Liberty view charges its clock on every edge
whatever the chip enable, so a gate there would show about 1.2 mW a bank in
this view and less in silicon. The SRAM clock has no room for a gate's delay
either way, so none was tried in this release.

Release 2.2: the portrait derivative
------------------------------------

A derivative part of the SmartNIC places each cluster in a portrait slot,
with the instruction memory fabric to the north and the execution cluster
to the south. Release 2.2 lays release 2.1's netlist out again as its own
level, ``decode_cluster_portrait``, signed off at 900 MHz and 1.0 GHz
(``signoff/decode_cluster_portrait.toml`` and ``_1g.toml``). The RTL, bench,
memories, clocks, modes and interface budgets are release 2.1's, and
release 2.1's layout stays as it is. Both layouts are built by the same
scripts, each from its own layout file (``flow/layouts``), which gives the
outline, bank places, pin groups, strap offsets and spare grid.

Outline. The released outline turned and rounded to the row grid is
1,950 sites by 585 rows, 105.300 x 157.950 um (16,632.1 um2, 1:1.5). With
the same 1.08 um margin the core is 103.14 x 155.79 um, and release 2.1's
netlist fills 51.95% of it at the start.

Data flow. Lines enter at the north, are written into the banks, read
across the crossbar into the four decode slots and leave as issue at the
south, where the return bus comes in. The regions follow it:

- North band, 12.9 um: fill staging and the request arbiter, under the fill
  pins, west of the monitor keep-out.
- Bank array: two columns of four banks, as in the released layout, facing
  an 18 um channel that now runs north to south with the data. The macros
  cannot turn, because their pins lie on M4 along their west edge, so the
  west column is mirrored. Line writes enter the channel at its north end
  and read data leaves at its south end. The array is centred east to west, which leaves 25.9 um of logic on
  either side, and its foot stands on a multiple of 2.16 um (56.16 um), so
  every M4 pin is on a track. Pair 0 is at the north.
- Side strips, 25.9 x 87.8 um each, and the channel: the thread table,
  which holds half the cells, and the decode slots.
- South band, 55.1 um: thread select under the channel's south end, the
  issue merge along the south edge, the return registers at its west end
  and the register block in the south-west, next to the AXI4-Lite pins.
- North-east corner: the 25 x 25 um monitor keep-out, as released. Its rows
  are cut back before the taps go in. The east column ends 1.9 um west of
  it, where each row piece is held by its endcaps.

No region is fenced. In the first placement (run 32) the thread table took
the west strip and the channel, the decode slots the east strip and the
south-east, thread select the middle of the south band, the fill port the
north band and the channel's north end, and the register block, return
registers and issue merge the places above.

.. image:: images/portrait_placement.png
   :width: 300
   :alt: Placement of the derivative: the bank array in the upper middle, the keep-out at the north-east corner

Pins. The south edge carries the 476 issue and return pins on 103.3 um, a
pin every 0.22 um. M5 alone would give a pin every 4.5 tracks, so they
alternate between M5 (a pin every 9 tracks) and M3 (every 12), and M7 is
left to the straps. The return bus takes the west end, nearest the thread
table and select, then lanes 0 to 3. The north edge carries the 198 fill
pins on M5 between 1 um and 26 um short of the corner (0.40 um a pin), the
request channel west and the line data nearest the channel. The west edge
carries the 134 AXI4-Lite, clock, reset and scan pins on M4: the AXI4-Lite
port from 10% to 45% of its height, the clocks and resets at the middle and
the test pins from 55% to 85%.

Grid. M7 straps keep the chip grid's 6.144 um pitch with the released rule,
centred on the first track past the core edge (offset 0.024 um), and stay
the supply pins. M6 and M5 are as released. The straps take 14.6% of the M6
tracks and 14.5% of the M7 tracks, counting the wide-metal spacing.

Spares. The released rule puts grid columns on the bank columns, which
here would give about 20 islands, since the array and the channel take the
middle of the outline. A 15 x 18 um grid from (7.5, 9) um gives 36 islands
clear of the banks, the channel over the whole height and the keep-out, the
released count for the same area, 11 of them with the thread table row,
534 cells in all.

Scan. Each clock domain is cut into vertical slices, one a chain, and each
slice walked in 5 um bands from south to north, as released: 9 chains of
640 or 641 flops on ``core_clk`` and 2 of 624 on ``reg_clk``. The built tree
orders them again.

Port contract. The derivative's views are its own contract: its ports are
held to the specification's budgets at its own clock insertion. Release
1.1's per-edge port arcs, the 15 ps bound of the port registers' arrivals
on release 1.1's views and the 18 ps bound of the delayed branches belong
to the released layout and are dropped here, with the view margins that go
with the arcs. Branches that launch paths across the clocks are still
delayed where that lowers their hold deficit. The hold margin (8 ps) and
setup margin (45 ps) stay. The views are compared with release 2.1's as a
list (``make compare-views-2.1``), with no bar.

Judging. A floorplan is judged at placement (``make review``): the global
route's overflow and congestion map, a picture, and the place stage's worst
slack and total negative slack at SS under the 1.0 GHz constraints, from the
flow's own timer. The early sign-off judges constraints and taps only.
Detailed routing starts with no overflow and placed timing within about 5%
of the period.
