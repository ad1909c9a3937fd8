==============================================
Run 11: macro clock branches and hold by class
==============================================

Runs 38 to 52 traced the delay cells of run 30 to their causes and fixed
the largest classes there. Each was built on eight threads from the
floorplan on, at the frozen outline. Runs 38 to 46 are on the netlist of
run 30, runs 47 to 52 on the netlist of commit 36d119a, which differs from
it only in the names of 248 registers of the transform's pipelines. Run 52
is the layout of the release.

Delay cells by class
====================

``make hold-classes`` (``flow/hold_classes.tcl``) traces every delay cell of
the final database forward to the endpoints whose worst hold path passes it,
and sorts the endpoints by class: the inputs of each macro, scan shift paths,
functional register paths by the root gate of the capturing flop, and ports.
On run 30 it counted 5,489 delay cells (5,421 hold cells and 68 port buffers
that repair had turned into delay cells). Three causes made most of them.

- The macros were clocked from taps on the register tree's trunk nets, with
  unbuffered wires of 93 to 163 um. R0A, R2A and TW were clocked 30 to 48 ps
  after their target, and the load of the long wires made the registers below
  those taps late.
- Global routes price the tree's nets at 13% more capacitance and 22% more
  resistance than extraction, summed over 3,773 clock nets. For the 2,079
  endpoints that the route stage repaired, hold fell by 5.9 ps on average
  from placement's estimate to the global-route estimate, 6.8 ps of it in the
  clock term, and extraction gave 4.4 ps back. The route stage padded those
  endpoints with 3,057 cells against a loss that routing does not keep.
  Placement's estimate of the clock nets lies within 2% of extraction. A
  change of ``set_wire_rc -clock`` does not help, since the layout tool
  prices clock nets by their routing layers. Signal nets carry 15% more
  capacitance after extraction than placement foresees (7% at the median),
  which slows data paths and so only helps hold. Signal values fitted to
  extraction (0.1995 fF and 31.5 ohm per um) raised the tree stage's hold
  slack by 1.2 ps at those endpoints, so the kit's values stay.
- Setup repair at the route stage resized 2,834 cells on paths that met
  (1,640 of them to another threshold voltage), and hold repair then padded
  their short paths.

Register skew had risen from 46.4 ps (run 19) to 54.0 ps (run 30). Rebuilds
of runs 19 and 30 with one setting changed at a time show that the wider
reach of the macro taps (``macro_clock_reach`` 120 um instead of 80 um)
raised it by 5.5 ps on the floorplan of run 30 and by 14 ps on that of run
19. The registers of ``cg_ring`` were 7.1 ps later on average, and up to
23.2 ps, under the trunk nets that carried the taps. The tree stage's own
estimate did not show the load, which appeared only after routing.

Fixes
=====

Each macro's clock pin now hangs on a buffered branch of its own
(``flow/cts.tcl``). A BUFx8 stands at a tap of the macro's tree, which is its
root gate's output, the clock port (TW) or a tree net above the leaf gates.
BUFx12f buffers follow every 75 um along a path that crosses no macro. Delay
buffers follow while a whole one fits before the target, and the buffer at the
clock pin takes the size that comes nearest. The tap is chosen by the arrival
that the branch's measured rate foresees (0.43 ps per um and 41 ps). The
target is the registers' mean arrival less 40 ps. The tree's trunk nets now
carry only a buffer input at each tap.

The route stage repairs hold on placement's estimates (``flow/route.tcl``),
and both stages repair hold to 10 ps. Setup repair at the route stage ran
with ``-few_cells`` in runs 42 to 51, and the release run of run 51's layout
kept 13.8 ps less setup than run 30 at sign-off. With hold on placement's
estimates, sizing all cells together again (run 52) costs 145 delay cells
and gives back 11.8 ps of setup in the flow.

The ECO stage (``flow/eco.tcl``, between route and final) chooses the size of
each clock pin's buffer again on the route stage's extraction, since the
routed branches came out up to 8 ps from the tree stage's estimate. It also
gives each endpoint below 8 ps of hold at either corner a delay cell of its
own. Only the changed cells move, and their nets are routed anew.

.. code-block:: text

   Macro clock: u_ring.R0A.u_macro at 207.8 ps with BUFx4_ASAP7_75t_SL, at 193.5 ps with BUFx8_ASAP7_75t_SL, against 197.6 ps
   Macro clock: u_ring.R2A.u_macro at 189.8 ps with BUFx12f_ASAP7_75t_SL, at 196.9 ps with BUFx6f_ASAP7_75t_SL, against 197.6 ps
   ECO hold round 1: 5 endpoints below 8 ps
   ECO hold: 5 delay cells, 0 endpoints left below 8 ps

Runs
====

The table gives the global-routing overflow before and after the route
stage's repairs (gcell edges), the flow's worst setup and hold after the
final stage, and the delay cells of the routed block. A dash marks a figure
that the run did not reach.

=== ================================================= ===== ===== ======= ====== ====== =====
No. Change                                            Over  Over  Setup   Hold   Delay  Kept
                                                      GR    rep.  (ps)    (ps)   cells
=== ================================================= ===== ===== ======= ====== ====== =====
38  branches from the root gates, first buffer        \-    \-    \-      \-     \-     no
    up to 75 um away
