Runs 19 and 20: release 1.3, metal-only ECO
============================================

Release 1.3 changes the routed layout of release 1.2 in metal alone. It
carries the FENCE.I fault that the bench of run 18 found, as 54 spare cells
across the 32 thread entries, and two spare buffers take the two input arcs
that release 1.2 listed against release 1.1's views. Release 1.2's RTL, bench, models, constraints and flow scripts
are unchanged, so ``make`` rebuilds release 1.2's final database, and the
ECO is a stage of its own on it (``eco/eco.tcl``).

Run 19 is the sign-off command with ``--record`` on the ECO's layout of
commit 7e92d13 and the bench patch committed in 7005145 (configuration
``signoff/decode_cluster_eco.toml``), which added the ECO's rows to
``runs/signoff.csv`` in 96c5905. Run 20 is ``make release`` on a clean
checkout, which builds release 1.2's layout, signs it off with its own
configuration, then builds the ECO and signs it off with the ECO's.

Run 20 took 75 minutes 21 seconds and gave, with the release bars:

::

    ===== release 1.2: signoff/decode_cluster.toml
    SIGNOFF PASS decode_cluster: 31 passed; not applicable: frozen, antenna, levels
    ===== release 1.3 ECO: signoff/decode_cluster_eco.toml
    PASS  frozen       7 of 7 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 512 s
    PASS  faults       26 of 26 items passed, 586 s
    SIGNOFF PASS decode_cluster_eco: 32 passed; not applicable: antenna, levels

Every own step passed on each layout, 13 of 13 twice: the views and their
comparison with release 1.1's (no listed miss for the ECO, two for release
1.2), the floorplan and scan check (with the 56 listed spares counted as
functional cells on the ECO) and its bad inputs, the reset simulations, the
SLVT, strap and GDS layer checks, the drop estimate, the cell report, the
timing excerpts, the scan shift through all 11 chains, and the hand-off
constraints check with its bad inputs. Release 1.2's final DEF rebuilt in
run 20 equals run 17's byte for byte, the ECO's final DEF equals run 19's,
and the rebuilt check found the committed views equal to those built, for
both configurations. The figures of both equal the records.

Cause of the two arcs
---------------------

Release 1.2 held its inputs to a table of release 1.1's port arcs, timed by
the flow, and the flow read both inputs as better than release 1.1. The
views read them as worse, for two different reasons.

