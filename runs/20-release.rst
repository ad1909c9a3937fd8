====================
Run 20: release 1.4
====================

The release run is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14``
from an empty build folder in a clean clone of commit 2f173e8, started at
14:55 UTC on 2026-12-24 beside the checkout, so that the locked limits were
found and compared. It rebuilt change 1's patched copy and its synthesis,
change 2's layout (release 1.3, run 114), change 3's patched copy and its
synthesis, the ECO of run 117 on release 1.3's final database and its
views, ran the whole sign-off of ``hanley_ref_eco2`` and ``make
eco2-checks`` beside it, and ended after 49.1 minutes with exit status 0.

The final DEF of change 2 is byte for byte that of run 114 in release 1.3's
release run (SHA-256 ``ca48d17a...``), and the ECO's final DEF byte for
byte that of run 117 in the checkout's build (``74881925...``). The ECO's
GDS differs from the checkout's in its bytes, but ``flow/eco2_masks.py``
found no layer and no cell that differs between the two. The layout
picture ``doc/layout_eco2.png`` is byte for byte the run's
``build/eco2/final/hanley_ref_spares.png``.

Sign-off
========

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 351 s
   PASS  lvs          7 of 7 items passed, 599 s
   PASS  equiv        6 of 6 items passed, 672 s
   PASS  routing      6 of 6 items passed, 1858 s
   PASS  power        4 of 4 items passed, 2152 s
   PASS  mutants      2 of 2 items passed, 2309 s
   PASS  drc          3 of 3 items passed, 2333 s
           note: 63247 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 2370 s
   PASS  rtl          7 of 7 items passed, 2580 s
           note: not a full proof: 573 of 45186 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 2607 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hanley_ref_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other 18 checks that passed are lock, placement, size, structure, grid,
bench, macros, crossings, design, parasitics, electrical, slack, corners,
coverage, exceptions, constrained, clocks and sdc. The run wrote the 20
figures of ``hanley_ref_eco2`` into ``runs/signoff.csv``, against which a
later run's record item compares.

Worst slack of each mode and corner (``timing/MODE/CORNER/sta.tsv``, setup
and hold checks):

====== ====== ============ ===========
Mode   Corner Setup (ps)   Hold (ps)
====== ====== ============ ===========
func   SS     +8.1         +15.7
func   TT     +208.9       +12.5
func   FF     +251.2       +9.0
shift  SS     +4,665.5     +15.7
shift  TT     +4,746.5     +12.5
shift  FF     +4,793.9     +9.0
====== ====== ============ ===========

The frozen check found base layers, ports, pins, pin order, outline and the
M8 and M9 layers as in release 1.3's final DEF, with no exception. Static
IR drop is 1.17% on VDD and 1.15% on VSS, and the block's power at full
load 65.80 mW.

Own checks
==========

``make eco2-checks`` passed in the same run, on the ECO's layout:

.. code-block:: text

   Cells: 205823 at the start, 0 changed or removed, 0 added
   Nets: 13 new, 0 removed, 22 with moved pins, 3 rerouted with the same pins
   PASS no cell, pin or supply wire changed; wires changed only on the nets listed
   FIGURE placed_utilization_pct 56.4 (starting target 52%)
   Gated flops: 14004 of 14376, 97.41%
   FIGURE slvt_cells_pct 2.93
   FIGURE macro_clock_lead_min_ps 27.7
   FIGURE macro_clock_offset_ps 7.3
   FIGURE core_clk_skew_ps 40.0
   FIGURE core_clk_insertion_ps 263.0
   FIGURE macro_clock_lead_min_ff_ps 10.3
   FIGURE macro_clock_offset_ff_ps 24.7
   FIGURE core_clk_skew_ff_ps 28.2
   FIGURE core_clk_insertion_ff_ps 170.1
   FIGURE scan_chain_spread 1
   FIGURE shift_longest_chain 898
   FIGURE overflow_after_global_route 0 gcell edges
   FIGURE idle_power_pct 10.1
   FIGURE partial_load_power_pct 67.1
   FIGURE full_load_cell_power_mw 14.968
   FIGURE shift_power_mw 12.681
   PASS: 2498 delay cells in 18 classes
   FIGURE views_deviation_ps 1.30