39  a small buffer beside the root gate (tree only)   \-    \-    \-      \-     \-     in 40
40  taps on tree nets by foreseen arrival             0     3     +42.6   +9.5   4,719  in 42
41  run 40, upper macros mirrored (four threads)      11    18    \-      \-     \-     no
42  BUFx8 at the tap, setup with few cells            2     4     +54.0   +9.5   4,885  in 44
43  route stage's hold on placement's estimates       1     1     +38.0   +1.8   2,033  in 44
44  hold to 10 ps at both stages, columns 6 um out    0     0     +45.4   +6.2   2,177  in 51
45  run 44, scan groups from the latest clock first   2     2     +37.5   +1.6   1,737  no
46  run 44, channel of 12.96 um                       15    \-    \-      \-     \-     no
47  run 44 on the renamed netlist                     2     2     +33.6   +2.6   2,150  in 51
48  run 47, routability-driven global placement       2     2     +33.6   +2.6   2,150  no
49  run 47, soft blockages at the channel's mouths    2     4     +43.1   +4.3   2,106  no
50  run 47, ECO hold repair by repair_timing          2     2     \-      \-     \-     no
51  run 47 with the ECO stage                         2     2     +33.6   +8.2   2,155  in 52
52  run 51, all cells sized at the route stage        2     1     +45.4   +8.1   2,300  yes
=== ================================================= ===== ===== ======= ====== ====== =====

- Run 38 stopped at the tree stage's check: the branches' wires on the root
  gates' outputs delayed every register below them (insertion up to 332.8 ps,
  the two clocks 96.3 ps apart).
- In run 40, the macros came out at 182.7 to 207.2 ps against 195.2 ps, and
  R2A at 13 ps after its target with the last buffer's size chosen. A BUFx4
  at the tap took 40 ps to drive the branch's first wire, where a BUFx8 takes
  about 29 ps by its Liberty table, with an input of 0.85 fF.
- Run 41 put the upper macros' clock pins at mid-height (MX and R180). Detailed
  routing stopped on a pin without access (DRT-0073), since the mirrored pins
  stand half a pitch off the M4 tracks.
- In run 42 the route stage still added 2,680 hold cells, with setup resizing
  a single cell, so the estimate was their cause.
- Run 45 ordered each chain's leaf groups from the latest clock arrival to
  the earliest. It removed 440 delay cells, but the longer shift wires raised
  the share of the die above detailed-routing capacity from 0.8% to 1.2%.
- Run 46 stopped in the route stage on an estimate of nets that the
  incremental route had not yet routed (GRT-1271). The second repair of the
  slew limits has run on placement's estimates since then.
- In run 48, routability-driven placement found no demand above its
  threshold and gave the same placement as run 47.
- Run 50 repaired hold on the extracted wires with ``repair_timing``, which
  put 2,104 delay cells on five endpoints. The ECO stage therefore places one
  delay cell per endpoint and round.

The table below compares the kept layout with run 30. Both columns are the
flow's figures and those of the own checks on the final database, which for
run 52 is also that of the release run.

======================================== ============ ============
Figure                                   Run 30       Run 52
======================================== ============ ============
Delay cells, routed                      5,489        2,300
Delay cells from the route stage         3,057        167
Register skew (``make check-clock``)     55.6 ps      28.2 ps
Register insertion, latest               271.2 ps     257.8 ps
Macros, furthest from their target       +41 ps       3.6 ps
Setup slack, SS, flow                    +46.9 ps     +45.4 ps
Hold slack, SS and FF, flow              +9.6 ps      +8.1 ps
SLVT share of cells                      11.35%       12.70%
Cell area, routed (um2)                  33,056       32,873
Overflow after repair (gcell edges)      0            1
Tightest gcells                          121%         119%
Die above detailed-routing capacity      0.8%         1.3%
======================================== ============ ============

The classes of the delay cells on the two layouts follow. Skew is the
capture clock's late arrival less the launch clock's early arrival on each
endpoint's worst hold path, at SS, averaged over the class.

============ ========= ========= ======== ========
Class        Cells,    Cells,    Skew,    Skew,
             run 30    run 52    run 30   run 52
============ ========= ========= ======== ========
macro inputs 621       274       \-       \-
scan shift   1,507     828       42.4     42.0
cg_ring      2,370     790       54.3     42.4
cg_fft       476       58        42.4     45.9
cg_ingress   173       74        46.3     43.5
other clocks 38        21        \-       \-
ports        304       255       29.0     28.6
============ ========= ========= ======== ========

What is left, and why
=====================

- Scan shift paths: 2,337 shift paths still join flops on different leaf
  nets, and 828 delay cells serve 826 of them. The groups of a chain follow
  each other by place, so a shift path between groups sees the skew between
  their leaves. Ordering the groups by clock arrival (run 45) cut the cells
  by 440 at the price of routing demand, and was not kept.
- Functional paths under ``cg_ring``, ``cg_fft`` and ``cg_ingress``: short
  register paths between leaves of different arrival, about 43 ps apart at SS
  with the derates, take 922 cells. The tree's spread of 27 ps is within
  half the skew limit.
- Ports: 255 cells serve the input ports' hold against the port budgets.
- Macro inputs: TW and R1A keep 123 and 125 cells, since a macro's 50 ps
  input hold at FF exceeds what its 40 ps lead covers there.
- Global routing: the renamed netlist places slightly differently, and its
  first route leaves 2 gcell edges one track over their adjusted capacity at
  R1B's west pin edge (x 187 um, y 95 to 102 um), and 1 is left beside it
  (x 182 um) after the route stage's repairs, with the tightest gcells over TW at 119%
  (``signoff/pending``). Detailed routing leaves no violation.
  A wider channel (run 46), soft blockages at the channel's mouths (run 49),
  routability-driven placement (run 48) and the seven arrangements of run
  record 10 did not remove the edges, and run 44 on the netlist before the
  renaming ended with none. The crossing nets of the R1 and R2 wall remain
  their cause.

Sign-off
========

The release run is recorded in run record 12.
