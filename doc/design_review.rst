Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and got only the requirements and the plan. Each worked concrete cases through
the plan and reported only faults that it could show. A second reading of the
plan added six cases (S1 to S6), the plan of release 1.2 five more (P1
to P5), the ECO plan of release 1.3 five more (E1 to E5) and the plan of
release 2.0, the 1.0 GHz grade, five more (F1 to F5), and the plan of
release 2.1, the power recovery by clock gating, five more (G1 to G5), and
the plan of release 2.2, the portrait derivative, four more (H1 to H4),
and the bank order and the selection at byte 14 of release 2.3 four more
(J1 to J4). The table keeps each
finding, its fix and the test or run that covers it. Bench runs are named by
their ``+test`` plusarg. The ECO files that E1 to E5 name are those of
release 1.3 (commit 96c5905).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A credit spent at selection in cycle s comes back in s+6 at best, so 16
       credits allow at most 2.3 operations a cycle, below the peak of four.
     - high
     - Alignment and decode share one stage, so the credit loop is 6 + r
       cycles. The pool is 32 credits, enough for r = 2, and returned credits
       are spent in the cycle after they arrive.
     - ``workload`` (FIGURE ops_per_cycle, credits returned at r = 2) and
       ``credits`` (pool empty, late returns, never exceeded, each credit
       spent in the cycle after it returns), fault ``credit_pool_halved``
   * - R2
     - A redirect to a 32-bit instruction that straddles two words needs a
       second read five or more cycles later, so the operation arrives in
       cycle 10 to 12.
     - high
     - With PC[2:1] = 3 and no residue, selection holds the bank for two
       back-to-back reads. The operation arrives in cycle 7. The hit check
       covers both lines.
     - ``redirect`` (every halfword offset, 16- and 32-bit, word and line
       ends, FIGURE redirect_cycles asserted at most 7, a line end target
       whose next line comes late), faults ``straddle_second_read_dropped``
       and ``straddle_hit_one_line``
   * - R3
     - A registered ready on a channel on which the block sends repeats or
       drops a transfer (``axi_bready``, ``axi_rready``, ``fill_req_ready``).
     - high
     - These three readies drive the hold mux of the output register
       directly. Receiving channels keep a pin register and a two-entry skid
       buffer behind a registered ready.
     - ``handshake`` (ready held high and random on every channel, one
       transfer per handshake), fault ``request_ready_registered``
   * - R4
     - A trap redirect and the write-back of an older operation of the same
       thread land on one edge, so the thread resumes on the old path or
       waits for a redirect that never comes.
     - high
     - Every write-back carries its selection's path count and is ignored on a
       mismatch. A redirect wins on a shared edge and masks its thread from
       selection while in the input register. A start waits for an owed
       redirect.
     - ``traps`` (a trap redirect against an operation in each stage, branch
       and plain, a late redirect after a restart),
       fault ``writeback_path_ignored``
   * - R5
     - A line checked only when accepted can be written after a redirect moved
       the window, and a line requested before FENCE.I or a restart can bring
       back old code.
     - high
     - A line is checked against the window when it is written. Each thread
       counts outstanding requests. FENCE.I and a start empty the window only
       when the count is zero. The fabric is reset with the core domain.
     - ``fills`` (out-of-order returns, window moved while lines are staged or
       in flight, FENCE.I and restart with requests outstanding),
       fault ``fence_start_not_quiet``
   * - R6
     - The stall mask was read one cycle late, so two operations of a stalled
       thread could reach the pins after the stall bit.
     - medium
     - Selection reads the stall mask straight from the input register. At
       most one operation follows a stall.
     - ``stall`` (stall bits in every phase of a selection),
       fault ``stall_read_late``
   * - R7
     - Eight core chains and two register chains cannot be balanced within
       10%.
     - medium
     - One chain length is chosen after synthesis and each domain gets
       ceil(flops / length) chains.
     - CI floorplan and scan check, scan shift simulation
   * - R8
     - A bank address register in the channel adds a cycle to the redirect
       path, which has none to spare.
     - medium
     - Selection drives the SRAM pins directly. The channel holds only the
       address muxes and write-data registers.
     - ``redirect``, fault ``bank_address_registered``
   * - S1
     - A redirect in the input register during the second cycle of a fill
       write moves the window on the same edge as fill completion, so an old
       line is marked valid in the new window.
     - high
     - The valid bit is set only when the line lies in the window as it stands
       after that edge. A redirect, window advance, start or end of a FENCE.I
       on the same edge wins.
     - ``fills``, fault ``fill_window_before_redirect``
   * - S2
     - After FENCE.I, the redirect releases the thread while a request from
       before the fence is outstanding, or the window is emptied before the
       store has completed.
     - high
     - From the decode of FENCE.I the thread makes no request and is not
       selected. Once its redirect has arrived and no request is outstanding,
       the window is emptied at the redirect's target and the thread runs.
     - ``fills`` (FENCE.I with lines outstanding, and in the last word of a
       line with its redirect late), faults ``fence_thread_selected``,
       ``fence_end_before_redirect`` and ``fence_requests_kept``
   * - S3
     - A thread restarted while it owes a redirect keeps its path bit while
       the execution cluster toggles its own, so every later operation is
       dropped and the thread hangs.
     - high
     - Every redirect advances the path count, in every state. During a start
       pending only its target is discarded.
     - ``traps``, fault ``path_frozen_in_start``
   * - S4
     - Two trap redirects close together return a one-bit path to its old
       value, so an abandoned operation looks live.
     - high
     - The path is a three-bit count. Fewer than eight redirects can arrive
       while one operation is between selection and issue.
     - ``traps`` (two close redirects, including pairs one cycle apart, or
       two for a straddling instruction, just after a selection), faults
       ``path_one_bit`` and ``path_low_bit_compare``
   * - S5
     - Sign-off assumes both clocks aligned at the pins, but an integrator
       balancing insertion delays moves one pin against the other, and the
       internal crossing paths then fail.
     - medium
     - The pins must be aligned within 20 ps, and that skew is added to the
       setup and hold uncertainty between the two clocks. The two trees are
       matched inside the block.
     - Constraints (inter-clock uncertainty), clock tree run (not built yet)
   * - S6
     - Asynchronous reset assertion of one domain changes the inputs of flops
       that the other domain reads without a synchronizer.
     - medium
     - Both resets are synchronized on assertion and release by two plain
       flops. The minimum reset pulse is four clock cycles.
     - ``core_reset`` and ``reg_reset``
   * - P1
     - ``make release`` ran the sign-off command first and wrote the views in
       its last steps, so on a clean checkout the rebuilt check found no built
       view, and in a used build folder it compared the previous layout's.
       A generator note added by hand to the committed LEF fails its word for
       word comparison.
     - high
     - ``make views`` writes and checks the abstract and the Liberty views
       ahead of the sign-off run in ``make signoff`` and ``make release``.
       ``flow/handoff.tcl`` heads each view with a line naming itself.
     - The clean-checkout release run of release 1.2 (run 16) with the
       rebuilt check passing
   * - P2
     - A spare flop with its clock tied stops the stitcher, one present at
       placement fails the floorplan and scan check as a scan flop on no
       chain, and a dont_touch flop stops the tree builder.
     - high
     - Spare gates are dont_touch from placement, spare flops only after the
       tree. The stitcher, the restitcher and the floorplan and scan check
       leave ``spare_*`` out and count them.
     - ``make check-floorplan`` (case ``flop_off_chain``: a functional flop
       off its chain still fails with 36 spare flops present), scan shift
       and reset simulations of the final netlist with spares (run 16)
   * - P3
     - The worst port hold path is timed from its clock's mean register
       arrival to a capture after it. Insertion delay cancels there, so a
       shorter tree cuts no buffer, but it moves every port arc in the
       Liberty views with which the chip times its 16 instances.
     - medium
     - The port arcs of release 1.1's views are kept: repair holds the
       outputs and inputs to a table of them
       (``constraints/port_arcs_release_1_1.tsv``), the clock tree stage
       keeps the port registers within 15 ps of release 1.1's arrivals, the
       insertion ECO keeps each clock's latest register within 15 ps of
       release 1.1's views at SS, and the views are compared arc by arc and
       insertion delay by insertion delay at the rising edge.
     - Port arrivals against the mean in run 15; ``make compare-views`` and
       the views' insertion delays against release 1.1's in run 16; the
       insertion bound failing on release 2.3's views and met in run 40
   * - P4
     - A lower hold target invites a smaller repair margin, and a 5 ps margin
       once ended at -0.4 ps at sign-off. Flat chip timing reads hold inside a
       block several ps worse.
     - medium
     - Hold at FF at least +6.0 ps at sign-off with the flow's repair margin
       kept at 8 ps. Buffers are cut by repairing only what misses that
       margin, not by lowering it.
     - The hold figure of run 16 and ``hold_margin`` in ``flow/setup.tcl``
   * - P5
     - 768 of release 1.0's 3,625 hold buffers were added after global
       routing, and the trees matched to 15 ps at the tree stage differ by
       20.5 ps after routing.
     - medium
     - Each change is judged on a routed build, with hold buffers counted by
       class and by the stage that added them, and both trees' arrivals after
       routing.
     - ``make cell-report`` (classes by stage) and ``make hold-causes`` on
       each routed build, run 16
   * - E1
     - The ECO's [frozen] table keeps the clock tree and logic. A used spare
       flop moves its CLK from the low tie to a leaf net, which adds a sink
       to the tree, and an RTL patch changes more than buffers, so either
       item fails on the first such fix with no ``except`` entry to explain
       it.
     - high
     - Logic is kept only while every fix is a buffer, and the proof against
       the resynthesized patched RTL stands in for it after an RTL patch. A
       used spare flop gets an ``except`` entry on the clock tree, with its
       reason. The ECO stage stops on any cell added, removed, moved, turned
       or resized, fill included.
     - [frozen] of the ECO's sign-off run (cells added, removed, moved and
       resized 0), ``eco/eco.tcl`` (cells changed 0)
   * - E2
     - One copy of the sources holds the RTL and bench patches together, so
       the regression that must show release 1.2's RTL failing a new check
       has no copy to run on, and a release 1.2 fault whose lines an RTL
       patch rewrites applies with fuzz on the wrong line.
     - high
     - ``make eco-bench-sources`` applies the bench patch alone to release
       1.2's RTL. ``make eco-sources`` applies every patch exactly (no fuzz),
       and each fault is planted in ``rtl/`` before it, so a clash stops the
       build and the fault is rewritten.
     - faults of the ECO's sign-off run, regression on release 1.2's RTL
       (run 18)
   * - E3
     - The list of spares taken is one file, and release 1.2's own steps
       read it too. A listed spare flop then counts as a functional flop on
       no chain, and release 1.2's scan check fails.
     - high
     - Each configuration passes its own list: none for release 1.2 and
       ``eco/spares_used.tsv`` for the ECO. The check holds listed spares to
       be wired and every other spare to be tied.
     - ``make check-floorplan`` on both layouts, bad inputs
       ``spare_flop_unlisted``, ``spare_flop_listed`` and
       ``spare_listed_unused``
   * - E4
     - A spare flop that stands in for a new RTL register keeps its spare
       name, so the proof that matches registers by name finds one register
       unmatched on each side. A leaf of another clock gate would also
       update it on the wrong enable.
     - high
     - No fix of release 1.3 takes a spare flop. A later one needs a map from
       the spare's name to the register's for the proof, and a leaf on the
       branch of the register's own clock gate.
     - equiv of the ECO's sign-off run, ``eco/spares_used.tsv`` (no flop)
   * - E5
     - Columns 1 to 3 have islands only in the two bands, so a fix in the
       bank channel lies about 43 um from the nearest island and adds about
       86 um of wire on a one-cycle select path, and the plan set no reach
       limit and no fallback.
     - medium
     - Each fix is timed in both modes at SS and FF on the ECO's layout
       before it is taken. A fix out of reach is made as the smallest
       all-layer ECO with no start cell moved, and the metal-only miss is
       listed with its cause.
     - slack of the ECO's sign-off run in func and shift,
       ``build/eco/flow/reports/eco_ports.rpt``
   * - F1
     - Release 1.3's SS view states a minimum period of 1,033.7 ps for
       ``core_clk``, where sign-off read +96.4 ps of slack at 1,111 ps, so a
       chip timed with the views at 1.0 GHz rejects the block even with the
       layout signed off there.
     - high
     - The flow closes at the 1.0 GHz constraints and the views come from
       its own extraction. The views step holds each view's minimum period
       to 1.000 ns for ``core_clk`` and 2.000 ns for ``reg_clk`` at every
       corner.
     - ``make views`` (``scripts/check_view_periods.py``, which fails on
       release 1.3's SS view), bad copy ``view_minimum_period`` in ``make
       check-handoff-cases``, run 25
   * - F2
     - Placement times ideal clocks, so the redirect path's miss, 32 ps of
       which comes from the late branch of the target register's clock gate,
       and most of the SRAM address miss read as met there, and a clock
       lever judged at placement shows no effect.
     - medium
     - Clock changes, and any change worth under 25 ps, are judged on a
       routed, hold-repaired build. Placement compares only the data-path
       delay of a logic-depth change.
     - run 22 (the one-hot target, judged on routed build t1), run 24
       (each flow change on a routed build)
   * - F3
     - A new layout from this flow missed the hold contract on two input
       arcs in release 1.2, because the port-arc table keeps one figure a
       pin and corner and the flow times inputs only at the driver's slew,
       and release 2.0 has no spare buffers for them.
     - high
     - The table holds each input edge at three pairs of data and clock
       transitions from release 1.1's database, and the loader holds each
       edge to the tightest. compare-views runs on every layout that changes
       the return inputs or the clock gates behind them.
     - ``tests/cases/flow_bad_inputs.sh`` (missing edge, corner and port),
       run 24 (the old table misses by 11.96 ps at SS on a new layout),
       compare-views in run 25
   * - F4
     - The SRAM inputs are set by hold at FF (+8.7 ps against the 8 ps
       margin in run 20), so a lever that clocks the SRAMs later to help the
       address path costs a ps of padding for each ps of delay, where release
       1.2 cut their hold buffers from 754 to 18 by clocking them early.
     - medium
     - The SRAMs stay on the early clock net. The address path closed by
       synthesis at 1.0 ns with +105 ps, so no clock lever was used on it.
     - SRAM input hold in the timing classes of runs 21 and 25, SRAM input
       class of the hold buffers (``make cell-report``)
   * - F5
     - Folding release 1.3's patches into ``rtl/`` and ``tb/`` retires the
       ECO configuration, and with it the seven faults of release 1.3's
       bench checks and the released FENCE.I fault.
     - high
     - The six faults of the new checks move to ``tests/faults``, and the
       FENCE.I fault becomes ``released_fence_end.patch``, which reverses the
       fold. All seven are fault rows of both configurations beside the 19
       older ones.
     - faults check of both configurations, run 25 (26 of 26 each)
   * - G1
     - By the rule of a mux-held enable and a low share of new values, the
       first candidates for inferred gates are the line channel's pin
       register and the AXI4-Lite response registers, next to ports. Gates
       on that pin register moved core_clk's earliest register 44 ps past
       release 1.1's views (run 24), and a large set behind one gate gets a
       tree of its own.
     - high
     - Synthesis infers gates only on the registers that it names: the line
       channel's two entries and the request address stage. Port registers,
       the return and issue registers and the reg_clk channels get none.
       At most 48 bits a gate, each driving its registers through one tree
       buffer, none behind an RTL gate.
     - ``tools/synth.tcl`` (9 gates over 331 bits in the synthesis log),
       compare-views against release 1.1's views on every routed attempt
       of run 28 and on the release run
   * - G2
     - A coarse enable (any redirect, fill or pick) misses the thread
       table's other writers: the write-back, start and fence end, the
       thread enable's edges and the reset. The equivalence check compares
       the netlist with the same RTL, and the lockstep run sees only the
       bench's stimulus, so nothing would prove an RTL enable.
     - high
     - Each RTL gate's enable is the OR of every condition that writes one
       of its registers, reset included, in early forms (a wanted request
       with room, not the grant). The synthesized netlist is proved
       against release 2.0's RTL with each gate taken as the enable of its
       registers. The checker stops at the new gates' latches when the
       registers are paired (no partner in the reference), so the proof
       runs with the registers free, as ``make equiv`` does.
     - ``make equiv-release`` (equivalent), its failure on
       ``count_gate_drop_missed.patch`` (``make equiv-release-cases`` and
       the fault row of both configurations), the enable monitor's check of
       every write against its enable, the lockstep tables of run 29, the
       reset simulation of the final netlist from X
   * - G3
     - The SRAM inputs hold at FF with a few ps over the 8 ps margin and
       the SRAM clock cannot come earlier without breaking the 20 ps
       insertion contract, so a gate's delay in front of an SRAM has no
       room. Its gain falls in the SRAM group, outside the target.
     - high
     - SRAM clock gates are left out of the attempts on the target. They
       were not tried afterwards in this release.
     - the SRAM class of the hold buffers (``make cell-report``) and the
       SRAM inputs in the timing excerpts of run 30
   * - G4
     - The cap of 1,825 hold buffers is release 2.0's count, and each new
       gate branch adds scan hops between branches (about 14 ps of derates
       against the 8 ps margin), while the offsets that the plan counts on
       rest on traces not yet made.
     - medium
     - The SRAM hold trace and the port-margin cut come first, on release
       2.0's RTL (97 buffers of room, run 27). The two gates of a thread
       hold 29 and 9 bits, which the restitch keeps in one run each.
     - ``make cell-report`` by class and stage on each routed attempt
       (run 28), scan crossings between gates per chain in
       ``scan_restitch.rpt`` (354 in release 2.0)
   * - G5
     - The workload's activity gives each net's transitions and time high,
       not the cycles they fall in, so it cannot give a gate's open share,
       the union of its registers' writes, and a saving read from it is
       overstated.
     - medium
     - A monitor beside the locked bench counts each candidate enable's
       cycles on the power workload (``make enable-monitor``), and each
       attempt sets its gates beside those counts.
     - the candidate enables of run 26, the gates' open shares from the
       gate-level activity in run 28
   * - H1
     - The 1.0 GHz grade of the derivative may be listed after three
       attempts, but a listed miss gives SIGNOFF OPEN, which the release bars
       refuse, and the views' period check holds every view to 1.000 ns, so
       that path would end in two failures.
     - high
     - The fallback ends with the 900 MHz configuration at SIGNOFF PASS with
       release bars and the 1.0 GHz one at SIGNOFF OPEN with its timing
       items pending, the views' period check at 1.111 and 2.222 ns, and the
       README and integration notes saying that the derivative is not signed
       off at 1.0 GHz. It was not needed: the first routed attempt met
       1.0 GHz.
     - the derivative's release run on both configurations (run 34) and the
       views' period check at 1.000 and 2.000 ns (``make views``)
   * - H2
     - The released flow holds every port to release 1.1's per-edge arcs and
       bounds the port registers' and delayed branches' arrivals by release
       1.1's views, and compare-views against release 1.1 fails on any new
       outline, so the derivative would fail its own steps by construction.
     - high
     - The derivative has its own contract: no reference port arcs
       (``PORT_ARCS = none``), so the arc margins, the 15 ps insertion bound
       and the 18 ps delayed-branch bound are dropped; the hold and setup
       margins stay. Its views are compared with release 2.1's as a list
       (``make compare-views-2.1``).
     - the derivative's hold buffers by class and stage (``make
       cell-report``, 1,090 against the cap of 1,825), its views'
       comparison with release 2.1's and its integration notes (run 33)
   * - H3
     - Placed timing was to come from the early sign-off, which judges
       constraints and taps with ideal clocks and gives no slack.
     - medium
     - Placed timing comes from the flow's own timer at SS under the 1.0 GHz
       constraints (``reports/place.rpt``), with the global route and
       congestion map of ``make review``. The early sign-off stays for
       constraints and taps, in CI.
     - the floorplan attempt's record with picture, congestion map and
       placed worst and total negative slack (run 32)
   * - H4
     - Once the lock holds the derivative's limits, a checkout of release
       2.1 fails its lock item, so CI time cannot be measured on it.
     - medium
     - CI time is measured on release 2.2's commit beside the last figure
       (10 minutes 32 seconds on c472ddc), aiming at 20 minutes and at most
       25, and the README says that release 2.1's checkout fails today's
       lock item.
     - run 31 (the lock item failing on 050414b), release 2.2's CI run and
       the README's building section
   * - J1
     - A per-line record of whether a line's last halfword is a 16-bit
       instruction needs 512 flops (about 190 um2 with scan), against 43 um2
       of room under the area limit of release 2.1's layout.
     - high
     - No record: a read without a residue needs the line of its PC alone,
       and a 32-bit instruction at byte 14 whose next line was not buffered
       at selection is dropped in DEC and read again with the low halfword
       as residue. The decode slot keeps the FIRST read's top halfword in
       its RD to DEC register instead of a register of its own, which pays
       for most of the added flops.
     - ``redirect`` (line end cases), fault ``line_end_waits_next_line``,
       cell area of both layouts (runs 36 and 38)
   * - J2
     - A dropped selection does not show at the pins, so the bench cannot
       see when a bank's turn moved or which read an operation had, and its
       turn and stall checks fail on correct behaviour.
     - high
     - The specification states the drop, its turn and its credit. The bench
       keeps, for each thread, the span in which a drop is possible, takes
       the bank's turn as a set of possible turns from then on, and accepts
       either read timing for that operation alone.
     - ``stall``, ``handshake``, ``credits``, the regression (run 36)
   * - J3
     - Moving the bank pointer after the grants puts the grants' rank logic
       on the pointer's path as well as the slot assignment's.
     - medium
     - The pointer takes the last granted bank from the thermometer rank
       already formed for the grants (rank equal to the selection count
       less one), with no adder.
     - ``credits`` (bank order and bank share), setup at SS at both grades
       (run 36)
   * - J4
     - On the mended netlist the derivative's global route overflowed in the
       channel by one track of M3 at four gcells, and the released layout's
       default placement put the read stage 35 um east of the array.
     - medium
     - The derivative keeps 15% of M3 back instead of 20%. The released
       layout's global placement starts from release 2.2's registers
       (``flow/placement_seed.tcl``), which puts the selection and the
       decode slots beside the array again.
     - cell area and setup at SS of the released layout at both grades
       (runs 38 and 39), the derivative's global route (run 36)
