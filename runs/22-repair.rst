=========================================
22 Release 1.5: repaired logic, run 130
=========================================

Change 5 repairs three faults of release 1.4's logic and lays the repaired
logic out afresh with release 1.3's flow, settings and floorplan
(specification, section 17). This record gives the repairs and the tests
that showed them, the layout that was kept (run 130), the trials on its
first global route (runs 131 to 133) and the release run. Every run is on
eight threads, from the synthesis of the repaired copy in
``build/repair/synth`` (55,665 cells, 14,355 of them registers, against
55,600 and 14,363 for release 1.4's patched copy).

1 Repairs and tests
===================

The RTL change is ``eco/21-repair-rtl.patch``. The cases are in
``eco/22-repair-model.patch`` and ``eco/23-repair-bench.patch``, and
``make repair-faults`` runs them on release 1.4's RTL, where each of the
eight must fail. It printed, among others:

.. code-block:: text

   dropped fill's slot, alternating beats 3 cycles apart: caught, ... read of 028 is 00000009, model 0000000c
   dropped fill's slot, fourth symbol 1 cycle after the third: caught, ... read of 038 is 00000104, model 00000000
   dropped fill's slot, stray beat inside the trigger window: caught, ... capture of trigger 498708 ended after 8768 samples
   N_RB of a fill, 26 to 273 two cycles after the write: caught, ... sample 0 of trigger 303603 is 08a8e045, model fee2f44a
   N_RB of a fill, 273 to 26 two cycles after the write: caught, ... sample 0 of trigger 320457 is 076707cf, model fd2e0407
   write lost to a control reset, ERRORS write: caught, ... read of 00c is 00000004, model 00000014
   write lost to a control reset, TWIDDLE_DATA write: caught, ... sample 1 of trigger 102257 is 000cffc1, model 0003ffc3
   repair faults: 8 cases caught, 0 not

The case of 13 single beats 4 cycles apart, as first described, passes on
release 1.4 too (FRAME_DROPS 12, SLOT_DROPS 0), since each dropped slot has
drained before the next beat. It stays as a plain check, and the series 3,
2 and 1 cycles apart, which release 1.4 fails, were added beside it.

On the repaired RTL the twelve runs pass, and the sign-off's mutant draw
left two mutants of the new logic alive in its first runs:

- ``kill`` of accumulate entry 8 stuck at 0. The cases above hand on a slot
  whose dropped fill holds at most one live entry, which the new symbol's
  first beat takes for itself. Two cases were added to ingress_review: a
  stray fill with seven live entries dropped 3, 7 and 40 cycles after its
  last beat by a symbol that is then captured whole (entries 0 to 5 caught
  with their discard stuck at 0), and a stray fill in entries 6 to 9 behind
  a broken symbol that holds the low entries, dropped 1, 3 and 5 cycles
  after its last beat (entries 6 to 9 caught). Which entries each case
  reaches was read from a probe copy of the RTL, not by the bench.
- The lookup-stage term of ``open_valid_next`` stuck at 1. No test can catch
  it: the proof ``drop_open`` (``make proofs``) shows that a dropping beat
  never meets such a lookup-stage beat, so ``alloc_drop`` does not change.

Change 3's DONE faults run on the repaired copy with ``make done-faults``
(10 of 10 as expected). Two of their edits follow the repaired
``done_clear``, and the fault that lets any write to ERRORS clear DONE now
also runs disarm_review, since ctrl_reset had caught it only through a
write that a control reset cancels.

The cycles that the interface specification's new event table gives come
from ``make event-timing`` on the repaired copy (section 4.3 of the
interface specification): the slot of a first beat reads FILL 3 cycles after it is
presented, DRAIN starts 6 cycles after the ``tap_tlast`` beat and lasted 7
to 41 cycles, and the transform took 24,759, 12,471, 8,715 and 6,375 cycles
at one to four butterflies.

2 Layout and trials
===================

Run 130 is release 1.3's flow on the repaired synthesis, with no setting
changed. Its final stage read +2.8 ps of setup and +8.7 ps of hold, and its
sign-off +4.0 ps and +9.1 ps. The route stage's first global route left two
gcell edges one track over their adjusted capacity, both with free tracks
(GRT-9010), and the repairs' incremental route none:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:_014955_ net:_014974_ ... (u_ring.R1A.u_macro rd_out to u_ring.held[2])
       comment: capacity:27 usage:28 congestion:1
       bbox = (177.2700, 100.3200) - (177.8400, 100.8900)
   Overflow after global route: 2 gcell edges
   Overflow after repair: 0 gcell edges

Both edges are on M3 at the west mouth of the ring channel, 8 to 10 um west
of R1B's halo and 4 to 6 um south of the channel, where R1A's read data runs
south to the registers that hold it (``u_ring.held[2]``). Release 1.3 has
216 of those 256 registers south of the channel as well, and its first
route left no edge over. The trials below each changed one thing; each was
judged at the route stage.

==== ==================================== ========== ========= ========== ==============
Run  Change                               Overflow   Tightest  Die above  End
                                                               100%
==== ==================================== ========== ========= ========== ==============
130  release 1.3's settings               2 / 0      119%      3.9%       final, +2.8 ps
131  cells at the channel mouth below     3 / 3      120%      6.4%       final, +1.9 ps
     30%, 6 um beyond the channel
132  macro branches aimed at their        1 / 2      120%      3.8%       final, +4.0 ps
     launching registers
133  as 131, 12 um beyond the channel     0 / 1      121%      5.5%       route
==== ==================================== ========== ========= ========== ==============

Overflow gives the edges after the first global route and after the
repairs, and the tightest gcells and the share of the die above 100% are
the first route's (GRT-9011). Run 131 kept the cells at the mouth below 30%
of the rows, as the derivative does: the edges moved to the band's south
border (y 98.6 to 99.8 um) and a third appeared at R1B's pin edge. Run 132
aimed each macro branch at its launching registers, as the derivative does,
though run 130 had only 28 delay cells at R1A's and R1B's inputs (254 at all
macros): one edge stayed at the mouth and two followed the repairs. Run 133
widened run 131's band to 12 um beyond the channel: the first route left
none, but the repairs left one edge south of R1B, where the transform's
butterfly logic and its repair buffers meet (capacity 13, usage 14 at
(212.6, 13.7) um), and 5.5% of the die above 100%. None is better than run
130 on both steps, so run 130 is kept with release 1.3's settings unchanged,
and the own overflow check fails on its first route (section 4).

3 Release run
=============

The release run is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14``
from an empty build folder in a clean clone of commit 6d2edb0, started at
08:10 UTC on 2026-12-25 beside the checkout, so that the locked limits were
found and compared. It rebuilt change 1's and change 3's patched copies,
release 1.3's layout (its final DEF byte for byte run 114's, SHA-256
``ca48d17a...``), the repaired copy, its synthesis, run 130's layout and
its views, ran the whole sign-off of ``hanley_ref_repair`` and ``make
repair-checks`` beside it, and ended after 52.0 minutes. The sign-off
passed; make exited with status 2, because the own overflow check failed
(section 4).

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 324 s
   PASS  equiv        6 of 6 items passed, 481 s
   PASS  lvs          7 of 7 items passed, 588 s
   PASS  routing      6 of 6 items passed, 1333 s
   PASS  power        4 of 4 items passed, 1707 s
   PASS  ir           2 of 2 items passed, 2158 s
   PASS  drc          3 of 3 items passed, 2260 s
   PASS  mutants      2 of 2 items passed, 2305 s
   PASS  rtl          7 of 7 items passed, 2322 s
   PASS  gatesim      24 of 24 items passed, 2504 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hanley_ref_repair: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other 18 checks that passed are lock, placement, size, structure,
