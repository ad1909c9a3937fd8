====================
Run 12: release 1.0
====================

The release run is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14``
from an empty build folder in a clean clone of commit 8282b11, started at
05:38 UTC on 2026-12-23 beside the checkout, so that the locked limits were
found and compared. It rebuilt synthesis, the layout from the floorplan to
GDS, the views and the picture, ran the whole sign-off (41 minutes) and then
the project's own checks, 67 minutes in all. The netlist and DEF of its final
stage are byte for byte those of run 52 in the checkout's build, so run 52
is the released layout.

An earlier release run, of commit bedeacc and the layout of run 51, also
ended SIGNOFF PASS, with setup +41.1 ps, hold +21.3 ps at SS and +6.1 ps at
FF, register skew 22.7 ps and IR drop 0.75%. Its setup lay 13.8 ps below
that of run 30, and run 52 gave 11.8 ps of it back by sizing all cells at
the route stage (run record 11), so that run was not kept.

Sign-off
========

The sign-off ended SIGNOFF PASS. Some of its lines follow.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 310 s
   PASS  rtl          7 of 7 items passed, 1251 s
           note: not a full proof: 574 of 45132 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed, 1559 s
   PASS  ir           2 of 2 items passed, 2017 s
   PASS  drc          3 of 3 items passed, 2216 s
           note: 71657 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 2456 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS hanley_ref: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the frozen outline (``die_area_um2`` at most 60,139 um2),
which the die meets at 60,138.7 um2. The rtl check pairs every register by
name, with no ``[[retimed]]`` entry. The table compares the sign-off's
figures with those of run 30.

======================================== ============ ============
Figure                                   Run 30       Run 52
======================================== ============ ============
Setup slack, SS                          +54.9 ps     +52.9 ps
Hold slack, SS                           +23.6 ps     +20.1 ps
Hold slack, FF                           +8.8 ps      +3.8 ps
Register clock skew                      54.0 ps      23.5 ps
Placed cells                             69,961       66,217
Cell area (um2)                          11,891.9     11,708.8
Wire length                              923,419 um   871,927 um
IR drop, worst rail                      1.06%        0.75%
Power, full load                         66.9 mW      66.8 mW
======================================== ============ ============

Setup is 2.0 ps below that of run 30. The flow's worst path is a multiplier
stage in both layouts (the playout's phase rotation in run 30, a butterfly's
multiplier in run 52), and the cause of the difference was not traced. IR
drop fell with 3,744 fewer placed cells. Hold at FF is 3.8 ps at sign-off, where the flow's own timing
of the same database, after the ECO stage's repair to 8 ps on the route
stage's extraction, reads +8.1 ps. The sign-off's extraction and timing
were not compared path by path with the flow's.

Own checks
==========

``make -k checks`` ran after the sign-off on the same build folder, and
the views check and the table of figures after it. Their results follow.

================================================ ============ ======== ======
Check                                            Limit        Measured Result
================================================ ============ ======== ======
SLVT cells (``check-vt``)                        28%          12.70%   pass
Register skew (``check-clock``)                  80 ps        28.2 ps  pass
Insertion delay, latest (``check-clock``)        350 ps       257.8 ps pass
Macro clocks against their target                10 ps        3.6 ps   pass
Scan chains (``check-scan``)                     spread 10    0        pass
Control outputs after reset (``check-reset-x``)  none unknown none     pass
Placed utilization (``check-util``)              52% to 65%   55.3%    pass
Overflow after global route and repair           none         2, 1     fail
Final netlist equal to the RTL (``equiv-final``) proved       proved   pass
Idle standard-cell power (``power``)             15%          10.6%    pass
Partial-load standard-cell power (``power``)     75%          67.1%    pass
Delay cells by class (``hold-classes``)          all classed  2,300    pass
Timing views against flat timing                 3 ps         2.65 ps  pass
================================================ ============ ======== ======

.. code-block:: text

   load                     window (ns)    total internal switching  leakage    clock   macros   share  limit bench
   full_load          120148.3-155818.8   15.915    8.753     6.804    0.358    7.577   26.868                 PASS
   idle                 35824.3-72015.2    1.694    0.835     0.448    0.411    0.954    4.019   10.6%    15%  PASS
   partial_load       120169.0-155839.5   10.674    5.768     4.543    0.364    5.463   22.109   67.1%    75%  PASS

The targets below are not part of ``make checks``, and were run afterwards
on the same build folder.

=================================== ===========================================
Target                              Result
=================================== ===========================================
``make shift-power``                13.56 mW in scan shift, 9.93 mW of it in
                                    the standard cells
``make scan-enable``                setup +9.17 ns, hold -0.203 ns at SS for a
                                    ``scan_en`` edge at the clock edge
``make check-fails``                16 bad inputs refused, none accepted, and
                                    each of the six proofs' bad inputs fails
``make power-report LAYOUT_RUN=52`` the power tables of the documents
``make pin-table LAYOUT_RUN=52``    the pin, supply and chain tables
=================================== ===========================================

The hold of ``scan_en`` at the clock edge is the window that the integration
notes give the SoC (section 9.2).

What failed or went unchecked
=============================

``make check-overflow`` failed, since the route stage's global routes leave
2 gcell edges over their adjusted capacity after the first route and 1
after repair (``signoff/pending``, run record 11), and so ``make signoff``
ended with an error after SIGNOFF PASS. Detailed routing and the sign-off's
routing and DRC checks pass. Nothing of the release was timed or routed at
the level of a top.
