Run 26: clock power baseline of release 2.0
===========================================

Release 2.1 recovers power by clock gating, so we first measured where the
clock power of release 2.0 goes, before any change. The figures come from
release 2.0's final layout (c472ddc, the layout of run 25) and from the
activity and TT parasitics of its two sign-off runs, split by
``flow/power_baseline.tcl`` (``make power-baseline`` and ``make
power-baseline-1g``). Its totals equal those of ``make power-groups`` to the
last digit: registers 5.999 mW at 900 MHz, of which 5.168 mW at their clock
pins, tree buffers 2.671 mW and clock gates 0.063 mW. The clock-pin power of
a register is the fall in its internal power when that pin alone stands
still.

The gate-level activity gives each net's transitions and time high, not the
cycles in which they fall, so it cannot give the union over a group of
registers. ``scripts/enable_monitor.py`` (``make enable-monitor``) binds a
monitor into ``decode_cluster`` beside the locked bench and counts, on the
power workload (seed 1, ``+test=workload``, 4,208 core_clk cycles after
reset), the cycles in which each candidate enable is high and each register
group takes a new value. A cycle with a new value and the enable low fails
the run. Both grades give the same counts, because the bench's stimulus is
counted in cycles. The RTL counts agree with the gate-level activity where
both exist: the thread entry gates are open in 13.7% of cycles by the
monitor (12.6% to 16.6% by thread) and 12.6% to 16.5% by the activity.

Registers by unit
-----------------

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - gated registers
     - ungated registers
     - clock pins, gated (mW, 900 MHz / 1.0 GHz)
     - clock pins, ungated (mW)
   * - thread table (``u_threads``)
     - 32
     - 1,504
     - 1,322
     - 0.251 / 0.280
     - 1.478 / 1.644
   * - decode slots (``gen_slot``)
     - 8
     - 1,148
     - 8
     - 1.540 / 1.713
     - 0.010 / 0.011
   * - fill port (``u_fill``)
     - 5
     - 421
     - 504
     - 0.041 / 0.045
     - 0.578 / 0.643
   * - issue merge (``u_issue``)
     - 1
     - 400
     - 4
     - 0.553 / 0.614
     - 0.005 / 0.005
   * - thread select (``u_select``)
     - 4
     - 232
     - 153
     - 0.305 / 0.339
     - 0.201 / 0.224
   * - registers (``u_regs``, reg_clk)
     - 33
     - 1,024
     - 224
     - 0.002 / 0.002
     - 0.126 / 0.141
   * - return input (``u_return``)
     - 1
     - 36
     - 36
     - 0.032 / 0.035
     - 0.042 / 0.047
   * - reset synchronizers
     - 0
     - 0
     - 4
     - 0
     - 0.004 / 0.004
   * - total
     - 84
     - 4,765
     - 2,255
     - 2.724 / 3.029
     - 2.444 / 2.718

The ungated clock pins of the thread table alone take 1.478 mW, 11% of the
power outside the SRAMs. They are its per-thread window and control state
(``valid`` 512 bits, ``ahead`` 160, ``outstanding`` 128, ``behind`` 128,
``path`` 96 and eight one-bit flags a thread, 40 bits a thread), loaded on
every edge. The fill port's ungated registers are the line channel's pin
register (161 bits) and its two entries (322 bits, 0.364 mW).

Gates and their open share
--------------------------

.. list-table::
   :header-rows: 1

   * - open share
     - gates
     - registers
     - clock pins (mW, 900 MHz)
     - buffers behind them (mW)
   * - over 0.5 (slot capture and result, select slots, issue output,
       return target)
     - 14
     - 1,816
     - 2.429
     - 1.040
   * - 0.1 to 0.5 (thread entries, fill output)
     - 33
     - 1,537
     - 0.258
     - 0.258
   * - below 0.1 (reg_clk starts and enable, fill lines and entries)
     - 37
     - 1,412
     - 0.036
     - 0.019

