Run 04: first clock tree, route and sign-off attempt
====================================================

The layout of commit 6688f5c's scripts (before their last naming fix) was
taken through the clock tree, global and detailed routing and fill, streamed
to GDS, and given to a full sign-off run, which was stopped before the end
once its failures were known.

Layout
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - placement (SS, ideal clocks)
     - 43,193 cells, 6,303 um2, setup WNS +25.6 ps
   * - clock tree
     - 47,342 cells, 651 clock buffers, 3,804 hold buffers; setup SS +45.0
       ps, hold SS +12.3 ps, FF +4.7 ps
   * - global route
     - overflow 0; after repair (765 more hold buffers) setup SS +45.8 ps,
       hold FF +2.4 ps
   * - detailed route
     - 0 router violations, 478 mm of wire, 611,749 vias
   * - final, extracted in the flow
     - 48,107 cells, 9,777 um2 with the macros, 61%; setup SS +93.6 ps, FF +277.1 ps; hold
       SS +11.3 ps, FF -1.1 ps

Mean clock latency was matched between the two clocks within 15 ps:
``core_clk`` 214.4 ps and ``reg_clk`` 202.5 ps at SS, 104.1 and 98.8 ps at
FF.

Decisions on the way
--------------------

- Abutted banks left six M4 spacing faults, one at each bank boundary of a
  column: the lowest read pin lies 48 nm above the macro edge, and its access
  wire broke the wide-metal spacing to the bank below. A 2.16 um gap gave 297
  gcells of overflow around the column ends. A 0.48 um gap (ten M4 tracks)
  keeps the pins on the tracks and routed clean.
- A flat layer adjustment of 0.25 overflowed 189 gcells, 151 of them on M6,
  where the straps take their share. Adjustments stay only on M3 (0.20) and
  M5 (0.10).
- With the four SRAMs of a column on one leaf net their clock arrived 324 ps
  late and hold into the SRAM address missed by 60 ps. Each SRAM now has its
  own buffer fed from the nearest ungated leaf.

Sign-off
--------

Passed: lock, size, design, placement, grid, lvs, corners, routing, macros.
Failed::

    electrical  fail port_buffers: 241 ports meet logic with no buffer or pad between
    slack       fail hold/func/FF: -5.5e-05 ns, axi_awaddr[11] to u_regs.u_write_address.pin_data[9]
    parasitics  fail SS: 8 of 49121 loaded nets have no or partial parasitics: gen_bank[0].u_bank.u_ram.u_sram_clock ...
    equiv, rtl, structure, crossings, power, ir: ERROR, yosys: Cannot add cell `gen_bank[0].u_bank.u_ram.u_sram_clock'

The last group came from a clock buffer named like its own net, which the
clock tree script has since renamed. The port buffers and a hold margin are
the next layout changes. The DRC check had finished 17 of its 36 windows,
with GATE.S.1 and LIG.S.4-5 the most frequent markers, and had not given a
verdict. The bench check did not finish, because the testbench was being
edited in the working tree at the time.
