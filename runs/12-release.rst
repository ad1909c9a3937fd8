====================
Run 12: release 1.0
====================

The release run is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14``
from an empty build folder in a clean clone of commit bedeacc, started at
04:24 UTC on 2026-12-23 beside the checkout, so that the locked limits were
found and compared. It rebuilt synthesis (15 s), the layout from the
floorplan to GDS, the views and the picture (2.5 minutes), ran the whole
sign-off (38 minutes) and then the project's own checks (18 minutes), 59
minutes in all. The
netlist and DEF of its final stage are byte for byte those of run 51 in the
checkout's build, so run 51 is the released layout.

Sign-off
========

The sign-off ended SIGNOFF PASS. Some of its lines follow.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 337 s
   PASS  routing      6 of 6 items passed, 1348 s
   PASS  rtl          7 of 7 items passed, 1479 s
           note: not a full proof: 574 of 45132 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1884 s
           note: 71189 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1984 s
   PASS  gatesim      24 of 24 items passed, 2267 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS hanley_ref: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the frozen outline (``die_area_um2`` at most 60,139 um2),
which the die meets at 60,138.7 um2. The rtl check pairs every register by
name, with no ``[[retimed]]`` entry. The table compares the sign-off's
figures with those of run 30.

======================================== ============ ============
Figure                                   Run 30       Run 51
======================================== ============ ============
Setup slack, SS                          +54.9 ps     +41.1 ps
Hold slack, SS                           +23.6 ps     +21.3 ps
Hold slack, FF                           +8.8 ps      +6.1 ps
Register clock skew                      54.0 ps      22.7 ps
Placed cells                             69,961       66,117
Cell area (um2)                          11,891.9     11,700.5
Wire length                              923,419 um   872,048 um
IR drop, worst rail                      1.06%        0.75%
Power, full load                         66.9 mW      66.8 mW
======================================== ============ ============

Setup lost 13.8 ps against run 30. The worst path, a stage of a butterfly's
multiplier, is launched 37 ps after it is captured, as in run 30 (39 ps),
and its logic is slower. IR drop fell with 3,844 fewer placed cells.

Own checks
==========

``make -k checks`` ran after the sign-off on the same build folder.

The table lists them, with the views check and the table of figures, which
ran afterwards on the same build folder (see below).

================================================ ============ ======== ======
Check                                            Limit        Measured Result
================================================ ============ ======== ======
SLVT cells (``check-vt``)                        28%          12.82%   pass
Register skew (``check-clock``)                  80 ps        27.2 ps  pass
Insertion delay, latest (``check-clock``)        350 ps       258.2 ps pass
Macro clocks against their target                10 ps        5.6 ps   pass
Scan chains (``check-scan``)                     spread 10    0        pass
Control outputs after reset (``check-reset-x``)  none unknown none     pass
Placed utilization (``check-util``)              52% to 65%   55.3%    pass
Overflow after global route and repair           none         2, 2     fail
Final netlist equal to the RTL (``equiv-final``) proved       proved   pass
Idle standard-cell power (``power``)             15%          10.7%    pass
Partial-load standard-cell power (``power``)     75%          67.1%    pass
Timing views against flat timing                 3 ps         2.69 ps  pass
================================================ ============ ======== ======

.. code-block:: text

   load                     window (ns)    total internal switching  leakage    clock   macros   share  limit bench
   full_load          120148.3-155818.8   15.924    8.757     6.804    0.363    7.577   26.869                 PASS
   idle                 35824.3-72015.2    1.697    0.837     0.446    0.414    0.954    4.019   10.7%    15%  PASS
   partial_load       120169.0-155839.5   10.680    5.769     4.543    0.368    5.462   22.110   67.1%    75%  PASS

What failed or went unchecked
=============================

``make check-overflow`` failed, since the route stage's global routes leave
2 gcell edges over their adjusted capacity before and after repair
(``signoff/pending``, run record 11). Detailed routing and the sign-off's
routing and DRC checks pass.

The failed check kept make from the recipe of ``checks``, which runs the
views check and the table of figures, so both were run afterwards on the
release run's build folder and passed. ``make signoff`` runs them in that
case from commit 5e2c9a2 on. The targets below are not part of the release
commit's ``make checks``, and were also run afterwards on the same build
folder.

=================================== ===========================================
Target                              Result
=================================== ===========================================
``make hold-classes``               2,155 delay cells in 18 classes, none
                                    without a class
``make shift-power``                13.56 mW in scan shift, 9.94 mW of it in
                                    the standard cells
``make scan-enable``                setup +9.18 ns, hold -0.200 ns at SS for a
                                    ``scan_en`` edge at the clock edge
``make check-fails``                16 bad inputs refused, none accepted, and
                                    each proof's bad input fails
``make power-report LAYOUT_RUN=51`` the power tables of the documents
``make pin-table LAYOUT_RUN=51``    the pin, supply and chain tables
=================================== ===========================================

The hold of ``scan_en`` at the clock edge is the window that the integration
notes give the SoC (section 9.2). Nothing of the release was routed or timed
at the top level.