The gates that are open in over 90% of cycles hold the decode pipeline,
which moves on nearly every cycle, so they leave nothing to recover. Every
gate and its registers, buffers and open share are in
``runs/26_baseline_gates_900m.tsv`` and ``_1g.tsv``.

Tree by branch
--------------

.. list-table::
   :header-rows: 1

   * - branch
     - buffers
     - 900 MHz (mW)
     - 1.0 GHz (mW)
   * - core_clk trunk, ungated
     - 81
     - 1.084
     - 1.206
   * - reg_clk trunk, ungated
     - 34
     - 0.125
     - 0.139
   * - behind core_clk gates
     - 273
     - 1.311
     - 1.458
   * - behind reg_clk gates
     - 232
     - 0.006
     - 0.006
   * - SRAM clocks (own buffers)
     - 8
     - 0.104
     - 0.115
   * - tree buffers that feed an SRAM buffer and registers
     - 4
     - 0.040
     - 0.045
   * - total
     - 632
     - 2.671
     - 2.969

SRAMs
-----

Each SRAM draws 2.42 mW internal power at 900 MHz, of which 2.419 mW at its
clock pin (19.35 mW for the eight), while its chip enable is high 49% to 52%
of the time and its write enable 2.8% to 4.8%. With ``ce_in`` held low the
clock pin's power does not change at all, so the Liberty view charges the
clock on every edge whatever the chip enable. A gate on an SRAM's clock would
therefore show a gain of about 1.2 mW a bank in this view, which a real
macro, drawing less when deselected, would not give in full.

Candidate enables
-----------------

Shares of the 4,208 cycles, mean over the 32 threads where per thread
(``runs/26_enables.tsv``):

.. list-table::
   :header-rows: 1

   * - group, enable
     - new value
     - enable high
   * - thread state (39 bits, all but ``eligible_flag``), one gate: reset,
       redirect, write-back, selection, wanted request with room, drop,
       fill completion, start, fence end, thread enable edge
     - 26.2%
     - 33.9%
   * - the same with the exact grant in place of the wanted request
     - 26.2%
     - 26.2%
   * - window and control (29 bits: ``residue_valid``, ``path``,
       ``waiting``, fence and start flags, ``enable_seen``, ``running``,
       ``behind``, ``valid``): reset, redirect, write-back, completion,
       start, fence end, thread enable edge
     - 9.5%
     - 14.2%
   * - request counts (9 bits: ``ahead``, ``outstanding``): reset,
       redirect, write-back, completion, start, fence end, drop, wanted
       request with room
     - 4.5%
     - 23.3%
   * - line channel entry 0 and 1 (161 bits each), push to the entry
     - 1.7%
     - 1.7%
   * - line channel pin register (161 bits), port transfer
     - 14.9%
     - 14.9%
   * - request address stage (9 bits), pick
     - 14.8%
     - 14.9%
   * - request arbiter mask (32 bits), reset or advance
     - 14.6%
     - 15.0%
   * - bank arbiter masks (8 x 4 bits), reset or advance
     - 46.1%
     - 46.5%
   * - ``second_address``, ``selected_last`` (56 and 32 bits)
     - 95.9%
     - 96.0%

Each term of the thread enable alone: write-back 11.6%, selection 11.6%,
wanted request with room 9.4%, redirect 2.0%, completion 0.45%, the grant
0.47%, reset, start, drop and the enable's edges under 0.1% each. The
selection term writes only ``in_flight``, and the request term only the two
counts, which is why the split into two gates with ``in_flight`` on the free
clock opens far less often than one gate. ``eligible_flag`` follows a fill
one cycle late, so it is written in cycles that no event term covers (up to
28 cycles on regression seed 1), and it stays on the free clock too.

Files
-----

- ``runs/26_baseline_{units,registers,gates,tree,srams}_{900m,1g}.tsv``:
  the tables of ``make power-baseline`` and ``make power-baseline-1g`` on
  release 2.0's layout
- ``runs/26_enables.tsv``: ``make enable-monitor`` on release 2.0's RTL,
  with the split rows of the thread state added
