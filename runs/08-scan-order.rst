======================================
Run 08: scan order by clock leaf
======================================

Runs 14 to 19 looked for the cause of the delay cells that hold repair
adds, and of the few gcell edges that global routing leaves over their
adjusted capacity. Each was built from an empty folder on eight threads.
Run 19 is the layout that was kept and signed off.

Delay cells on the shift paths
==============================

The routed layout of run 13 held 9,877 delay cells. Traced forward to the
first pin that is not another delay cell, 6,161 of them end on a scan input
(SI) and 2,660 on a data input. A shift path joins the QN of one flop to the
SI of the next, and the chains were stitched by place after the first global
placement, before the tree existed. Three shift paths in four then joined
flops on different leaf nets of the tree. The fast-corner hold check of one
such path after the tree of run 13 is shown below.

.. code-block:: text

   151.7  151.7   clock network delay (propagated)
    23.6  175.4 v u_play.phase[18]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
   177.4  177.4   clock network delay (propagated)
     8.0  185.4   clock uncertainty
   -19.5  165.9   clock reconvergence pessimism
     4.4  170.4   library hold time
           5.2    slack (MET)

From the point where the two clock branches part, the capture branch is
derated late and the launch branch early. A path between two leaf nets so
loses most of the clock-to-output delay to skew and derating, and every such
path within the 5 ps hold margin of repair got delay cells. Flops on one
leaf net share their whole clock path and keep the full clock-to-output
delay.

The tree stage now regroups each chain once the tree is built and the
macros' clock pins are joined, ahead of timing repair (``scan_reorder.tcl``).
Within each clock's part of a chain, the flops are grouped by leaf net. The
groups keep their stitched order, and each is walked nearest first from
where the previous one ended. The chains keep their flops, their lengths and
the lockup latch. An estimate from the flops' places gave the same shift
wire length (61 mm) for both orders, and the shift check passes on the
routed netlist. The table below compares the layouts before and after the
change on the RTL of commit a0c9f8d (flow figures after extraction).

======================================== ============ ============
Figure                                   Run 13       Run 19
======================================== ============ ============
Shift paths across leaf nets             10,589       2,450
Delay cells, routed                      9,877        6,115
Delay cells on SI paths                  6,161        1,455
Cell area, routed (um2)                  33,377       33,069
Setup slack, SS                          +40.2 ps     +43.0 ps
Hold slack, SS and FF                    +7.3 ps      +7.6 ps
======================================== ============ ============

Delay cells after the last repair
=================================

The second hold pass at global routing found no endpoint under the margin,
yet added 1,894 delay cells in run 13 and 327 in run 19. The router gives
the reason (RSZ-9495). It pads endpoints that meet hold only narrowly, for
coupling and variation, up to 0.6% of the area, and a negative hold margin
turns this off. The padding was kept, since the sign-off's fast-corner hold
slack of run 13 was 7.0 ps.

A fault of the first regrouping
===============================

Run 14 was the first layout with the regrouped chains. Its sign-off was
stopped after the equiv check and a gate-level run of the bench had failed:

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 1298 s
           fail registers: 14 of 14348 registers' next states differ from the
                synthesised netlist: u_ctrl.axil_rdata[11], u_ctrl.axil_rdata[29], ...
   ERROR power        0 of 1 items passed, 732 s
           error run: the workload test=full_load fails on the final netlist

Repair had buffered the QN net of the last flop of each chain, and the port
buffer of ``scan_out`` hung on a branch of that tree which also fed logic.
The regrouping moved the first cell of the path from the old last flop, so
the logic behind it took the new last flop's value. Now only the port buffer
moves (commit 9e0be0b), and run 19 is the same layout with that fix. The
project's equivalence job now also runs on the final layout
(``make equiv-final``, part of ``make checks``). On the layout of run 14 it
ended ``Verdict: NOT-EQUIVALENT (exit 1)``, and on run 19 it proves the
final netlist equal to the RTL. The flow's own checks had not seen the
fault, since ``make equiv`` proves the placed netlist, before the tree.

Gate-level time of the window runs
==================================

The first whole sign-off of run 19 failed gatesim alone:

.. code-block:: text

   FAIL  gatesim      21 of 24 items passed, 2822 s
           fail final/test=window_low: fails from seed3, ones: no verdict after 20 minutes

