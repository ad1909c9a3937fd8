====================
Run 18: release 1.3
====================

The release run is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14``
from an empty build folder in a clean clone of commit 02da25d, started at
05:23 UTC on 2026-12-24 beside the checkout, so that the locked limits were
found and compared. It rebuilt release 1.1's synthesis and layout, the
patched copy and its synthesis, release 1.2's ECO, change 2's layout (run
114) and its views, ran the whole sign-off of ``hanley_ref_lp`` and ``make
lp-checks`` beside it, and ended after 49.9 minutes with exit status 0. The
DEFs of release 1.1's final stage and of release 1.2's ECO are byte for
byte those built from release 1.2's commit f051c3c (SHA-256 ``0ef32e6c...``
and ``1831e2c1...``), and the final DEF of change 2 is byte for byte that
of run 114 in the checkout's build (``ca48d17a...``).

An earlier release run, of commit 8e83635 (run 113), failed its goals and
the views check; run record 17, section 5, gives its figures and the two
fixes.

Sign-off
========

.. code-block:: text

   PASS  slack        42 of 42 items passed, 281 s
   PASS  corners      11 of 11 items passed, 281 s
   PASS  frozen       6 of 6 items passed, 296 s
   PASS  equiv        6 of 6 items passed, 449 s
   PASS  lvs          7 of 7 items passed, 545 s
   PASS  clocks       16 of 16 items passed, 831 s
   PASS  routing      6 of 6 items passed, 904 s
   PASS  mutants      2 of 2 items passed, 1552 s
   PASS  power        4 of 4 items passed, 1825 s
   PASS  rtl          7 of 7 items passed, 1893 s
           note: not a full proof: 574 of 45183 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 2119 s
           note: 63246 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2144 s
   PASS  gatesim      24 of 24 items passed, 2562 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS hanley_ref_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Worst slack of each mode and corner (``timing/MODE/CORNER/sta.tsv``):

====== ====== ============ ===========
Mode   Corner Setup (ps)   Hold (ps)
====== ====== ============ ===========
func   SS     +8.1         +15.6
func   TT     +209.3       +12.5
func   FF     +251.4       +9.0
shift  SS     +4,665.5     +15.6
shift  TT     +4,746.5     +12.5
shift  FF     +4,793.9     +9.0
====== ====== ============ ===========

The frozen check found ports, pins, pin order, outline and the M8 and M9
layers as in release 1.2's final DEF.

Own checks
==========

``make lp-checks`` passed in the same run, on change 2's layout:

.. code-block:: text

   FIGURE placed_utilization_pct 56.4 (starting target 52%)
   PASS: gated share at least 90%
   FIGURE slvt_cells_pct 2.93
   FIGURE macro_clock_offset_ps 7.3
   FIGURE core_clk_skew_ps 40.0
   FIGURE core_clk_insertion_ps 262.9
   FIGURE macro_clock_lead_min_ff_ps 10.3
   FIGURE macro_clock_offset_ff_ps 24.7
   FIGURE core_clk_skew_ff_ps 28.2
   FIGURE core_clk_insertion_ff_ps 170.1
   FIGURE scan_chain_spread 1
   FIGURE overflow_after_global_route 0 gcell edges
   FIGURE overflow_after_repair 0 gcell edges
   FIGURE idle_power_pct 10.1
   FIGURE partial_load_power_pct 67.1
   FIGURE full_load_cell_power_mw 14.968
   FIGURE shift_power_mw 12.680
   PASS: 2498 delay cells in 18 classes
   FIGURE views_deviation_ps 1.30

The final netlist was proved equal to the patched RTL by the equivalence
checker, the four-state reset check found no unknown control output on the
final netlist, and the shift simulation passed through all 16 chains (897 and
898 flops). After the run, on a copy of its ``build/lp`` in the checkout:
``make lp-check-fails`` refused all 17 bad inputs of the own checks; ``make
lp-survey`` (with the same layout, run 114) and the analyses of
``flow/analysis.mk`` gave the figures below, and ``make power-report
pin-table`` wrote the tables of the power report and the integration notes.

Targets
=======

===================================== ================== ================== ======
Target                                Bound              Release 1.3        Result
===================================== ================== ================== ======
standard cells at full load, own      <= 15.92 mW (95%)  14.968 mW (89.3%)  met
standard cells at full load, sign-off <= 15.80 mW        14.845 mW          met
idle, partial load of full load       <= 15%, <= 75%     10.1%, 67.1%       met
standard-cell area (sign-off)         < 11,825 um2       11,525.8 um2       met
SLVT share of cells                   < 16.1%            2.93%              met
delay cells on shift paths            < 813, <= 719      719                met
setup, hold at every corner           >= 0               +8.1, +9.0 ps      met
hold at FF, func                      >= +6.7 ps         +9.0 ps            met
skew, insertion at SS                 <= 80, <= 350 ps   40.0, 262.9 ps     met
fresh global route: tightest, share   <= 119%, <= 2.2%   119%, 1.9%         met
===================================== ================== ================== ======

