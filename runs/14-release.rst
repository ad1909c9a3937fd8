====================
Run 14: release 1.1
====================

The release run is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14``
from an empty build folder in a clean clone of commit 3f1d0a1, started at
07:46 UTC on 2026-12-23 beside the checkout, so that the locked limits were
found and compared. It rebuilt synthesis, the layout from the floorplan to
GDS, the views and the picture, ran the whole sign-off (about 32 minutes)
and then the project's own checks, 52 minutes in all, and ended with exit
status 0. The netlist and DEF of its final stage are byte for byte those of
run 63 in the checkout's build, so run 63 is the released layout.

Sign-off
========

The sign-off ended SIGNOFF PASS. Some of its lines follow.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 238 s
   PASS  routing      6 of 6 items passed, 524 s
   PASS  ir           2 of 2 items passed, 1191 s
   PASS  rtl          7 of 7 items passed, 1622 s
           note: not a full proof: 574 of 45132 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1732 s
           note: 65188 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 1938 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS hanley_ref: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, against release 1.0 (run 52, run record 12):

======================================= =============== ===============
Figure                                  Release 1.0     Release 1.1
======================================= =============== ===============
setup slack, SS                         +52.9 ps        +97.7 ps
hold slack, SS / FF                     +20.1 / +3.8 ps +22.2 / +6.8 ps
register clock skew                     23.5 ps         31.5 ps
placed cells                            66,217          67,274
standard-cell area                      11,708.8 um2    11,791.0 um2
utilization                             56.7%           56.8%
wire length                             871,927 um      983,901 um
static IR drop                          0.75%           1.17%
power at full load (macros)             66.8 (51.0) mW  67.5 (50.9) mW
judged DRC markers                      0               0
======================================= =============== ===============

The wire is 13% longer, since placement now aims at a density of 0.50, and
IR drop rose with the M6 straps at twice the pitch; it stays within the 3%
per rail of the requirements. ``runs/signoff.csv`` holds the recorded
figures.

Own checks
==========

``make checks`` passed in the same run, on the same layout:

.. code-block:: text

   FIGURE slvt_cells_pct 16.13
   FIGURE macro_clock_offset_ps 8.3
   FIGURE core_clk_skew_ps 31.0
   FIGURE core_clk_insertion_ps 267.6
   FIGURE placed_utilization_pct 55.5 (starting target 52%)
   FIGURE overflow_after_global_route 0 gcell edges
   FIGURE overflow_after_repair 0 gcell edges
   FIGURE idle_power_pct 10.4
   FIGURE partial_load_power_pct 67.6
   FIGURE views_deviation_ps 1.64
   PASS: 2188 delay cells in 18 classes

The SLVT share rose from 12.7% to 16.1% of cells and the macro clocks lie
up to 8.3 ps from their target (3.6 ps in release 1.0), both inside their
limits of 28% and 10 ps.

Of the 2,188 delay cells (2,300 in release 1.0), ``make hold-classes``
counts 2,184 as the tree stage's by name and 4 as added later; the route
stage's log reports 24 hold buffers inserted and the ECO stage's 4 delay
cells. By class: 813 on scan shift paths (828), 861 on functional register
paths (922), 263 at ports (255), and 251 at the macros' inputs, 128 of them
at TW.

After the run, in the same clone, ``make shift-power scan-enable``,
``make power-report LAYOUT_RUN=63`` and ``make pin-table LAYOUT_RUN=63``
wrote the generated tables of the power report and the integration notes.
Shift power is 13.96 mW. ``make check-fails`` then counted a miss: its scan
input could not be made, because repair had put an inverter pair between
``scan_in[3]`` and the chain's first flop. With the bad-input script of
commit f7e0581, which follows such cells, it refused all 16 bad inputs.
``scan_en`` figures were taken again with the script of that commit, which
takes the worst path over both clock groups: setup +8.683 ns at SS, hold
-0.148 ns at SS for a change at the clock edge (integration notes, section
9.2).
