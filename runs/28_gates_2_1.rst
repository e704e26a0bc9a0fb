Run 28: the clock gates of release 2.1
======================================

Each attempt was built from synthesis through the routed, hold-repaired
layout (``make flow``), judged by the views comparison with release 1.1's
views, and, where noted, by the sign-off command's power check
(``signoff run ... --only power``). The causes are rows of run 26's tables
(``runs/26_baseline_registers_*.tsv``, ``runs/26_enables.tsv``); the room
taken on release 2.0's RTL first is run 27.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - d1
     - one RTL gate over all 39 window and control bits of each thread,
       plus 9 gates inferred by synthesis (line channel entries, request
       address stage)
     - 37,944 cells; flow setup at SS +31.6 ps. Not taken: the enable
       monitor gave this gate a 33.9% open share on the workload, against
       14.2% and 23.3% for the two split groups below, so the split gate
       saves more clock-pin power for one more gate a thread.
   * - d2
     - two RTL gates a thread (``u_control_gate``, 29 bits;
       ``u_count_gate``, ``ahead`` and ``outstanding``), 9 inferred gates,
       release 2.0's flow settings
     - 38,845 cells; power outside the SRAMs 11.965 mW (900 MHz) and
       13.288 mW (1.0 GHz); hold buffers 2,318 (scan 280, SRAM 24, crossing
       379, port 1,512, functional 123), over the 1,825 bar; the trees one
       level deeper on both clocks (core_clk mean latency 243.8 ps at SS
       and 119.6 ps at FF against 222.0 and 109.4); views comparison PASS.
   * - d3
     - d2 with run 27's room: SRAM hold aim without the 5 ps, port-arc
       margins 2 ps at SS and FF
     - 1,652 hold buffers, but the views comparison FAILED on
       ``scan_in[6]`` (hold +0.26 ps at SS, +1.24 ps at FF worse than
       release 1.1's), flow setup +72.9 ps. Not taken.
   * - d4
     - d3 with margins 4 ps at SS and FF
     - 1,708 hold buffers (SRAM 0); views comparison PASS (input hold at
       least 7.23 ps SS, 4.89 ps TT, 4.40 ps FF better); power 11.758 mW and
       13.063 mW; spares 522 in 9 islands, since two islands lost a third
       row to the gates' placement.
   * - d5
     - d4 with the third spare row placed on the 11 grid cells of the
       largest thread-table share (534 spares, as release 2.0), inferred
       gates' scan enable moved from a tie to ``scan_en``, the hold ECO
       timing the clock nets from the flow's own extraction of the routed
       clocks
     - taken; this is the layout of release 2.1 (run 30)

Figures of d5 on the final layout (commit acee8c1 and the release run of
run 30, whose final DEF is the same byte for byte):

- 157 clock gates: 84 of release 2.0, 64 written in the RTL (two a thread)
  and 9 inferred on the line channel entries and the request address stage.
  No gate was inferred on the line channel's pin register, the return or
  issue registers or the reg_clk channel (``-not_behind_gates`` and the
  groups' enables). Registers behind a gate 6,312 of 7,020 (release 2.0
  4,765).
- Hold buffers 1,773 (bar 1,825): scan 274, SRAM 8, crossing 131, port
  1,172, functional 188; by stage tree 742, port 629, port at SS 95, global
  route 74, ECO rounds 38, 39 and 156.
- Views against release 1.1's: PASS; input hold at least 1.88 ps (SS),
  3.26 ps (TT) and 4.91 ps (FF) better, insertion within 10.51 ps; minimum
  periods core_clk 948.7 ps (SS), 706.2 ps (TT), 572.5 ps (FF), reg_clk
  1,083.0 ps (SS).
- Flow's own extraction: setup at SS +42.7 ps at 1.0 GHz, hold at FF
  +8.7 ps.
- Scan: crossings between clock branches 515 (release 2.0 354); scan wire
  23.8 mm.
- Gate open shares on the workload (enable monitor, ``make
  enable-monitor``): control gates 14.2% mean, count gates 23.3% mean,
  line channel entries 1.7%.

Not tried
---------

- SRAM clock gates (issue section 2 allows them for total power once the
  target is met). Not tried in this release: there was no session time for
  a routed attempt with its SRAM hold check, and the SRAM Liberty view
  charges clock power on every edge whatever the chip enable, so its gain
  in silicon would be smaller than the view says.
- Tree changes by branch: the tree's depth moved with placement (one level
  deeper in d2), and no further change was made to it.
