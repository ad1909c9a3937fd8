==========================================
21 Compact derivative: budget and trials
==========================================

Change 4 implements release 1.4's logic afresh in a die of 239.976 by
200.880 um, from the budget of section 16 of the specification. This record
gives the trials (runs 119 to 128), each judged at the route stage's global
route, and the layout that was kept (run 128). Every run is on eight
threads, from change 3's synthesis, with release 1.3's flow and the
settings of ``flow/settings_compact.tcl``.

1 Budget
========

``make compact-budget`` on release 1.4's final DEF gave the unit areas and
connections of section 16.2 and the columns and wall crossings of sections
16.3 and 16.4. The west and east columns held 2,132 and 2,307 um2 of cells
at 25% and 29% of their rows, the centre 6,374 um2 at 47%. The derivative's
floorplan has 22,548.6 um2 of rows after halos and cuts, against 32,805.2
um2 in release 1.3, so the routed cells fill about half of them.

2 Trials
========

Each trial changed one thing that the previous one's reports pointed at.
Overflow counts the gcell edges over their adjusted capacity after the first
global route and after the route stage's repairs. The tightest gcells and
the share of the die above 100% come from a fresh global route of the route
stage's database (``make congestion-map``), against release 1.3's 119% and
1.9%.

==== ================================ ========== ========= ========== ========== ==============
Run  Change                           Overflow   Tightest  Die above  Wire (um)  End
                                                           100%
==== ================================ ========== ========= ========== ========== ==============
119  columns 22 / 75.2 / 22 um        2 / 2      120%      2.3%       1,188,570  final, +2.8 ps
120  west 18, east 26 um              0 / 0      120%      3.3%       1,180,267  route
121  120, placement density 0.56      1 / 1      119%      6.1%       1,175,862  route
122  120, keep-out at R1 3.24 um      5 / 5      120%      7.4%       1,211,869  route
123  120, macro targets from          2 / 4      119%      3.5%       1,155,916  final, +4.2 ps
     launchers, ctrl spares at the
     read multiplexer
124  123, channel mouth at 30%        0 / 0      120%      3.9%       1,123,395  final, -1.9 ps
125  124, recovery to 10 ps           0 / 0      120%      3.9%       1,123,395  final, -1.9 ps
126  124, buffer for ECO delay cell   0 / 0      120%      3.9%       1,123,395  final, -1.7 ps
127  124, no ECO delay cell on short  0 / 0      120%      3.9%       1,123,395  final, -0.9 ps
     setup
128  127, recovery to 10 ps           0 / 0      120%      3.9%       1,123,395  final, +6.9 ps
==== ================================ ========== ========= ========== ========== ==============

Run 119, with 22 um on each side, left two edges one track over capacity
south of the centre column, at (131.7, 11.4) and (115.1, 17.7) um, where
the south pins' wires meet the east-west wires of the south strip. The
congestion map showed the west column's tracks at 40 to 60% and R2's pin
edge in the east column at 84 to 93% of its vertical tracks. Run 120 moved
4 um from the west to the east and left no edge over, though its fresh
route put more of the die above 100%.

Runs 121 and 122 tried the two other causes that release 1.2 had met. A
denser placement (0.56 in place of 0.50, which the placer raises to 0.52)
shortened the wire by 0.4% but put 6.1% of the die above 100%, and a wider
keep-out beside R1's pin edge pushed the cells into the channel's mouth and
left five edges over. Neither was kept.

Run 123 took the macro clock targets from each macro's launching registers
and put the ctrl spare cluster at the read multiplexer of ``axil_rdata``.
The new tree and repairs moved the hot spot to the west mouth of the ring
channel, 5 to 11 um west of R1's halo and just south of the channel, with
two edges over after the first route and four after repair. Run 124 kept
the cells there below 30% of the rows and left none.

Runs 124 to 127 then failed the final stage's setup check on extracted
wires. In run 124 and run 125, whose power recovery stopped at 10 ps, the
failing end was ``u_play.next_symbol[1]``, whose setup path carried a
delay cell of the ECO stage (25.5 ps) with 21 ps of setup to spare and
7.0 ps of hold. A BUFx2 in its place (run 126) took 24.2 ps as well. Run
127 leaves such an endpoint without a delay cell while its hold keeps 7 ps,
and the worst end moved to the transform's multiplier, 0.9 ps short, where
power recovery had left 5.0 ps and the ECO stage's routes took 5.9 ps more.
Run 128 recovers power to 10 ps and meets setup with +6.9 ps and hold with
+8.6 ps in the flow's timing.

The fresh global route of run 128 gives 120% at the tightest gcells, over
R1B at (160.7, 33.1) um, and 3.9% of the die above 100%, against release
1.3's 119% and 1.9%. Every 8 um tile whose horizontal layers run at 95% or
more lies over the R1 and R2 wall, mostly over the lower third of R1B and
R2B, where M6 carries the wall's crossings at 95 to 100% of its tracks. The
derivative keeps the wall and its crossings, so that share was not brought
down further.
