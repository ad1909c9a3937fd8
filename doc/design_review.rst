=========================
Hanley-REF design review
=========================

The plan was reviewed before design work, with the requirements and the plan
as the only inputs. Each finding was shown with a failing case worked through
the plan, and the plan was corrected as stated. A second review of the
specification added the cases SR-1 to SR-6, which the specification follows.
Later changes to the architecture, listed in section 3, were checked in the
same way.

A finding stays open until the test or run in its last column has passed.
The testbench runs named there are those of the top-level testbench, and
every one of them passes on the RTL of the commit that the README names. The
cases assume two butterflies and N_RB = 273, and A(X) is the start of the air
time of symbol X.

1 Review findings
=================

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - The slot went to the transform at ``tap_tlast`` while the last beats were still in the pipeline, and stage 1 read word 0 before its last write.
     - high
     - A DRAIN state holds the slot until the weighting pipeline and the buffer are empty. Buffer words carry their slot.
     - Symbols ending on word 0 and on word 204, each followed at once by the next, bit-exact (ingress_review); ring assertions that fill writes go to a FILL or DRAIN slot. Passed.
   * - DR-02
     - A beat after an idle cycle was lost, because the ingress gate opened from the registered valid one cycle too late.
     - high
     - The input stage has a gate of its own, and the ingress gate follows the registered valid of that stage.
     - ``tap_tvalid`` toggling each cycle, single beats after gaps of 1 to 4 cycles, a weight record after a gap (ingress_review). Passed. Idle power within 15%: open.
   * - DR-03
     - A disarm at beat 3,000 closed the region gates, the rest of the symbol was lost and the previous transform stopped partway.
     - high
     - Each enable is a register, set one cycle ahead from the remaining work of its region.
     - Disarm at beat 3,000, re-arm, first armed symbol bit-exact; short symbols with gaps, none dropped (disarm_review). Passed.
   * - DR-04
     - With X late and X+1 early, X+1 reached HOLD 18,500 cycles after its last beat, and a trigger counted from that beat was refused.
     - high
     - The window is stated on the air-time grid, from A(X). A QUEUED state keeps transforms in ``tap_tlast`` order.
     - Triggers at both ends of T and one cycle outside, early and late deliveries, offsets 0, 288, 2,000 and the last sample, across symbols 13/14 and 27/0 (window_edges). Passed.
   * - DR-05
     - With X late, X+1 early and no playout, the slot of X was freed when X+1 finished, and a trigger for X inside its window was refused.
     - high
     - Written-word maps replace the clear pass. A slot is taken only by a new symbol, FREE first, then the oldest HOLD slot that the playout neither reads nor needs next.
     - Late X, early X+1 and a trigger for X at the late end of its window (window_edges). Passed.
   * - DR-06
     - A 4,000-sample capture from symbol 1 stopped inside symbol 2 and kept its slots, and symbol 4 was dropped.
     - high
     - A capture that stops for any reason releases its slots as ordinary HOLD slots.
     - That capture, then a trigger on symbol 5, with SLOT_DROPS at 0 (window_edges). Passed.
   * - DR-07
     - A core reset in mid-symbol let the next burst open a new fill, and a lost ``tap_tlast`` merged symbols 5 and 6.
     - high
     - Fills are framed by the symbol field and ``tap_tlast``. After a reset or arming, data waits for a new symbol, and a change of symbol inside a fill drops the open one.
     - Core reset alone in mid-symbol with a beat in the first cycle after it (core_reset); one ``tap_tlast`` removed (ingress_review). Passed. The cut symbol is discarded, and the counters clear with the core reset, so it is not counted.
   * - DR-08
     - Ingress activity estimated from cell counts put partial load at about 80% of full load, against 75%.
     - high (estimate)
     - ``u_fft`` gated to its running cycles, exact twiddles for e = 0 and 1024, stage-1 skip of unwritten pairs, macro read data selected and held at the macro.
     - Power of the full_load, idle and partial_load runs on the placed and routed netlists (make power). Open: see the README.
   * - DR-09
     - An LVT clock tree with root and leaf gates was estimated at 367 to 393 ps of insertion, against 350.
     - high (estimate)
     - SLVT clock buffers and gates, clock port at the middle of the south edge, each root gate first on its trunk.
     - Skew and insertion of each clock tree (make check-clock, run records).
   * - DR-10
     - At 3 and 4 butterflies the single-port twiddle table held the transform at about 11,000 and 9,968 cycles, against 9,333 and 7,000.
     - medium
     - Blocks hold max(2, ``BUTTERFLIES``) groups, which share one twiddle in each cycle.
     - Transform cycles at 1 to 4 butterflies against 28,000 / ``BUTTERFLIES``, output bit-exact (sizing run record). Passed.
   * - DR-11
     - Hold repair at some 2,000 SRAM input pins could add about 10,000 buffers.
     - medium (estimate)
     - The macro clock pins join the register tree after it is built, and hold is repaired with delay cells whose count is tracked.
     - Hold-cell count and hold slack at FF after each clock tree (run records).
   * - DR-12
     - Columns R1 and R2 overlapped by 0.25 um, and the plan claimed that fill words alternate banks.
     - low
     - Columns are approximate, and back-to-back columns abut or keep a blocked gap. The text was corrected.
     - Floorplan check in CI: macros legal, no overlap, orientation R0 or MY (make check-floorplan). Passed.

