Run 34: release 2.2
===================

``make release`` on a clean checkout of commit 62b4c1b: one synthesis, both
layouts from floorplan to GDS, then each layout's steps beside the other's
and the RTL's steps beside both, the four sign-off runs with release bars
taking turns under a lock. It started at 21:55:42 and ended at 00:05:36
(130 minutes, with a ``make ci`` on a clean clone of the same commit running
beside it for its first 19 minutes of sign-off). Every step passed: 20 of
20 on release 2.1's layout, 17 of 17 on the derivative and 4 of 4 on the
RTL.

Release 2.1's final DEF equals the reference rebuilt from 050414b (run 31)
byte for byte, and so do its timing excerpts and power by group, table for
table, those of run 30 (``runs/30_timing_*.txt``, ``runs/30_power_groups_*.txt``).
The derivative's final DEF equals that of the ``--record`` runs (run 33)
byte for byte.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - passed
     - setup SS, ps
     - hold FF, ps
     - outside SRAMs, mW
   * - ``decode_cluster_1g``
     - SIGNOFF PASS, release bars
     - 31, faults 27 of 27, record 18 of 18
     - +54.4
     - +7.6
     - 13.104
   * - ``decode_cluster``
     - SIGNOFF PASS, release bars
     - 31, faults 27 of 27, record 18 of 18
     - +105.4
     - +7.6
     - 11.794
   * - ``decode_cluster_portrait_1g``
     - SIGNOFF PASS, release bars
     - 31
     - +90.3
     - +8.1
     - 13.245
   * - ``decode_cluster_portrait``
     - SIGNOFF PASS, release bars
     - 31
     - +141.3
     - +8.1
     - 11.926

Not applicable on all four: frozen, antenna (no rules in the kit) and
levels. The derivative's figures equal run 33's: total power 64.183 and
60.657 mW, cell area 6,684.9 um2, 46,111 placed cells, IR drop 1.03% and
0.99%.

Timing excerpts of the derivative
---------------------------------

The worst path of each class in ``func``, setup at SS and hold at FF, on
the sign-off runs' databases and parasitics (``runs/34_portrait_timing_*``).
At 1.0 GHz, setup at SS:

::

    class                                            slack  sign-off  failing        tns  endpoint
    core_clk register to register, gen_slot          104.3     104.3        0        0.0  gen_slot[1].u_slot.result_operation[0]$_DFF_P_/D
    core_clk register to register, u_fill             94.1      94.1        0        0.0  u_fill.gen_engine[0].state[0]$_DFF_P_/D
    core_clk register to register, u_select          106.5     106.5        0        0.0  u_select.gen_slot[3].u_slot_gate.u_icg/ENA
    core_clk register to register, u_threads          91.5      91.5        0        0.0  u_threads.gen_thread[20].valid[4]$_DFF_P_/D
    into SRAM                                        115.5     115.5        0        0.0  gen_bank[2].u_bank.u_ram.u_sram/addr_in[3]
    port fill in                                      90.3      90.3        0        0.0  u_fill.u_line_channel.pin_data[19]$_DFFE_PP_/D
    reg_clk to core_clk                              186.6     186.6        0        0.0  u_threads.gen_thread[19].u_entry_gate.u_icg/ENA

The fill input port (+90.3 ps) and the thread table's valid bits (+91.5 ps)
bind, as in release 2.1, where they were at +54.4 and +83.2 ps (run 30).
The SRAM address inputs gain most, +115.5 against +66.8 ps, since the
select sits under the channel's south end.

Power by group of the derivative
--------------------------------

At each grade's workload, TT, in mW (``runs/34_portrait_power_groups_*``),
beside release 2.1's (run 30):

.. list-table::
   :header-rows: 1

   * - group
     - 2.1, 900 MHz
     - portrait, 900 MHz
     - 2.1, 1.0 GHz
     - portrait, 1.0 GHz
   * - clock tree buffers
     - 2.250
     - 2.284
     - 2.501
     - 2.540
   * - registers
     - 4.587
     - 4.554
     - 5.098
     - 5.061
   * - repair buffers
     - 1.446
     - 1.510
     - 1.607
     - 1.676
   * - combinational logic
     - 2.920
     - 2.980
     - 3.241
     - 3.304
   * - port buffers
     - 0.386
     - 0.416
     - 0.428
     - 0.461
   * - hold buffers
     - 0.078
     - 0.052
     - 0.086
     - 0.057
   * - clock gates
     - 0.128
     - 0.130
     - 0.142
     - 0.144
   * - SRAMs, Liberty
     - 20.648
     - 20.731
     - 22.845
     - 22.937
   * - total
     - 60.442
     - 60.657
     - 63.949
     - 64.183

The derivative spends more in the repair buffers (4,482 against 3,823),
the logic's wires and the SRAM inputs' switching, and less in hold buffers.
Leakage is 1.182 mW against 1.133 mW, from the SLVT cells.

Hand-off
--------

- Both layouts' views written and checked: GDS with nothing above M7,
  netlists agreeing with the DEF, abstracts agreeing with DEF and GDS, and
  the minimum periods within the 1.0 GHz clocks. Release 2.1's abstract
  equals release 2.0's, its views pass against release 1.1's and the
  committed ones; the derivative's views equal ``views/portrait`` within
  the rebuilt tolerance.
- The hand-off constraints of each layout checked against its 1.0 GHz
  sign-off report, and every hand-off check fails on its bad copies (17 of
  17 on each layout). Correction (run 35): the derivative's constraints
  were not compared with its report, because the step looked the DEF up
  under the released layout's path. They agree with it when compared.
- Reset simulation of each final netlist from unknown state: RESET KNOWN
  PASS. Scan shift through every chain of each final netlist: PASS.
- The RTL's steps: reset simulation of the synthesized netlist, the
  replace-mode proof against release 2.0's RTL failing on the count gate
  fault (NOT-EQUIVALENT), the paired proof failing on it (INCONCLUSIVE, 128
  points that differ), and the enable monitor with its bad inputs.