design, grid, bench, macros, crossings, electrical, parasitics, corners,
slack, coverage, exceptions, clocks, constrained and sdc. Coverage reached
99.57% of lines and 99.23% of branches, and the mutants 93.3% (90% in
control logic). The four survivors are the three of ``ifft_engine`` that
release 1.1 left and the lookup-stage term of section 1, each with its
proof in ``make proofs``. The frozen check found ports, pins, pin order,
outline and the M8 and M9 layers as in release 1.3's final DEF.

Worst slack of each mode and corner (``timing/MODE/CORNER/sta.tsv``; the
shift mode's worst setup is the recovery of the reset synchronizers against
their 941 ps bound):

====== ====== ============ ===========
Mode   Corner Setup (ps)   Hold (ps)
====== ====== ============ ===========
func   SS     +4.0         +26.7
func   TT     +171.1       +15.2
func   FF     +223.3       +9.1
shift  SS     +929.3       +26.7
shift  TT     +933.4       +15.2
shift  FF     +935.2       +9.1
====== ====== ============ ===========

The worst setup path at SS runs from ``u_fft.g_unit[0].u_butterfly.a_i[2]``
to ``bypass_q[1][15]`` of the same butterfly. Static IR drop is 1.17%, and
the block's power at full load 66.27 mW, of which the macros take 50.88
mW.