2 Second-review cases
=====================

The cases of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A core reset cleared the enable of ``cg_fft`` first, and the engine kept its mid-transform state, from which the next transform started.
     - high
     - Each root-gate enable, and that of the tap input stage, is ORed with the synchronous reset of its domain, so every region leaves reset idle.
     - Core reset alone with a capture, a transform and a fill running, next symbol bit-exact (core_reset); no control output unknown after reset, with the RTL's assertions on (make check-reset-x). Passed.
   * - SR-2
     - After a disarm, HOLD slots and transforms that finished later stayed in HOLD, and a trigger after re-arming played a symbol from before the disarm.
     - high
     - A disarm returns HOLD slots to FREE, a fill or transform that finishes after it goes to FREE, and triggers are refused unless the monitor is armed.
     - Disarm with symbols held and in flight, re-arm, triggers for the old symbols refused and counted (disarm_review). Passed.
   * - SR-3
     - With the input-stage gate on the arm state alone, a disarm stopped the stage in mid-fill, the open symbol never ended, and a stale valid beat waited for the next arming.
     - high
     - The input stage stays clocked while CONTROL.ARM is set or a fill is open. Its valid bit is cleared before its clock stops, and a half record is discarded.
     - Disarm in mid-fill with a half record held, open fill completed, no stale beat or record after re-arming (disarm_review). Passed.
   * - SR-4
     - With asynchronous assertion, a reset edge between clock edges reached the synchronous reset inputs on an untimed path.
     - medium
     - Two plain stages after the release stages make assertion synchronous, and the logic uses only the synchronized reset.
     - Reset crossing check of sign-off (make signoff). The testbench asserts resets on clock edges only, so a reset between edges is not simulated.
   * - SR-5
     - A capture from symbol 13 with T = 38,000, allowed because symbol 14 lasts 38,460 cycles, still read symbol 14 when symbol 17 arrived.
     - high
     - T runs from 28,000 / ``BUTTERFLIES`` + 32 to 37,906 cycles for all symbols.
     - Captures at T = 37,906 across symbols 12 to 14 and 27 to 0, and of five symbols and 300 samples from symbols 13 and 27, with the first beats of symbols 17 and 3 at the opening of their windows, A(16) and A(2) (window_edges, window_late). Passed with no cycle to spare: the playout reaches symbol 15 in the cycle of the first beat of symbol 17, and with T = 37,907 the capture underruns (``make window-trials``, Testbench cases, section 5).
   * - SR-6
     - A core reset while armed left the arming state undefined, and resuming armed would weight the next slot with records lost during the reset.
     - medium
     - A core reset while CONTROL.ARM is set restarts arming. Records are accepted at once, and data waits for the second slot boundary.
     - Core reset with ARM set, a record taken at once, data ignored until two boundaries (core_reset). Passed.

3 Changes after the reviews
===========================

The changes below were made after the reviews, each for a failing test or a
case found by reasoning.

