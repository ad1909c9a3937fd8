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
=== ============================ ============ ========= ======== ========= ========= ====== ============
