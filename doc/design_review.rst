=========================
Hanley-REF design review
=========================

The plan was reviewed before design work, with the requirements and the plan
as the only inputs. Each finding was shown with a failing case worked through
the plan, and the plan was corrected as stated. A second review of the
specification added the cases SR-1 to SR-6, which the specification now
follows. Later work that changes the architecture is reviewed in the same way.

A finding stays open until the test or run in its last column has passed. No
testbench, synthesis or layout run has been made yet, and each entry is
marked planned. The cases assume two butterflies and N_RB = 273, and A(X) is
the start of the air time of symbol X.

1 Review findings
=================

The findings of the first review are listed below.

====== ============================================== ========== ============================================== ======================================
No.    Failing case                                   Severity   Fix                                            Covered by
====== ============================================== ========== ============================================== ======================================
DR-01  The slot went to the transform at              high       A DRAIN state holds the slot until the         Testbench: symbols ending on word 0
       ``tap_tlast`` while the last beats were still             weighting pipeline and the buffer are empty.   and on word 204, each followed at once
       in the pipeline, and stage 1 read word 0                  Buffer words carry their slot.                 by the next, bit-exact, with an
       before its last write.                                                                                   assertion that fill writes go to a
                                                                                                                FILL or DRAIN slot (planned).
DR-02  A beat after an idle cycle was lost, because   high       The input stage (about 90 flops) has a gate    Testbench: ``tap_tvalid`` toggling
       the ingress gate opened from the registered               of its own, and the ingress gate follows the   each cycle, single beats after gaps
       valid one cycle too late.                                 registered valid of that stage.                of 1 to 4 cycles, a weight record
                                                                                                                after a gap (planned). Idle power
                                                                                                                within 15% (planned).
DR-03  A disarm at beat 3,000 closed the region       high       Each enable is a register, set one cycle       Testbench: disarm at beat 3,000,
       gates, the rest of the symbol was lost and                ahead from the remaining work of its region.   re-arm, first armed symbol bit-exact.
       the previous transform stopped partway.                                                                  Partial load of 120-beat symbols with
                                                                                                                no drop (planned).
DR-04  With X late and X+1 early, X+1 reached HOLD    high       The window is stated on the air-time grid,     Testbench: triggers at both ends of T
       18,500 cycles after its last beat, and a                  from A(X). A QUEUED state keeps transforms     and one cycle outside, early and late
       trigger in the window counted from that beat              in ``tap_tlast`` order.                        deliveries of X and X+1, offsets 0,
       was refused.                                                                                             288, 2,000 and the last sample, across
                                                                                                                symbols 13 and 14 and 27 and 0
                                                                                                                (planned).
DR-05  With X late, X+1 early and no playout, the     high       Written-word maps replace the clear pass. A    Testbench: the DR-04 run with a late
       slot of X was freed when X+1 finished, and a              slot is taken only by a new symbol, FREE       X, an early X+1 and a trigger for X at
       trigger for X inside its window was refused.              first, then the oldest HOLD slot that the      the late end of its window (planned).
                                                                 playout neither reads nor needs next.
DR-06  A 4,000-sample capture from symbol 1 stopped   high       A capture that stops for any reason releases   Testbench: that capture, then a
       inside symbol 2 and kept its slots, and                   its slots as ordinary HOLD slots.              trigger on symbol 5, with SLOT_DROPS
       symbol 4 was dropped.                                                                                    at 0 (planned).
DR-07  A core reset in mid-symbol let the next burst  high       Fills are framed by the symbol field and       Testbench: core reset alone in
       open a new fill, and a lost ``tap_tlast``                 ``tap_tlast``. After a reset or arming, data   mid-symbol with a beat in the first
       merged symbols 5 and 6.                                   waits for a new symbol, and a change of        cycle after it. One ``tap_tlast``
                                                                 symbol inside a fill drops the open one.       removed (planned).
DR-08  Ingress activity estimated from cell counts    high       ``u_fft`` gated to its running cycles, exact   Power of the full_load, idle and
       put partial load at about 80% of full load,    (estimate) twiddles for e = 0 and 1024, stage-1 skip of   partial_load runs on the first
       against 75%.                                              unwritten pairs, macro read data selected and  synthesized netlist and on each
                                                                 held at the macro.                             placed netlist (planned).
DR-09  An LVT clock tree with root and leaf gates     high       SLVT clock buffers and gates (about 315 ps),   Skew and insertion of each clock-tree
       was estimated at 367 to 393 ps of insertion,   (estimate) clock port at the middle of the south edge,    run, in the run records (planned).
       against 350.                                              each root gate first on its trunk.