.. list-table::
   :header-rows: 1
   :widths: 6 38 28 28

   * - No.
     - Case
     - Fix
     - Covered by
   * - CH-1
     - A trigger for the last 64 samples of symbol 0 or 14 at the late end of T came after A(X+2), where X+3 may take the slot of X.
     - The window also requires T + 8.6466*o of at most 75,812 cycles.
     - window_edges captures the last sample of symbol 14 at that bound. Passed.
   * - CH-2
     - A half 0 of another chain displaced the held half 0 of the selected chain, so interleaved records lost weights.
     - Weight beats of other chains are ignored.
     - stream_rules interleaves the records of four chains. Passed.
   * - CH-3
     - A symbol of ten single beats on bank-0 words held seven buffer entries, and the legal symbol after it lost its third beat.
     - The buffer has ten entries, of which one fill holds at most seven.
     - ingress_review, once for each bank. Passed.
   * - CH-4
     - The idle run spent about half its power in the clock tree, much of it feeding the ring's leaf gates and macros while every slot is free.
     - A root gate (cg_ring) stops the ring while no slot is in use.
     - Idle power run (make power).
   * - CH-5
     - Partial load drew 79.2% of full-load power, because an open fill alone kept ``cg_ingress`` open for 95% of each symbol period, however sparse the beats.
     - The ingress enable follows beats, records, write-backs, queued drains and aging buffer entries, so the region stops between the PRB groups of a fill.
     - Partial-load power run (make power); all twelve testbench runs, whose sparse symbols stop and restart the region in mid-fill.
   * - CH-6
     - The reference model could not look back past a symbol that the playout had entered, and accepted captures whose outcome rests on the block changing symbol within one cycle (T = 38,460 from symbol 13, and T = 37,907 from symbol 3 with symbol 6 one cycle later).
     - The model follows each capture's plan from its trigger and refuses such captures as open. Inside the window the plan at the beat decides.
     - ``make window-trials``, which fails unless the model refuses the trials at T = 37,907 and 38,460. Passed.
   * - CH-7
     - The transform's stage-1 map query does not see a map merge that is still pending from the fill's last write, and no assertion checked that a slot enters XFORM late enough.
     - None needed. The first query reads the map four cycles after entry and a write is merged two cycles after its request, so entry may come up to two cycles before the last write (specification, section 4.3). In the testbench runs the entry comes at least three cycles after it.
     - ``tb/ring_entry_check.sv``, bound into the design in the runs of ``tb/run_bench.sh``, asserts the rule and both cycle counts. ``make check-fails`` runs it on a ring that skips DRAIN. Passed.

4 Change 1 review
=================

Change 1 (REFUSAL and the ID revision, made as an ECO, specification section
13) was reviewed in the same way before its RTL was written, with the
requirements, the plan and the released design's documents as the inputs.
Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - REFUSAL under a neighbour's clock gate: under ``u_play``'s gate a clear with the monitor armed and idle gave no clock edge and kept 0x501; under the trigger registers' gate a core reset never cleared it; under a counter's gate it stopped once the counter saturated.
     - high
     - REFUSAL has a clock gate of its own, ``cg_refusal``, enabled by the core reset, the clear or a refusal, as the patched synthesis clocks it.
     - registers run: clears with the monitor idle, a refusal after TRIGGER_REFUSALS stops at 65,535; core_reset run: reset with no trigger or playout running; equivalence of the ECO netlist with the patched RTL (``make eco1-checks``). Passed.
   * - CR-2
     - Not armed and playout running came from one registered term, so a trigger while arming and one during a playout's drain both read as one cause.
     - high
     - The armed state is registered apart in the trigger cycle, and the cause is decoded from it and the acceptance's terms.
     - core_reset run: triggers while arming and in the first cycle after a core reset with ARM set (code 1); stream_rules run: a trigger in each cycle of a playout's drain (code 2) and the first accepted cycle after it. Passed.
   * - CR-3
     - ID bit 0 and the new address change the cones of ``axil_rdata[0..2]``, ``axil_rdata[8..12]`` and ``axil_rresp``, whose old gates the ECO removes, so the frozen placement failed.
     - medium
     - The removed cells are listed under the frozen table's exceptions, each under the register whose cone it belonged to, and bounded by a target on cells removed. ``axil_bresp`` is changed too, since a write to 0x038 is now mapped.
     - Frozen check and goals of the ECO's sign-off (``make signoff``); cells_added, cells_removed, cells_moved and nets_rerouted in the ECO's run record.
   * - CR-4
     - A core_clk REFUSAL flop in chain 0, which holds ctrl_clk flops, changed clock twice with no lockup latch; 17 new flops on one chain spread the chains by 17.
     - medium
     - New flops join core_clk chains only, as one run after a core_clk flop, at most 10 on a chain: 9 on chain 14 and 8 on chain 10.
     - Scan shift through every chain of the ECO netlist and the chain check on the ECO layout, spread 9 (``make eco1-checks``).
   * - CR-5
     - With the clear high in two core cycles and REFUSAL loaded one cycle after the refusal pulse, a trigger before the clear left TRIGGER_REFUSALS at 0 and CAUSE nonzero.
     - high
     - REFUSAL is loaded at the counter's edge with the counter's priority of reset and clear, and the specification states the joint outcome.
     - registers run: a clear against refused triggers at every offset from -3 to +3 cycles, CAUSE zero exactly when TRIGGER_REFUSALS is zero. Passed.