``redirect_valid`` at FF. The table keeps one figure a port, the worse of
the rising and falling data. In release 1.1 the falling data at the
redirect register set it (94.85 ps in the flow), and the rising data needed
11.6 ps less (83.23 ps). In release 1.2 the enable of the redirect target
clock gate sets it, and a clock gate's enable check needs nearly the same
time for either edge (84.82 ps rising, 84.54 ps falling). So the port's
figure fell by 10.0 ps, while the rising data needed 1.6 ps more. The
Liberty view keeps a rising and a falling table, and its rising table grew
by 1.4 to 2.5 ps. The view and the flow agree within a near constant 16 ps
(the flow's 8 ps hold uncertainty and the driver slew of the constraints);
the difference is the table's one figure for two edges.

``credit_return[0]`` at SS. The flow times the input at the slew of the
constraints' BUFx4 driver, about 20 ps at SS, and there release 1.2 needed
5.4 ps less than release 1.1 on the rising data. The view tabulates the
requirement over input slews from 0 to 320 ps. Release 1.2's first cell on
the input is a BUFx8 driving 94 um of wire to the credit register's logic,
whose delay depends less on the input slew than release 1.1's, so release
1.2 needs 1.0 to 1.2 ps more at input slews of 0 to 10 ps and up to 22 ps
less at the slow end.

FENCE.I fix in metal
--------------------

The patch ``eco/rtl/fence_end_redirect_hit.patch`` makes each thread's
eligible flag take ``D & ~fence_end``. The gate-level netlist keeps the
register names but no name for ``fence_end``, so ``eco/find_nets.py``
evaluates every net in the fan-in of each flag's D pin over all 64 values of
the six registers that define it (``fence_pending``, ``waiting``,
``outstanding[3:0]``), with the other inputs of the cone drawn at random, and
takes the net that always equals it. It found an AND3 output in each of the
32 threads, and the inverter after it in 26.

The paths into the flag's D pin are the block's selection paths, with 105
to 160 ps of setup at SS, so a gate at D would have taken several threads
below the 80 ps target. The stage instead gates an input of the flag's logic
where gating gives the same function and the slack is large:

.. list-table::
   :header-rows: 1

   * - cell at D
     - threads
     - gated input
     - gate
     - setup at that input, SS
   * - AO32 (A1·A2·A3 + B1·B2)
     - 24
     - the factor that both products share (A1 and B1, or A1 and B2)
     - x & ~fence_end
     - 304 to 426 ps
   * - AND4
     - 1 (13)
     - the input with the most slack
     - x & ~fence_end
     - 579 ps
   * - NOR2
     - 3 (17, 18, 20)
     - the input with the most slack
     - x | fence_end
     - 376 to 388 ps
   * - INV after AO221
     - 3 (1, 22, 28)
     - the single term C
     - x | fence_end
     - 231 to 375 ps
   * - INV after OR5
     - 1 (24)
     - the input with the most slack
     - x | fence_end
     - 484 ps

``x & ~fence_end`` is an AO22 fed with the complement of ``fence_end``, or an
inverter and a NOR2; ``x | fence_end`` is a NOR2 and an inverter. Each gate
comes from the nearest island that holds its cells, the AO22 only where no
pair lies nearer: 10 AO22, 22 inverters and 22 NOR2 from 12 islands. Each
thread's gate drives a new net, ``eco_fence_end_N``, which takes the gated
pins, and the two-cell gates have a net between them
(``eco_fence_source_N``). ``runs/19_eco_report.txt`` (from the stage's
report) lists for each thread the pins, the source net and the cells, and
every net that differs from the start. The worst setup at an eligible
flag's D pin at SS was 104.7 ps in release 1.2 and is 104.8 ps after the
fix (thread 14), since no gate stands on the selection paths. The sign-off command proves
the final netlist equal to the patched RTL, resynthesized as release 1.2's
RTL was (equiv and rtl, 6 of 6 each).

Port arc fix
------------

Each input gets the spare buffer of the island beside its loads, between
its port buffer and all its loads, so that every register and clock gate
behind it sees the input later. Both spares are BUFx2 and keep their names.

.. list-table::
   :header-rows: 1

   * - input
     - spare
     - net cut
     - nets made
     - loads moved
   * - ``redirect_valid``
     - ``spare_1_7_buf`` (132.6, 24.0 um)
     - ``net4340`` (``input4340`` to its loads), ``spare_1_7_low``
     - ``eco_redirect_valid``
     - ``u_return.u_target_gate.u_icg/ENA``, ``u_return._073_/B``
   * - ``credit_return[0]``
     - ``spare_3_6_buf`` (115.2, 62.1 um)
     - ``net3448`` (``rebuffer3448`` to its load), ``spare_3_6_low``
     - ``eco_credit_return_0``
     - ``u_return._038_/B``

Routing
-------

The stage clears dont_touch on each spare and its tie net, rewires them,
and sets it again. Global routing runs in its incremental mode, the nets
whose pins changed lose their wires, and the detailed router routes them
again. It ended with no violation and no antenna violation, and no cell was
added, removed, moved, turned or resized. ``eco/rerouted_nets.py`` compares
the start and final DEFs:

::

    240 nets differ, 135 of them the fixes' own

The fixes' own nets are the 34 new ones (two for the port arcs, 32
``eco_fence_end_N``), the 22 between inverter and NOR2, and 79 that gained
or lost pins (the port nets, the gated nets and the ``fence_end`` nets and
their complements, and the tie nets of the islands). The other 105 had
pieces moved by the router, 2,048 segments in all, most on M2 and M3. Every
moved piece lies within 1.3 um of a wire of a fix's own net, so the router
moved them to make room. The sign-off command's ``nets_rerouted`` is 240,
the same nets.

Timing of the two inputs
------------------------

Slack from each input at the sign-off command's parasitics, release 1.2
(run 16) against the ECO (run 19), in ps. The first ECO, with the two
buffers alone, read within 2.5 ps of these:

.. list-table::
   :header-rows: 1

   * - input
     - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``redirect_valid``
     - func
     - 448.9 / 421.1
     - 54.5 / 78.0
     - 536.4 / 521.7
     - 25.7 / 38.6
   * - ``redirect_valid``
     - shift
     - 7,791 / 7,764
     - 49.4 / 73.5
     - 7,876 / 7,861
     - 23.5 / 36.5
   * - ``credit_return[0]``
     - func
     - 453.0 / 432.9
     - 59.0 / 74.6
     - 528.5 / 522.4
     - 35.0 / 38.9
   * - ``credit_return[0]``
     - shift
     - 7,795 / 7,775
     - 54.0 / 70.1
     - 7,868 / 7,862
     - 32.9 / 36.8

