=====================================
Run 09: channel through the ring wall
=====================================

Runs 20 to 30 looked for the cause of the gcell edges that global routing
left over their adjusted capacity in every earlier run. Each was built on
the synthesized netlist of the frozen RTL (commit a0c9f8d) on eight threads,
from the floorplan on. Run 30 is the layout that was kept and signed off.

Demand across the R1 and R2 columns
===================================

R1 (pins west) and R2 (pins east) stand back to back as one wall, 66.5 um
wide and 168 um tall. The macros block M1 to M4, so a wire crosses the wall
either on M6 over it or through the channel below it. In the routed layout
of run 19, 898 signal nets have pins on both sides of the wall. Traced back
to their registers, 356 carry read data held beside R2 westward to the
consumer multiplexers, and about 480 carry ring write data eastward to the
port multiplexers of R2A and R2B. Both follow from the plan's placement of
R2 with its pins facing the playout.

The router's gcell grid after the first global route of run 19 showed M6
over the lower half of the wall at 9 of 9 tracks in most gcells, while the
channel below it kept free tracks on M5 and M7. The overflowing edges lay
where these wires meet the pin edge of R1: at the south-west corner of R1B,
where its read data turn down to their registers, and at the gap between
R1A and R1B. Lowering the R1 and R2 columns, so that a second channel opens
along the north edge, moved the edges and did not remove them (runs 20 to
22). A channel of 8.64 um between the A and B macros of both columns lets
wires cross the wall at mid-height (``ring_channel``). With it, the first
global route of run 24 left one edge over, and the share of the die above
what detailed routing can fill fell from 2.4% to 0.9%.

.. code-block:: text

   run 19  [INFO GRT-9011] Tightest area (189.2, 33.1) (191.5, 35.3) um: 120% of what detailed routing can fill; 2.4% of the die is above 100%.
   run 24  [INFO GRT-9011] Tightest area (188.1, 96.9) (190.4, 99.2) um: 117% of what detailed routing can fill; 0.9% of the die is above 100%.

Late macro clocks
=================

Each macro's clock buffer is fed from the tree net whose arrival, with the
buffer and the wire, lies nearest to the registers' mean less 40 ps. Within
the 80 um allowed so far, the upper macros found only late nets. R1A was
clocked at 287.3 ps against a target of 197.4 ps, and the routed layout
held 581 delay cells in front of its 266 inputs, against 30 for R1B at
198.5 ps. The early nets of the ring tree lie 87 to 120 um from the upper
clock pins, so ``macro_clock_reach`` is now 120 um. R1A then met its target
(198.5 ps against 190.2 ps).

A buffer standing at the tapped net, driving the long wire itself, was
tried first (run 25). Its wire delay was far above the estimate, and TW was
clocked at 309 ps against 190 ps, so the buffer stays at the clock pin.

Delay cells of the route stage
==============================

With the channel alone or with the new taps (runs 24, 25, 27 and 29), the
first global route ended with no more than one edge over, and the route
stage with three to five. The route stage's hold repair added about 3,200
delay cells in each run, since hold at many endpoints falls by a few
picoseconds once global routes replace the placement's wire estimates (in
run 27 it found 176 endpoints below zero and many more inside its 5 ps
margin). These cells are fitted into a placement
that is already routed. Setup repair with ``-few_cells`` resized 7 cells
instead of 2,923 (run 27), but hold repair still added 3,218 cells and 4 edges
remained (run 29), so resizing is not their source. The tree stage now
repairs hold to 10 ps (``tree_hold_margin``) and the route stage to 5 ps as
before. In run 30 the first global route and the route after repair both
end with no overflow.

.. code-block:: text

   Overflow after global route: 0 gcell edges
   Overflow after repair: 0 gcell edges

The route stage counts these edges from the router's own grid after each
global route, and ``make check-overflow`` fails on any edge or on a missing
count. On the route log of run 19 it reports 3 and 4 edges, as the router
did.

Runs
====

The table gives the global-routing overflow, before and after the route
stage's repairs, and the flow's slack after the route stage. A dash marks a
run whose first route was not counted apart from the second.