DR-10  At 3 and 4 butterflies the single-port         medium     Blocks hold max(2, ``BUTTERFLIES``) groups,    Model schedule and RTL at 1 to 4
       twiddle table held the transform at about                 which share one twiddle in each cycle.         butterflies, transform cycles against
       11,000 and 9,968 cycles, against 9,333 and                                                               28,000 / ``BUTTERFLIES``, output
       7,000.                                                                                                   bit-exact (planned).
DR-11  Hold repair at some 2,000 SRAM input pins      medium     The macro clock pins join the register tree    Hold-cell count and hold slack at FF
       could add about 10,000 buffers.                (estimate) after it is built, and hold is repaired with   after the first clock tree, in the run
                                                                 delay cells whose count is tracked.            records (planned).
DR-12  Columns R1 and R2 overlapped by 0.25 um, and   low        Columns are approximate, and back-to-back      Floorplan check in CI: macros legal,
       the plan claimed that fill words alternate                columns abut or keep a blocked gap. The text   no overlap, orientation R0 or MY
       banks.                                                    was corrected.                                 (planned).
====== ============================================== ========== ============================================== ======================================

2 Second-review cases
=====================

The cases of the second review are listed below.

====== ============================================== ========== ============================================== ======================================
No.    Failing case                                   Severity   Fix                                            Covered by
====== ============================================== ========== ============================================== ======================================
SR-1   A core reset cleared the enable of             high       Each root-gate enable, and that of the tap     Testbench: core reset alone in
       ``cg_fft`` first, and the engine kept its                 input stage, is ORed with the synchronous      mid-transform and in mid-playout, next
       mid-transform state, from which the next                  reset of its domain. Every region leaves       symbol bit-exact. Four-state reset
       transform started.                                        reset idle.                                    simulation with no control output
                                                                                                                unknown (planned).
SR-2   After a disarm, HOLD slots and transforms      high       A disarm returns HOLD slots to FREE, a fill    Testbench: disarm with symbols in HOLD
       that finished later stayed in HOLD, and a                 or transform that finishes after it goes to    and XFORM, re-arm, triggers for the
       trigger after re-arming played a symbol from              FREE, and triggers are refused unless the      old symbols refused and counted
       before the disarm.                                        monitor is armed.                              (planned).
SR-3   With the input-stage gate on the arm state     high       The input stage stays clocked while            Testbench: disarm in mid-fill and
       alone, a disarm stopped the stage in                      CONTROL.ARM is set or a fill is open. Its      between the halves of a record, open
       mid-fill, the open symbol never ended, and a              valid bit is cleared before its clock stops,   fill completed, no stale beat or record
       stale valid beat waited for the next arming.              and a half record is discarded.                after re-arming (planned).
SR-4   With asynchronous assertion, a reset edge      medium     Two plain stages after the release stages      Reset-crossing check of sign-off, and
       between clock edges reached the synchronous               make assertion synchronous, and the logic      a testbench reset asserted between
       reset inputs on an untimed path, and                      uses only the synchronized reset.              clock edges (planned).
       registers could leave their state in
       different cycles.
SR-5   A capture from symbol 13 with T = 38,000,      high       T runs from 28,000 / ``BUTTERFLIES`` + 32 to   Testbench: the DR-04 window run with
       allowed because symbol 14 lasts 38,460                    37,906 cycles for all symbols, below the       T = 37,906 and a capture from symbol
       cycles, still read symbol 14 when symbol 17               shortest symbol period.                        13 to symbol 17 (planned).
       arrived. Symbol 17 was dropped and the
       capture underran.
SR-6   A core reset while armed left the arming       medium     A core reset while CONTROL.ARM is set          Testbench: core reset alone with ARM
       state undefined, and resuming armed would                 restarts arming. Records are accepted at       set, a weight record in the first
       weight the next slot with records lost                    once, and data waits for the second slot       cycle after it, data ignored until the
       during the reset.                                         boundary.                                      second boundary (planned).
====== ============================================== ========== ============================================== ======================================

3 Open points
=============

The points below were found by reasoning while the specification was written.
No test covers them yet.

- The interface specification, section 3.3 (Capacity), bounds the end of a
  transform by the ``tap_tlast`` beat of its symbol. The case of DR-04 shows
  a queued transform ending about 18,500 cycles after its last beat at two
  butterflies, which is more than 14,000. The bound that holds under the
  pacing rule counts from A(X), as in this specification, section 6.3
  (Trigger window). The interface specification needs the same correction.
- The ingress share behind DR-08 was quoted as 21%, but the cell-cycle figures
  of the estimate (87 million ingress of 444 million) give 19.6%, and partial
  load about 82% of full load. The target is missed in either case without the
  measures of DR-08, and the first power run replaces the estimate.