Both steps of the ECO's equivalence (the patched synthesis against the
patched RTL, then the ECO's final netlist against the patched synthesis)
ended EQUIVALENT with exit 0. The four-state reset check found no unknown
control output in 580 samples on the RTL and on the final netlist, and the
shift simulation passed through all 16 chains (897 and 898 flops, chain 14
with 898). ``scan_en`` is timed at the shift clock, as in release 1.3.

After the run:

- ``flow/eco2_masks.py`` on the run's GDS against release 1.3's, rebuilt in
  the same run, found only M2 to M7 and V1 to V6 differing, with the areas
  of run record 19, section 4. It ran by hand, since the release commit has
  no make target for it; from commit a6d8899 ``make eco2-masks`` runs it,
  and ``make eco2-checks`` includes it.
- ``make power-report LAYOUT_RUN=117`` and ``make pin-table
  LAYOUT_RUN=117``, with ``BUILD=build/eco2 FLOW_VARIANT=lp``, in the
  clone, wrote the tables of the power report and of the integration notes
  (chain 14 with 898 flops).
- ``make eco2-check-fails`` in the checkout's build, on the same layout
  (byte-equal DEF), refused 20 of 20 bad inputs of the own checks at commit
  a6d8899. Its first run refused 18 of 19: the equivalence case looked for
  the ECO's database one build level too deep and was not made, which is
  fixed; the mask comparison's case (a square added to the Active layer)
  was then added, and refused with ``FAIL layer 11/0 (Active) differs, and
  it is no metal or via layer``.

Targets
=======

==================================== ================== ================== ======
Target                               Bound              Release 1.4        Result
==================================== ================== ================== ======
sign-off of ``hanley_ref_eco2``      SIGNOFF PASS       SIGNOFF PASS       met
frozen table against release 1.3     no exception       passed             met
setup, hold at every corner          >= 0               +8.1, +9.0 ps      met
hold at FF, func                     >= +6.7 ps         +9.0 ps            met
cells added, removed, moved, resized 0                  0                  met
standard-cell area                   11,525.8 um2       11,525.8 um2       met
masks that differ                    metal and via only M2-M7, V1-V6       met
LEF against release 1.3              equal              byte for byte      met
longest scan chain                   898 flops          898                met
final netlist equal to patched RTL   proved             two steps, EQUIV.  met
own checks of release 1.3            pass               pass               met
==================================== ================== ================== ======

The LEF comparison and the Liberty differences are those of run 117 (run
record 19, section 4), whose views the run rebuilt from the same DEF.

Before and after
================

==================================== ======================= =======================
Figure                               Release 1.3 (run 114)   Release 1.4 (run 117)
==================================== ======================= =======================
setup at SS, sign-off                +8.1 ps                 +8.1 ps
hold at SS, TT, FF, sign-off         +15.6, +12.5, +9.0 ps   +15.7, +12.5, +9.0 ps
standard-cell area                   11,525.8 um2            11,525.8 um2
block power at full load (sign-off)  65.80 mW                65.80 mW
standard cells at full load          14.968 mW               14.968 mW
idle, partial load of full load      10.1%, 67.1%            10.1%, 67.1%
scan shift                           12.680 mW               12.681 mW
SLVT share of cells                  2.93%                   2.93%
skew, SS and FF                      40.0, 28.2 ps           40.0, 28.2 ps
insertion, SS and FF                 262.9, 170.1 ps         263.0, 170.1 ps
macro lead (least), SS and FF        27.7, 10.3 ps           27.7, 10.3 ps
wire length (sign-off)               983,488 um              983,759 um
delay cells                          2,498                   2,498
scan chains                          897 to 898              897 to 898
static IR drop                       1.17%                   1.17%
==================================== ======================= =======================

Hold at SS is 0.1 ps better than release 1.3's (15.733 against 15.634 ps),
on the same worst path, from ``scan_in[8]`` to the SI pin of
``u_fill.entry_data[6][255]``, which the change does not touch. Run record
19 first gave this figure as unchanged; the run 117 and run 118 sign-offs
read +15.733 ps as well. Why the path gained 0.1 ps was not traced.

The spare survey after the change (``make eco2-spares``, integration notes
section 14.5): the ``ctrl`` cluster has 3 SDFHx1 and 8 gates left, and the
``play``, ``ring``, ``tap`` and ``fill`` clusters keep all of theirs.
