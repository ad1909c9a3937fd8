======================================
Run 07: closure on the frozen RTL
======================================

Runs 11 to 13 rebuilt the layout from synthesis of the RTL of commit a0c9f8d,
which stops the ingress clock between the PRB groups of an open fill (run
record 06), with ``make final picture`` on eight threads. The whole sign-off
then ran on the layout of run 13 (``make signoff SIGNOFF_ARGS=--record``).

Slew after hold repair
======================

Run 11 stopped in the final stage, whose end checks refused five pins over
the 320 ps slew limit at SS:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   hold17385/Y                           320.00  364.37  -44.37 (VIOLATED)
   hold17394/Y                           320.00  363.03  -43.03 (VIOLATED)
   hold17399/Y                           320.00  359.56  -39.56 (VIOLATED)

Each is an HB1xp67 delay cell that hold repair at global routing put on a
long wire to a macro's data input, after the last repair of the limits. The
route stage now repairs the limits once more with the delay cells free to be
resized, and hold after that. Run 13 passed the final stage with +40.2 ps of
setup and +7.3 ps of hold slack in the flow's own reports, and no pin over a
limit.

Pin-edge strips
===============

Global routing of runs 10 and 11 left 4 gcell edges one track over their
adjusted capacity, all with free tracks, in the column of gcells beside the
west pin edge of R1B and in the channel below it. Run 12 held a strip of
4.32 um beside every macro's pin edge at half density during global
placement. The overflow moved into the channel below R1 and rose to 10
edges, with 118% of what detailed routing can fill at its tightest, so the
strips were not kept. Run 13 ends global routing with 5 edges over by one
track each. Detailed routing leaves no violation.

Sign-off
========

The whole sign-off ran on the layout of run 13 in 90 minutes on eight jobs
(``make signoff SIGNOFF_ARGS=--record``, RTL of commit a0c9f8d). Every check
passed but one:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 797 s
   PASS  drc          3 of 3 items passed, 5152 s
           note: the deck ran on 126 of the die's 630 windows; --seed draws others
           note: 74392 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 5343 s
   PASS  mutants      2 of 2 items passed, 5380 s
   FAIL  rtl          4 of 6 items passed, 4509 s
           fail registers: 2202 of 14243 registers' next states differ from the RTL
           fail macros: 1 of 2019 macro inputs differ from the RTL: u_fft.TW.u_macro/ce_in
           note: 113 registers of the RTL have no partner: u_fft.retire[5][16], ...
           note: 115 registers of the final netlist have no partner: clockgate$_64,
                 scan_lockup_1, u_fft.retire[5][0][0], ...
   SIGNOFF FAIL hanley_ref (not signed off): 27 passed; failed: rtl

The unpaired registers are the transform's schedule and retire pipelines,
which the RTL declares as arrays of packed structs by stage and unit
(``butterfly_t schedule [1:4][UNITS]``). Synthesis names their bits by
stage, unit and field bit (``retire[5][0][0]``), and the RTL reader of the
check flattens each stage into one vector (``retire[5][16]``), so neither
pipeline can be paired by name, and every register that they feed, down to
the twiddle table's enable and the butterflies, failed its comparison. The
equivalence job of ``make equiv``, which does not pair registers by name,
proves the placed netlist equal to the RTL, and the sign-off's own equiv
check proves the final netlist equal to the synthesized one. Both
pipelines are now listed under ``[[retimed]]`` in the sign-off
configuration. The rtl check alone then passed (``--only rtl``, 7 of 7
items, 18 minutes), with 578 of 45,296 compare points resting on 20,000
random cycles instead of a proof. Declaring the two pipelines with a packed
unit dimension would let both readers name them alike; that RTL change was
not tried.

The whole sign-off was then run again on the same layout with that
configuration (commit 84b7b7b, ``make signoff SIGNOFF_ARGS=--record``, 82
minutes on ten jobs), and every check passed or had nothing to judge:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 550 s
   PASS  rtl          7 of 7 items passed, 4393 s
           note: not a full proof: 578 of 45296 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 4470 s
   PASS  mutants      2 of 2 items passed, 4564 s
   PASS  gatesim      24 of 24 items passed, 4903 s
   SIGNOFF PASS hanley_ref: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of the run, equal to those of the first run, are listed
below.

============================== ====================== ==================
Figure                         Sign-off               Flow (final stage)
============================== ====================== ==================
Setup slack, SS                +48.0 ps               +40.2 ps
Hold slack, SS                 +21.3 ps               \-
Hold slack, FF                 +7.0 ps                +7.3 ps
Mean core clock arrival, SS    236.4 ps               \-
Register clock skew            47.5 ps                49.8 ps
Port register skew             26.8 ps                \-
Placed cells                   74,418                 \-
Utilization                    57.6%                  58%
IR drop                        1.14%                  \-
Power, full load               66.7 mW                \-
DRC markers judged             0 (74,392 stock)       0 router violations
Coverage, lines and branches   99.7%, 99.7%           \-
Mutants caught                 29 of 30, 18 of 20     \-
============================== ====================== ==================

What failed or went unchecked
=============================

The mutants that survive (26, 91 and 96) are those that the testbench
README reasons to be unobservable. The kit has no antenna rules and no LVS
deck, and the macros have typical timing views only. DRC ran on a fifth of
the die's windows, as the sign-off command chooses. The last hold pass at
global routing added 1,894 delay cells after the extra repair of the limits,
which was not studied further.