=== ================================================ ======== ======== ======== ======== =====
No. Change from run 19                               Overflow Overflow Setup    Hold     Kept
                                                     before   after    (ps)     (ps)
=== ================================================ ======== ======== ======== ======== =====
19  none (run record 08)                             3        4        +43.0    +7.6     \-
20  R1 and R2 12.96 um lower                         2        3        +53.3    +6.9     no
21  R1 and R2 8.64 um lower                          3        3        +35.1    +7.9     no
22  R1 and R2 15.12 um lower                         5        11       +53.2    +7.5     no
23  a full global route after the repairs            3        6        +43.2    +6.7     no
24  8.64 um channel between A and B of R1 and R2     1        4        +38.9    +7.6     in 30
25  run 24, buffer at the tapped net                 1        3        +50.7    +6.3     no
26  taps within 120 um                               4        8        +40.2    +7.6     in 30
27  runs 24 and 26                                   0        5        +75.4    +6.3     in 30
28  run 26, hold to 10 ps at the tree stage          5        9        +40.4    +9.5     in 30
29  run 27, setup repair with few cells at routing   0        4        +64.5    +6.1     no
30  runs 27 and 28                                   0        0        +46.9    +9.6     yes
=== ================================================ ======== ======== ======== ======== =====

Every run routed in detail with no violation. Without the channel, the
settings of run 30 left nine edges (run 28), and the channel alone left four
(run 24). A route with 50 passes given to the end of incremental routing
gave the same result as run 27, because that step ran three passes either
way.

The table below compares the kept layout with run 19.

======================================== ============ ============
Figure                                   Run 19       Run 30
======================================== ============ ============
Overflow after repair (gcell edges)      4            0
Die above detailed-routing capacity      2.4%         0.8%
Delay cells, routed                      6,115        5,466
Delay cells in front of macro inputs     1,605        1,133
Cell area, routed (um2)                  33,069       33,056
Setup slack, SS, flow                    +43.0 ps     +46.9 ps
Hold slack, SS and FF, flow              +7.6 ps      +9.6 ps
======================================== ============ ============

Sign-off
========

The whole sign-off ran on run 30 twice. The first run started from an
empty build folder in a clean clone of commit f076039 (``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=14``, synthesis and layout included, 38
minutes), and gave the same netlist and DEF as the checkout's build, byte
for byte. Its lock check was not applicable, because the locked limits were
not found beside the clone. The second ran in the checkout, where the lock
is compared, in 35 minutes, and its figures are those of
``runs/signoff.csv``. Both ended SIGNOFF PASS with the same figures. Some
lines of the second run follow.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 237 s
   PASS  routing      6 of 6 items passed, 1251 s
   PASS  drc          3 of 3 items passed, 1778 s
           note: 73211 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1846 s
   PASS  gatesim      24 of 24 items passed, 2059 s
   SIGNOFF PASS hanley_ref: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the sign-off figures and the power shares of ``make
power`` with those of run 19.

======================================== ============ ============
Figure                                   Run 19       Run 30
======================================== ============ ============
Setup slack, SS                          +47.8 ps     +54.9 ps
Hold slack, SS                           +17.7 ps     +23.6 ps
Hold slack, FF                           +7.0 ps      +8.8 ps
Register clock skew                      46.4 ps      54.0 ps
Placed cells                             70,178       69,961
Wire length                              897,866 um   923,419 um
IR drop, worst rail                      1.09%        1.06%
Power, full load                         66.6 mW      66.9 mW
Idle standard-cell power                 10.5%        10.1%
Partial-load standard-cell power         66.9%        66.9%
======================================== ============ ============

What failed or went unchecked
=============================

Runs 20 to 29 stopped after routing. The zero of run 30 depends on where
the route stage's delay cells land, and run 28 shows that the same settings
without the channel leave nine edges, so the layout has no margin of spare
tracks at its tightest gcells (121% of what detailed routing can fill, over
R1B at its control pins). R0A, R2A and TW are still clocked 30 to 48 ps
after their target, since no earlier net lies within reach, and hold 29,
253 and 263 delay cells in front of their inputs. The register clock skew
rose from 46.4 to 54.0 ps, within its limit of 80 ps, and the cause was not
traced.
