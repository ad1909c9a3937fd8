===============================
Run 10: ring macro arrangements
===============================

Runs 31 to 37 looked for a macro arrangement inside the frozen outline that
takes the crossing nets off the R1 and R2 wall. Each started from the
synthesized netlist of run 30 (RTL of commit a0c9f8d) and was built from the
floorplan through the clock tree stage on four threads, then routed globally
with the route stage's layer adjustments and stopped there. No arrangement
did better than run 30, so the flow is unchanged.

1 Measures
==========

Run 31 is the flow of run 30 at four threads. Its first global route gives
the same tightest gcells (121% of what detailed routing can fill, over the
control pins of R1B) and the same share of the die above that (0.8%) as run
30's route stage on eight threads, and no edge over capacity.

.. code-block:: text

   Clock tree: both clocks, skew 47.0 ps
   worst slack max 55.1
   worst slack min 10.0
   Overflow after global route: 0 gcell edges
   worst slack max 28.4
   worst slack min -8.9

Every run was judged by the router's tightest gcells and the share of the
die above what detailed routing can fill, by the gcell edges over their
adjusted capacity after the first global route (counted as the route stage
counts them), by the nets that cross the wall and by the worst setup and
hold slack over both corners after the tree stage and on the global
routes, before any repair. A net crosses the wall when it has pins on both
sides of the wall's middle line and a global-route guide across that line
within the wall's macros. The line is the joint of R1 and R2 in run 31
(x = 220.97 um) and the joint of R2A and R2B in the other runs. The script
that counts them, and the one that routes globally, were run from the build
folder and are not part of the flow.

2 Cause
=======

The write-data request registers at the ring input (``fill_wr_data_q`` and
both banks of ``fft_wr_data_q``, 768 bits) feed the port multiplexers of all
six ring macros, and the read data held beside each macro goes to the
consumer multiplexers in the centre. With R2 facing the playout, R2A and
R2B each send 256 read bits west and take 256 write bits east, so at least
1,024 nets pass through the wall wherever their multiplexers and holding
registers stand. Placing the port multiplexers of R2 east of the wall would
bring the 768 shared bits across instead. Run 31 routes 989 nets across the
wall.

3 Arrangements
==============

The arrangements below turn R2's pins towards the central logic. Each was
chosen from the congestion map and the placement of the run before it.

Run 32 moves R1 (pins west) to the place of R2, stands TW behind R1 facing
east, and stands R2A (R0, pins west) and R2B (MY, pins east) back to back
against the north edge midway between the R0 and R1 columns, which leaves a
channel of 24.5 um beside each. R2's own nets then cross nothing, and only
21 nets cross R1 and TW. The shared write bits must however reach both
channels at the height of the write pins, 154 to 191 um in every upper
macro, and the placer put most of the 512 bits of ``fft_wr_data_q`` in the
west channel. 486 nets crossed over the top of the pair on M6.

Runs 33 to 35 kept the write-data registers in a placement region below the
pair. In run 33 the region was filled before the scan swap, which makes the
flops anew, so it stayed empty, and the tree missed the skew limit
(101.4 ps). In run 34 it held the 768 registers but not their leaf clock
gates, which stayed outside, and the region's registers were the latest of
the tree (up to 332 ps, skew 90.2 ps). Run 35 put the 86 gates that drive
only these registers into the region too. Many nets still ran from below
the pair up over it to the write pins in both channels, which is the
shorter tree, and 377 nets crossed it.

Run 36 lowered the pair by 45.36 um, without the region, so that the upper
macros' write pins could be joined above it. The pair became an island in
the central logic and 493 nets crossed it. Run 37 stood the pair 15.12 um
above the south edge, moved R1 11 um further east and put TW back in the
centre against the north edge. 764 nets crossed the pair, the congestion
map was full over and beside it, and the first route left 220 edges.

.. code-block:: text

   run 33  Check failed: core_clk skew 101.4 ps over 80 ps
   run 34  Check failed: core_clk skew 90.2 ps over 80 ps
   run 35  Overflow after global route: 11 gcell edges
   run 37  Overflow after global route: 220 gcell edges

4 Results
=========

The table gives each run's figures. Slack is in ps, the worst over both
corners, on the tree stage's placement estimates and then on the first
global routes. Skew is the tree stage's register clock skew.
Runs 33 and 34 stopped at the tree stage's skew check and were not routed.

=== ======================================= ========= ====== ======== ======== ======== ======== ======== ======== ========
No. Arrangement                             Tightest  Above  Overflow Crossing Setup    Hold     Setup    Hold     Skew
                                            gcells    100%   (edges)  nets     tree     tree     global   global   (ps)
=== ======================================= ========= ====== ======== ======== ======== ======== ======== ======== ========
31  run 30, four threads                    121%      0.8%   0        989      +55.1    +10.0    +28.4    -8.9     47.0
32  R2 pair north, TW behind R1             120%      2.4%   18       486      +41.5    +10.0    +32.3    -3.0     55.2
33  run 32, empty write region              \-        \-     \-       \-       \-       \-       \-       \-       101.4
34  run 32, write registers in region       \-        \-     \-       \-       \-       \-       \-       \-       90.2
35  run 34 with their leaf gates            120%      1.5%   11       377      +40.7    +10.0    +26.3    -30.6    72.6
36  run 32, pair 45.36 um lower             122%      1.7%   33       493      +38.1    +10.0    -4.4     -8.5     49.5
37  R2 pair south, TW north                 129%      7.7%   220      764      +29.1    +10.0    -80.3    -10.5    38.0
=== ======================================= ========= ====== ======== ======== ======== ======== ======== ======== ========

Runs 32, 35 and 36 cut the nets through a wall from 989 to between 377 and
493, but left the pair between the pin fields of R0 and R1, which the
shared write bits must join, and the crossing nets then share the M6 tracks
over 84 um of height instead of 168. None reached run 31's global route
without overflow.

5 What failed or went unchecked
===============================

No run was routed in detail, repaired at the route stage or signed off.
Every run used one thread count (four) and the placer's default seed, so
the differences between runs 32, 35 and 36 are within what another draw
might move. Run 33 was a fault of the trial, not of the arrangement.

Port multiplexers and holding registers placed by column beside R2 in run
30's arrangement were not tried, since the cut through the wall stays at
1,024 nets however they are placed. Mirrored orientations (MX, R180), which
would bring the write pins of the pair and the upper macros nearer the
central logic, were not tried either. They would put the M4 pins half a
pitch off track at the present macro heights, and the floorplan check
admits only R0 and MY.

No arrangement was found that keeps every pin field of the ring on one
connected region of logic. With three ring columns of 168 um in a core of
196.56 um, two columns can face the centre and the third faces another
region or stands between them. This is reasoning from these runs, not a
proof, and arrangements that split R2A from R2B were not run.