window_low ran 1,432,209 cycles and window_wrap 1,356,395, since each held
its five-symbol capture a frame after its edge cases, with the symbols
between passing idle. On the final netlist the other starts of window_low
took 1,175 to 1,189 s of one core each, just inside the limit, so the
failure came from the run's length, not from the load of the machine. The
edge cases of both runs now form window_edges (941,594 cycles) and the
five-symbol captures window_late (825,144 cycles), with the same symbols,
deliveries and captures (commit 6dfd7e0). The sign-off allows twelve runs,
so the two could not simply be split into four. The whole sign-off was then
run again on the same layout.

Sign-off of run 19
==================

The whole sign-off then ran on the layout of run 19 with the regrouped
window runs (``make signoff SIGNOFF_ARGS=--record``, commit 6dfd7e0, 44
minutes on fourteen jobs), and every check passed or had nothing to judge:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 297 s
   PASS  rtl          7 of 7 items passed, 1534 s
   PASS  drc          3 of 3 items passed, 1872 s
           note: 74409 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1935 s
   PASS  gatesim      24 of 24 items passed, 2224 s
   SIGNOFF PASS hanley_ref: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures are compared with those of run 13 below.

============================== ================== ==================
Figure                         Run 13             Run 19
============================== ================== ==================
Setup slack, SS                +48.0 ps           +47.8 ps
Hold slack, SS                 +21.3 ps           +17.7 ps
Hold slack, FF                 +7.0 ps            +7.0 ps
Register clock skew            47.5 ps            46.4 ps
Mean core clock arrival, SS    236.4 ps           235.7 ps
Placed cells                   74,418             70,178
Utilization                    57.6%              57.0%
IR drop                        1.14%              1.09%
Power, full load               66.7 mW            66.6 mW
Mutants caught                 29 of 30, 18 of 20 29 of 30, 18 of 20
============================== ================== ==================

Packed schedule pipelines
=========================

Runs 16 and 17 tried to let the sign-off rtl check pair the transform's
schedule and retire pipelines by name, so that they need not stand under
``[[retimed]]``. Run 16 packed their unit dimension (commit 389c3f7) and run
17 packed the whole arrays. Synthesis then named the registers as the
check's RTL reader does, and the check paired them, but found the next states
of 2,413 and 2,396 registers different from the RTL, from the second
schedule stage on. The equivalence job proved the placed netlist of run 17 equal to the
same RTL, and the testbench passed on it. Each pipeline stage is written by
one process per butterfly unit, and the check's reader evidently takes these
partial writes otherwise than synthesis and the equivalence job. The
declarations went back to those of the frozen RTL (commit 5d0faaf), and the
pipelines stay under ``[[retimed]]``.

Overflow at global routing
==========================

Every run ended global routing with a few gcell edges one or two tracks over
their adjusted capacity, all with free tracks, and detailed routing with no
violation. The table lists the runs.

=== =============================================== ========= ========= ==========
No. Change                                          Overflow  Overflow  Kept
                                                    before    after
                                                    repair    repair
=== =============================================== ========= ========= ==========
13  none (run record 07)                            2         5         \-
14  scan order by leaf net, with the scan_out fault 3         5         no
15  one site of padding on each side of every cell  25        37        no
    in timing-driven placement
16  run 14 on the RTL of commit 389c3f7             6         11        no
17  run 14 with the whole pipelines packed          7         8         no
18  run 17 with 4.32 um between the macros of each  4         11        no
    column
19  run 14 with the scan_out fault mended           3         4         yes
=== =============================================== ========= ========= ==========

In run 19 the four edges lie at the pin edge of the R1 column (x = 187.0 to
188.1 um), two at the south-west corner of R1B, one in the channel just
below it and one at the gap between R1A and R1B. The nets at the corner are
the read data of R1B (rd_out[0] to rd_out[11], and higher pins), which leave
the pin edge and run down its side to the read multiplexers and slot
registers below the macro. At the gap, the control pins of R1B meet the read
data of R1A. The other runs put their edges at the same places and at a few
in the logic between the columns. Their number follows small changes of the
placement, and no change that lowers routing demand along the R1 pin edge
has been found. The overflow stays open in the pending list.

What failed or went unchecked
=============================

The shift wire length after routing was not measured. Runs 15 and 18 were
trials that stopped after routing. The rtl check of runs 16 and 17 failed
as described above, and no cause inside the check's reader was shown.