4 Own checks
============

``make repair-checks`` ran in the same run, on run 130's layout:

.. code-block:: text

   FIGURE placed_utilization_pct 56.5 (starting target 52%)
   Gated flops: 14003 of 14369, 97.45%
   FIGURE slvt_cells_pct 3.10
   FIGURE macro_clock_lead_min_ps 28.4
   FIGURE core_clk_skew_ps 31.9
   FIGURE core_clk_insertion_ps 281.7
   FIGURE macro_clock_lead_min_ff_ps 15.2
   FIGURE core_clk_skew_ff_ps 23.9
   FIGURE core_clk_insertion_ff_ps 179.9
   FIGURE scan_chain_spread 1
   FIGURE overflow_after_global_route 2 gcell edges
   FAIL: overflow after global_route
   FIGURE overflow_after_repair 0 gcell edges
   FIGURE idle_power_pct 10.0
   FIGURE partial_load_power_pct 67.9
   FIGURE full_load_cell_power_mw 15.515
   FIGURE shift_power_mw 12.971
   PASS: 2472 delay cells in 18 classes
   FIGURE views_deviation_ps 2.19

Every other own check passed: equivalence of the final netlist with the
repaired RTL, the four-state reset check on the RTL and the final netlist,
the shift simulation through all 16 chains (896 and 897 flops), the three
power loads and ``scan_en`` at the shift clock. The overflow check fails on
the first global route, as section 2 gives, and stays open.

After the run, ``make repair-check-fails`` in the clone refused 15 of 16
bad inputs: the ring-entry case was not made, because its edit of the
ring's move from FILL to DRAIN no longer matched the repaired text. It was
fixed (commit f1993e0) and refused all 16 on the same layout, with the
ring check's ``entry_after_write`` failure.

The standard cells take 15.515 mW at full load in the own power check,
3.7% more than release 1.4's 14.968 mW and 92.6% of release 1.2's 16.76
mW, within change 2's bound of 95%. The clock tree, registers and logic
each take a little more (power report, sections 4 and 8); the cause of
the difference was not traced.

5 Against release 1.4
=====================

The table compares the release run with release 1.4's (run record 20).

================================== ====================== ======================
Figure                             Release 1.4 (run 117)  Release 1.5 (run 130)
================================== ====================== ======================
sign-off                           SIGNOFF PASS, 29       SIGNOFF PASS, 29
setup at SS                        +8.1 ps                +4.0 ps
hold at SS / FF                    +15.7 / +9.0 ps        +26.7 / +9.1 ps
synthesized cells (sign-off)       55,591                 55,656
standard-cell area                 11,525.8 um2           11,625 um2
wire                               983,759 um             1,029,989 um
standard cells at full load, own   14.968 mW              15.515 mW
idle, partial load                 10.1%, 67.1%           10.0%, 67.9%
scan shift                         12.681 mW              12.971 mW
SLVT share                         2.93%                  3.10%
core_clk skew SS / FF              40.0 / 28.2 ps         31.9 / 23.9 ps
core_clk insertion SS / FF         263.0 / 170.1 ps       281.7 / 179.9 ps
delay cells                        2,498                  2,472
chains                             897 to 898             896 to 897
static IR drop                     1.17%                  1.17%
views against flat timing          1.30 ps                2.19 ps
overflow, first route / repair     0 / 0                  2 / 0
================================== ====================== ======================

6 Not done
==========

- The own overflow check fails on run 130's first global route (two edges,
  one track each, with free tracks); the three trials moved the overflow
  and none was kept.
- Setup at SS is +4.0 ps, against release 1.4's +8.1 ps. The repairs aim at
  0 ps and power recovery keeps 5 ps in the flow's own extraction, as in
  release 1.3.
- The 3.7% more standard-cell power of the new implementation against
  release 1.4 was not traced.
- The entries that the new ingress_review cases reach were read from a
  probe copy of the RTL; the bench itself cannot see them.
- The N_RB rule of the model assumes that a write's address and data arrive
  at the command's cycle; a control master that starts late would move the
  edge that the case is built on.
