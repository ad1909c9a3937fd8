====
Runs
====

Each run that decided something has a record in this folder. The table lists
the runs in order, with the stage that each reached and its figures at the
slow corner. A dash marks a figure that the stage does not give.

=== ============================ ============ ========= ======== ========= ========= ====== ============
No. Run                          Stage        WNS (ps)  TNS (ps) Hold (ps) Overflow  DRC    Area (um2)
=== ============================ ============ ========= ======== ========= ========= ====== ============
01  Sizing (01-sizing)           synthesis    +40 est.  0        -         -         -      29,490
02  First placement              placement    +50.9     0        -7.3      -         -      31,870
03  Gating (02-clock-gating)     placement    +41.5     0        -         -         -      31,632
04  First tree (03-clock-tree)   clock tree   +3.5      0        +5.1      -         -      33,479
05  Tree kept (03-clock-tree)    clock tree   +41.8     0        +5.3      -         -      32,637
06  First route (04-routing)     routing      +47.9     0        +4.1      64        0      32,839
07  M6 at 10% (04-routing)       routing      +46.8     0        +4.6      1         0      32,841
08  Layout B (05-layout-signoff) final        +89.3     0        +5.1      8         0      33,252
09  Layout C (05-layout-signoff) final        +56.5     0        +2.5      6         0      33,281
=== ============================ ============ ========= ======== ========= ========= ====== ============

From run 04 on, both corners are loaded: hold is the worst over SS and FF,
and overflow counts the gcell edges over their adjusted capacity after
repair at global routing. Run 08 is on the netlist synthesized at 06:53 UTC
(55,742 cells), run 09 on that of 07:26 UTC (55,592 cells, commit 55be5f4),
and runs 04 to 07 on that of run 02.