Two cases fell short of a shown fault. Routing the new nets over the R1 and
R2 wall, where release 1.1's tightest gcells reach 119%, left no overflow
(ECO run record). Firmware that compares the whole ID with 0x48520100 sees
the new revision, and the integration notes give the revision field.

5 Change 2 review
=================

Change 2 (power and area recovery, a new implementation at release 1.2's
floorplan, specification section 14) was reviewed in the same way before
its first run, with the requirements, the plan and the released design's
documents and run records as the inputs. Its findings are listed below,
with the runs of run record 17 and the release run of run record 18.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - Reordering the chains by clock arrival removed 440 delay cells in run 45, but put 2 gcell edges over capacity, 1.2% of the die over 100% and flow hold at +1.6 ps; a falling order puts the latest-clocked flop at the head of a chain, behind the worst FF hold path from ``scan_in``.
     - high
     - Chains keep the released leaf grouping, membership and lengths; leaf groups are ordered by arrival within windows of eight, a window keeping its order where the walk grows by more than its widest group's span; a chain's first window is led by its earliest group where its latest comes after the mean register arrival, and its last group stays the stitched one beside its ``scan_out`` pin. The target is fewer than 813 shift delay cells; 719 is the count of the release layout (run 114), recorded after that run, which left no overflow and sign-off hold at FF at 9.0 ps.
     - Run record 17, sections 3 and 4 (shift delay cells, overflow and FF hold of each ordering); run record 18: shift delay cells, overflow after global route and repair, and sign-off hold at FF beside release 1.2's.
   * - PR-2
     - An LVT clock branch balanced at SS comes about 8 ps early at FF against the SLVT control tree and macro branches, and a latency change reaches the SoC's balance.
     - high
     - Clock cells change flavour a whole level at a time: every leaf gate of both trees is LVT and every buffer of both trees and the macro branches SLVT. Skew, control-tree balance and macro lead are checked at SS and FF; the integration notes give the new latency.
     - ``make check-clock`` and ``make check-clock-fast`` on the new layout, sign-off hold at FF, and the latency in section 2 of the integration notes (run record 18).
   * - PR-3
     - The flow's setup gap is about 10% of capacitance at the median and none on low-capacitance paths, so recovery at about -8 ps pushes sign-off setup below zero; the FF hold gap runs the other way.
     - high
     - Repairs aim at 0 ps; recovery stops 5 ps above zero on the flow's own extraction, which reads setup under the sign-off. Hold at FF is repaired on OpenROAD's extraction, as the sign-off extracts, to 9 ps, and to 14 ps on paths from input ports, whose budgets the flow counts from one register for both corners (the flow's own extraction read FF hold up to 9.2 ps better than the sign-off in run 98, and port paths lost up to 4.7 ps in runs 111 and 113).
     - Sign-off setup and hold at every corner of run 114, and ``make slack-gap`` over the 100 worst setup and FF hold endpoints (run record 18).
   * - PR-4
     - The functional delay cells sit between leaves about 43 ps apart at SS, against a tree spread of 27 ps; an added leaf buffer costs about as much power as 17 delay cells.
     - medium
     - Leaves are balanced only by moving sinks or sizing clock cells; no clock cell is added for hold.
     - Clock cells and power by region, and functional delay cells by class, beside release 1.2's (run record 18).
   * - PR-5
     - The extra SLVT came from the repairs at detailed placement and at the tree stage, not from the route stage's, and the extra wire from the density of 0.50.
     - medium
     - The margin applies at detailed placement, the tree stage and after global routing, with the density kept at 0.50; the plan's account of causes is corrected in specification section 14.1.
     - SLVT share and threshold changes by stage beside release 1.2's (``make stage-changes``, run record 18).

6 Change 3 review
=================

Change 3 (ERRORS.DONE and ID revision 2 in the metal layers alone,
specification section 15) was reviewed in the same way before its RTL and
its first run, with the requirements, the plan, the integration notes, the
RTL of playout and the control registers and release 1.3's run records as
the inputs. Its findings are listed below, with the runs of run record 19.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR-1
     - A DONE bit in STATUS, cleared at a trigger's decision, reads the previous capture's completion until the next trigger comes 13.2 to 35.7 us later, and a clear tied to the refusal count fails once TRIGGER_REFUSALS has stopped at 65,535.
     - high
     - DONE is ERRORS bit 4, an event bit without a counter, set at the edge at which PLAYING clears after a capture that delivered its last sample and cleared by writing 1 or by a core reset; firmware clears it before asking for a capture (integration notes, section 7).
     - The patched testbench: a whole capture, an underrun, a disarm, refused and accepted triggers, core and control resets, the firmware sequence and a sweep of the clear across the setting edge (runs ``stream_rules``, ``disarm_review``, ``core_reset``, ``ctrl_reset``); ``make done-faults``.
   * - MR-2
     - A spare flop on a gated leaf misses DONE's events, holds its value where the register changes and fails equivalence; change 1's run 66 broke the slew limit with a spare's clock pin 60 um from its leaf.
     - high
     - DONE is ``spare_ctrl_flop_0``, already on the ungated leaf ``clknet_leaf_18_core_clk`` (19 sinks, arrivals 258.1 to 259.4 ps and slews up to 37.7 ps at SS, measured before the script), with the core reset and the hold term in D.
     - ``make eco2-survey``; sign-off equiv, rtl, clocks and electrical on run 117; ``make check-clock`` and ``check-clock-fast`` on the ECO's layout (run record 19).
   * - MR-3
     - A spare flop added to the 898-flop chain makes a chain of 899, and one added to a chain of 897 changes its inversion; a second spare flop would need a second chain of 897 near the cluster, which release 1.3 does not have.
     - medium
     - One state bit only, so DONE's set term comes from PLAYING's clearing edge with ARM set and no underrun. The flop joins chain 14 (897 flops) between two flops of the same leaf; chain 14 becomes 898 flops and no longer inverts, which the integration notes give.
     - The own shift simulation through all 16 chains and the chain-balance check on run 117, and sign-off hold in shift mode (run record 19).
   * - MR-4
     - No spare cluster is within 90 um of the read data's port pins, and routes to them cross the strip south of the R1 and R2 wall.
     - medium
     - The survey found the read multiplexer and the ``axil_rdata`` registers at x 264 to 276 um, 4 to 15 um from the ctrl cluster; only write data bit 4 is 120 um away. Its trial global route and the ECO left no gcell edge over capacity and no routing violation.
     - ``make eco2-survey`` and the ECO's log; sign-off routing and ``make check-overflow`` on run 117 (run record 19).
   * - MR-5
     - A load added to a released net on a thin setup margin (+8.1 ps at SS) cannot be repaired with a new buffer in a metal-only change.
     - high
     - No tapped net was within 40 ps of its critical slack (the least was 74.0 ps, ARM's QN, and 51.4 ps after the change). The write commit's AND3, 21.4 ps short over the core period (run 115), was bypassed, and write data bit 4 was taken from its INVx2 after the register's QN broke the slew limit (run 116).
     - Sign-off slack and electrical at every corner on run 117, with setup +8.1 ps and hold at FF +9.0 ps as in release 1.3; the changed paths' slack in the ECO's log (run record 19).

7 Change 4 review
=================

Change 4 (the compact derivative, specification section 16) was reviewed
before its first placement, with the requirements, the plan, the block's
floorplan scripts and checks and release 1.3's and 1.4's run records as the
inputs. Its findings are listed below, with the runs of run record 21.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DV-1
     - Outside the macros, halos, the blocked gap between WB and R0, the channel's rows and the keep-out at R1's pin edge, the rows of a 235.44 um core hold 11,526 um2 of cells at about 56%, which needs a placement density of about 0.60, where release 1.2 overflowed at the ring multiplexers and R1's pin edge.
     - high
     - WB and R0 abut, which leaves 22,548.6 um2 of rows at about 51%. The placement density stays 0.50 (the placer raises it to 0.52), the strip south of the wall stays at 35% and the channel's west mouth is held at 30% (specification, sections 16.1 and 16.5).
     - The budget (``make compact-budget``); the route stage's overflow and a fresh global route of each trial, runs 119 to 128 (run record 21); ``make check-overflow`` in ``make compact-checks``.
   * - DV-2
     - The slot gives an aspect of 1.198 and about 70% starting utilization, which the block's floorplan check refuses (1.5 +- 0.05, 52 to 65%).
     - medium
     - The derivative's settings give their own core, aspect 1.199 and utilization bounds of 62 to 76%; the block's check keeps 1.5:1 and 52 to 65% for release 1.4, whose report is unchanged.
     - ``make compact-check-floorplan`` and its bad inputs (a core cut by 40 rows, every cell copied) in ``make ci``.
   * - DV-3
     - Every column stands against the north edge, so the strips are south only (28.13 and 19.92 um); a 256x128 macro in R0 or MY is 84 um tall and fits neither.
     - low
     - No macro moves into a strip. TW stays against the north edge of the centre column, and the wall's supply is counted as M6 over 168 um, the 8.64 um channel and the 19.92 um strip against 1,113 crossings (specification, section 16.4).
     - The budget's crossing count against the tracks; the fresh global route of run 128 (run record 21).
   * - DV-4
     - The locked limits bound only the area and the frozen table only the pin order, so a die of 244.08 by 197.40 um or 236.52 by 203.76 um passes, and so do west or east pins moved along their edges.
     - high
     - The derivative's floorplan check holds the die to at most 240.000 by 200.880 um and every west and east pin centre to release 1.3's.
     - ``make compact-check-floorplan-fails``: both dies and a west and an east pin moved three M4 tracks are refused, in ``make ci``.

8 Open points
=============

The points below were found by reasoning or by probes of the testbench, and
are not covered by a test.

- The ingress share behind DR-08 was quoted as 21%, but the cell-cycle figures
  of the estimate (87 million ingress of 444 million) give 19.6%, and partial
  load about 82% of full load. The power runs replace the estimate.

Change 1 leaves these points open:

- No test has a trigger for which both not armed and playout running hold,
  and the model refuses such a case as open. The outcome is decided all the
  same: REFUSAL takes the lowest code that holds, so code 1 (not armed) wins
  whether or not the disarm has stopped the playout in that cycle, and the
  open cycle of the stop does not matter. The model and the testbench of
  release 1.2 are locked for change 2, so the case stays untested and the
  model's refusal of it stays. Change 3 closes this point: the patched
  testbench drives the case (run ``disarm_review``), and the model gives code
  1, with "refused, code 2 or 1" only inside a disarm's open window.
- With the reset of ``u_play.trigger_armed_q`` removed, all twelve runs still
  pass. The proof armed_reset (Proofs of the surviving mutants, section 1)
  shows that the mutant changes no output of ``playout`` or ``event_status``
  in any cycle, with scan off, so no test at the ports can catch it. The
  step from there to the ports of the block is an argument.
- The clear and disarm sweeps are centred on edges measured on the patched
  RTL (``CLEAR_EDGE`` and ``DISARM_EDGE`` in the case generator), since the
  specification gives neither cycle. There the testbench judges the joint
  outcome of TRIGGER_REFUSALS and REFUSAL only, and the last plain read of
  REFUSAL in disarm_review is judged under a mask.
- The power runs of the ECO's checks use release 1.1's cases. Their loads
  are the same, and only the final register reads differ.

Change 3 leaves these points open:

- A disarm that the core sees in the cycle of a capture's last sample on
  ``ref_data``, or in the cycle after, leaves DONE clear although the last
  sample was delivered, since DONE's set term reads ARM at PLAYING's
  clearing edge. The interface specification states the rule, and the
  testbench's disarm sweep judges it.
- The disarm sweep's rule that its edges fall at the same step assumes that
  a disarm write takes the same number of cycles to reach the core in both
  sweeps, which the specification does not state.
- The sign-off's mutant draw placed no mutant in the DONE logic; the nine
  faults of ``make done-faults`` stand in for it.
