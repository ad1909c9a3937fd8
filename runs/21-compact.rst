==========================================
21 Compact derivative: budget and trials
==========================================

Change 4 implements release 1.4's logic afresh in a die of 239.976 by
200.880 um, from the budget of section 16 of the specification. This record
gives the trials (runs 119 to 128), each judged at the route stage's global
route, the layout that was kept (run 129) and its trial sign-off. Every run is on eight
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
+8.6 ps in the flow's timing. Its sign-off read hold at FF +5.9 ps, under
the 6.7 ps goal, on the endpoint that run 127 had left without a delay
cell: the hold path came from the input ``trig_symbol[1]``, whose hold reads
about 1 ps better in the flow than at sign-off. Run 129 puts that delay
cell after the port's input buffer, off the setup path, and is otherwise
run 128.

The fresh global route of run 128 gives 120% at the tightest gcells, over
R1B at (160.7, 33.1) um, and 3.9% of the die above 100%, against release
1.3's 119% and 1.9%. Every 8 um tile whose horizontal layers run at 95% or
more lies over the R1 and R2 wall, mostly over the lower third of R1B and
R2B, where M6 carries the wall's crossings at 95 to 100% of its tracks. The
derivative keeps the wall and its crossings, so that share was not brought
down further.

3 Run 129
=========

Run 129 is the derivative's layout, built by ``make compact`` at commit
de67114, and its trial sign-off is ``make signoff SIGNOFF_JOBS=12`` in the
checkout (not a release run: the build folder was not empty and nothing was
recorded). The sign-off passed 28 checks; goals failed on the cell power,
which stands in ``signoff/pending``, and record failed because
``runs/signoff.csv`` has no row of ``hanley_ref_compact`` yet.

::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF FAIL hanley_ref_compact (not signed off): 28 passed; failed: record; open: goals; not applicable: antenna, rebuilt, levels, faults
    fail cell_power_mw: 15.279 (at most 15.142), pending

The own checks of ``make compact-checks`` passed but one: the timing views
differ from flat timing by up to 16.0 ps on the arcs of ``scan_out[0]``,
``scan_out[4]`` and ``scan_out[14]`` (11 arcs at SS, 5 at FF, 3 ps
allowed). The output cells of those ports stand 16 to 18 um from their pins
(``scan_out[14]``'s is an HB1xp67 behind a delay cell), where ``scan_out[7]``,
which passes, has its buffer 4 um from its pin; why the model and flat
timing part there was not traced.

The table below sets run 129 beside release 1.4 (run 117, run record 20).
Sign-off rows are the sign-off's, the rest the own checks'.

=================================== ==================== ====================
Figure                              Release 1.4          Run 129
=================================== ==================== ====================
die                                 299.376 x 200.880    239.976 x 200.880
setup, SS                           +8.1 ps              +13.7 ps
hold, SS / FF                       +15.7 / +9.0 ps      +23.3 / +9.0 ps
standard-cell area                  11,525.8 um2         11,485.3 um2
utilization of the core             56.4%                70.4%
wire (sign-off)                     983,759 um           952,200 um
global route, first / after repair  0 / 0 edges          0 / 0 edges
fresh global route                  119%, 1.9%           120%, 3.9%
SLVT share                          2.93%                3.01%
delay cells (all / tree / route)    2,498                2,502 / 2,235 / 267
delay cells at macros               619 (R1A, R1B: 394)  372 (R1A, R1B: 150)
core_clk skew, SS / FF              40.0 / 28.2 ps       36.8 / 24.7 ps
core_clk insertion, SS / FF         263.0 / 170.1 ps     270.6 / 173.9 ps
macro lead, least, SS / FF          27.7 / 10.3 ps       24.1 / 11.8 ps
cell power, full load (own)         14.968 mW            15.397 mW, 102.9%
cell power, full load (sign-off)    14.845 mW            15.279 mW, 102.9%
idle / partial load                 10.1% / 67.1%        10.0% / 66.8%
scan shift power                    12.681 mW            12.385 mW
static IR drop, worse rail          1.17%                1.18%
chains                              897 to 898           897 to 898
views against flat timing           1.30 ps              16.0 ps (fails)
=================================== ==================== ====================

The delay cells at each macro were counted by ``make macro-delay-cells`` on
both layouts: WB0 54 (58), WB1 27 (25), TW 127 (127), R0A 5 (6), R0B 15
(9), R1A 116 (215), R1B 34 (179), R2A and R2B none, with release 1.3's in
brackets. The ctrl spare cluster was placed at (227.88, 89.64) um by the
tree stage, where 490 of the 916 gates ahead of the ``axil_rdata``
registers lie within 20 um of it; the read multiplexer spreads over the
east column, so the rest lie further away.

Against the expectations of section 16.7 of the specification, written
after runs 119 to 127 had routed and before any power or drop figure of the
derivative was read: the cell power came out 0.1 mW above the expected 14.6
to 15.2 mW, the drop well under the expected 1.5 to 1.7% (1.18%), and the
insertion 5 ps above the expected 250 to 265 ps.

4 Cell power
============

The standard cells take 15.397 mW at full load in the own power check,
0.429 mW more than release 1.4. The clock group takes 6.898 mW (6.621), the
combinational cells 4.740 mW (4.583), the registers 3.758 mW (3.764) and
leakage 0.181 mW (0.198). By cell kind, the clock tree's buffers take
0.28 mW more although there are 179 fewer BUFx16f: a BUFx4 takes 3.29 uW
on average (2.66) and a BUFx12f 12.9 uW (12.1), so each buffer drives more
than in release 1.4's tree, which the tree builder made with 1,331 buffers
(1,521). The clock nets' switching is unchanged (3.445 mW, 3.430). The
logic's switching rose 0.13 mW with 3% less wire. No attempt to bring the
power down has been made yet; the bound stands in ``signoff/pending``.

5 Not done or not checked
=========================

- No release run of the derivative was made, so ``runs/signoff.csv`` has no
  row of it and the sign-off's record check fails.
- The cell power misses its bound by 0.9 points, with no attempt made, and
  the views check fails on three scan outputs; neither cause was traced to
  the end.
- ``make compact-check-fails`` on run 129 refused 16 of 16 bad inputs,
  with the floorplan check's six and the macro count's two, after its scan
  case's generator was made to follow every single-input cell after a flop
  (the first flop of chain 3 fans out through three); the first try had not
  made that case.
- The share of the die above 100% in a fresh global route is 3.9%, twice
  release 1.3's, over the R1 and R2 wall.
- The expectations of section 16.7 were written after the first trials had
  routed, not before the first run.
- Run 119's area was not read before its layout was rebuilt over.