Both keep over 400 ps of setup at SS against their 445 ps input budget in
func, and over 7.7 ns in shift at 100 MHz.

Views against release 1.1
-------------------------

The largest change of each table of the two pins against release 1.1's
views (``git show 887b292:views/``), over every point of the table, in ps.
A negative hold change is better:

.. list-table::
   :header-rows: 1

   * - pin
     - corner
     - hold, rising data, 1.2 / 1.3
     - hold, falling data, 1.2 / 1.3
     - setup, rising data, 1.2 / 1.3
   * - ``redirect_valid``
     - SS
     - -4.80 / -30.14
     - -20.67 / -46.86
     - +22.65 / +51.71
   * - ``redirect_valid``
     - FF
     - +2.45 / -11.39
     - -9.34 / -23.45
     - +8.32 / +23.70
   * - ``credit_return[0]``
     - SS
     - +1.20 / -15.32
     - -4.84 / -19.36
     - +34.48 / +53.62
   * - ``credit_return[0]``
     - FF
     - -5.28 / -9.85
     - -8.06 / -10.58
     - +23.86 / +29.90

``make compare-views`` of the ECO's views against release 1.1's passes with
an empty list of misses (``views/listed_misses.tsv``). The worst input hold
change of any pin is -9.29 ps at SS, -7.50 ps at TT and -4.26 ps at FF, all
better than release 1.1. The abstract is byte for byte release 1.2's, so
also release 1.1's. The insertion delays are those of release 1.2 to within
0.3 ps, within 15.3 ps of release 1.1's. Both fixes took effect on the
first attempt.

Figures
-------

Figures of the ECO's sign-off run (run 19) beside release 1.2's release
run (run 17). ``runs/19_timing_func_ss.txt`` and ``runs/19_timing_func_ff.txt``
give the worst path of each class (``make eco-steps STEPS=timing-excerpts``). Power comes from each configuration's own bench workload, and
release 1.3's bench drives a different stimulus.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 17)
     - release 1.3 (run 19)
     - limit
   * - setup at SS, func / shift
     - +96.5 / +4,141.7 ps
     - +96.4 / +4,141.6 ps
     - at least +80 ps (ECO goal)
   * - setup at TT / FF, func
     - +226.9 / +282.8 ps
     - +227.1 / +282.8 ps
     - met
   * - hold at FF / TT / SS, func
     - +7.7 / +15.6 / +24.0 ps
     - +7.7 / +15.6 / +23.9 ps
     - at least +6.0 ps at FF (ECO goal)
   * - placed cells
     - 46,855
     - 46,855
     - unchanged
   * - cell area
     - 6,660.9 um2
     - 6,660.9 um2
     - unchanged
   * - wire length
     - 458.6 mm
     - 460.0 mm
     - 
   * - vias
     - 620,311
     - 621,393
     - 
   * - synthesized cells (files.synth)
     - 39,931
     - 39,819
     - at most 1.5 times the planned size
   * - power at the workload (TT)
     - 62.04 mW
     - 62.12 mW
     - 
   * - power outside the SRAMs (``make power-groups``)
     - 13.41 mW
     - 13.49 mW
     - 
   * - static IR drop, VDD / VSS
     - 0.93% / 0.91%
     - 0.93% / 0.91%
     - within 3%
   * - SLVT share (``scripts/check_vt_share.py``)
     - 5.5%
     - 5.5% (2,563 of 46,855)
     - at most 25%
   * - straps on M6 / M7
     - 10.3% / 10.3%
     - 10.3% / 10.3%
     - at most 30%
   * - bench ops per cycle / redirect cycles
     - 3.92 / 7
     - 3.92 / 7
     - at least 3.8 / at most 7
   * - mutants, all / control (default draw)
     - 100% / 95%
     - 100% / 95%
     - at least 85% / 70%
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
     - 0

The resynthesized patched RTL has 112 fewer cells than release 1.2's
synthesis. The layout does not take that netlist: its logic is release
1.2's with the spare gates, proved equal to it.


Not run
-------

- No fix takes a spare flop, so no new scan path was timed and the chain
  list of release 1.2 goes with the ECO's netlist unchanged; the scan shift
  through all 11 chains of the ECO's final netlist passes.
- The ECO's views were compared with release 1.1's, not timed in a chip.
- The fix was not tried as ``fence_end & ~redirect_here`` (the FENCE.I ending
  one edge later), which costs the same gates on a path that starts at the
  redirect input register.
- Power groups were split on the ECO's database with the activity of run 19,
  outside ``make release``.