The bound of 719 shift delay cells is the specification's (section 14.2),
from run 114, so this run meets it by repeating that layout. Skew and the
macros' lead at FF are recorded above, and the latency change is in
section 13 of the integration notes.

Before and after
================

Release 1.2 is run 68 (release run of run record 16, and its analyses in
specification section 14.1, with the own clock checks at FF and the delay
cell classes run again on its database); release 1.3 is run 114, from this
run.

==================================== ======================= =======================
Figure                               Release 1.2             Release 1.3
==================================== ======================= =======================
standard cells at full load          16.759 mW               14.968 mW
  registers, logic, clock tree       3.863, 4.857, 8.040     3.764, 4.583, 6.620
clock: cg_ingress, cg_fft, cg_ring   2.308, 1.938, 2.272     1.900, 1.191, 2.101
clock: cg_play, cg_tap_in            0.274, 0.127            0.242, 0.102
clock: ctrl_clk, macros, trunk       0.381, 0.399, 0.342     0.395, 0.395, 0.296
clock buffers of core_clk            2,079                   1,365
block power at full load (sign-off)  67.5 mW                 65.8 mW
scan shift                           14.01 mW                12.68 mW
standard-cell area                   11,825.3 um2            11,525.8 um2
SLVT share: synthesis, final         11.0%, 16.1%            9.9%, 2.9%
delay cells                          2,189                   2,498
  shift paths, cg_ring, ports        814, 748, 263           719, 616, 267
  R1A, R1B, cg_ingress, cg_fft       31, 23, 24, 68          215, 179, 112, 123
setup at SS, sign-off                +90.6 ps                +8.1 ps
hold at SS, FF, sign-off             +22.0, +6.7 ps          +15.6, +9.0 ps
flow gap, setup at SS (100 worst)    -14.1 to -2.0 ps        -12.8 to +2.7 ps
flow gap, hold at FF (100 worst)     -1.1 to +3.8 ps         -1.9 to +4.6 ps
skew, SS and FF                      29.9, 27.8 ps           40.0, 28.2 ps
insertion, SS and FF                 267.6, 176.3 ps         262.9, 170.1 ps
macro lead (least), SS and FF        31.9, 20.5 ps           27.7, 10.3 ps
macro offset from target, SS and FF  8.1, 19.5 ps            7.3, 24.7 ps
wire length (sign-off)               999,434 um              983,488 um
fresh global route                   119%, 2.2% over 100%    119%, 1.9% over 100%
static IR drop                       1.17%                   1.17%
spare cells, clusters                139 in 5                139 in 5
free area in the clusters' windows   154 to 209 um2          158 to 220 um2
==================================== ======================= =======================

The standard cells' power fell by 1.79 mW, 10.7%, most of it in the clock
tree. The estimate of specification section 14.2 was 14.0 mW: the leaf
gates' change took less than the timer-only bound, since each ICGx3 now
drives its eight or nine registers' wire, and the recovery found 4,087
SLVT cells with over 15 ps of slack and swapped 3,686 of them, against
4,747 of 5,135 in run 98, whose placement was thinned over a wider area. Setup at SS is now +8.1 ps, since the repairs aim at 0
ps and the recovery at 5 ps in the flow's own extraction, which reads the
100 worst paths up to 12.8 ps under the sign-off (median 8.3 ps).

Delay cells grew by 309. Shift paths took 95 fewer; the macros' inputs took
many more (R1A 215, R1B 179), since the leaf gates reach the registers
sooner and the macros are now clocked 35 ps ahead of them (40 ps in release
1.2); why R1 took most of them was not traced. No clock cell was added
for hold (PR-4).

Threshold changes by stage (``make stage-changes``), cells changed to SLVT
and to LVT:

======================== ================= =================
Stage                    Release 1.2       Release 1.3
======================== ================= =================
placement and repair     477, 1,542        2,538, 2,385
tree stage               1,776 to SLVT     1,255, 821
route stage              2,161 more SLVT   380, 1,004
ECO stage                -                 0, 3,686
======================== ================= =================

Release 1.2's figures are those of specification section 14.1; its
placement row counts the repairs at detailed placement only, release 1.3's
global placement's and detailed placement's together.
