============================================
Runs 69 to 114: change 2, power and area
============================================

Change 2 implements release 1.2's logic afresh at release 1.2's floorplan
(specification, section 14). All runs start from the patched copy's
synthesis (55,445 cells, the netlist of run 68) and are built in
``build/lp`` on eight threads with ``flow/settings_lp.tcl``. Runs 69 to 96
were trials; their figures below are those read from the stage logs at the
time, and those logs were not kept. Runs 97 to 113 were judged on logs and
reports that this record quotes. Run 114 is the layout of release 1.3,
whose release run is run record 18.

1 Trials
========

Clock tree
----------

Run 69 built both trees with every clock cell in LVT, ICGx4 leaf gates and
a 50 ps slew aim. ``repair_timing -recover_power`` at the ECO stage then
sized about 5,700 cells at once, fell below its margin and took all of them
back, and the ECO stage failed. Its route stage read 14.15 mW of standard
cells at full load (own power run on the route stage's database) against
release 1.2's 16.70 mW at the same stage. The tree buffers, the control
tree and the macro branches went back to SLVT, a whole level across both
trees, since an LVT branch balanced at SS comes early at FF (PR-2); the leaf
gates stayed LVT, a whole level.

Run 70 kept SLVT buffers and the project's own recovery, which swaps SLVT
cells to LVT in batches of 200 and takes back a batch that leaves a path
below its margin. At a margin of 0 ps the final stage read setup at
-2.9 ps on eight endpoints once the ECO's delay cells and branch sizes were
routed and extracted again. Run 71 recovered to 5 ps and took the macro
branches' taps 10 ps early, and global routing left 18 gcell edges over
capacity after the first route and 19 after repair.

Run 86 tried leaf gates of several sizes on run 85's placement. With ICGx2
the tree took 1,295 buffers; with ICGx3 1,438 buffers and all macros
within 7 ps of their target; sink buffers of BUFx4 or BUFx6f and a slew aim
of 40 ps moved neither figure. ICGx3 was kept.

Overflow
--------

Runs 72 to 85 and 88 to 92 were judged at global route after the tree
stage. The new placement, with leaf buffers gone and registers reached
from their gates, put one or two gcell edges over capacity where the east-west
wires of the south half pass the R1 and R2 wall, beside R1B's pin edge.

=== ============================================= ======================
Run Change                                        Overflow
=== ============================================= ======================
72  release tree settings on run 71's placement   4
73  no spare cells before routing                 29
74  non-default rule on the root only             12
75  150 global-route iterations                   12
76  no critical nets in global routing            10 / 13
77  scan groups not ordered by arrival            24
78  region adjustment at the wall                 449
79  routability-driven placement                  18 (same placement)
80  placement at 35% in the strip under the wall  2
81  strip at 25%                                  2 (x about 180 um)
82  strip at 35%, reaching 10.8 um west           1
83  strip at 30%, reaching 10.8 um west           0
84  run 83 to the final stage                     0
85  no slew aim, blockage removed after placement 2 / 1
87  ICGx3 leaf gates, to the final stage          1 (R1's channel mouth)
88  pin keep-out of 4.32 um                       2
89  layer adjustment 0.22                         2 / 3
90  channel mouth and strip at 30%                1
91  channel mouth and strip at 25%                0
92  channel mouth and strip at 20%                2 / 18
=== ============================================= ======================

Overflow is after the first route, or after the first route and the
repair where both were read.

Spare cells and the scan order each moved the wall's crossings, and runs 73
and 77 show that both are needed. Thinning the placement in the strip
worked where no global-route setting did. The blockage is partial and soft,
which a DEF cannot hold, so it is removed once global placement has placed
the cells (run 85); run 84's picture had failed on it.

Run 87's final stage broke the slew limit on two pins: two delay cells at
WB0's data pins were placed at the macro's origin and drove up to 84 um of
wire. The ECO stage now places a delay cell before a macro pin at the pin,
and repairs slew and load once more after its delay cells.

Runs 93 to 96
-------------

Run 93 (before the pin table) reached the final stage with no overflow:
skew 52.1 ps at SS and 32.2 ps at FF, insertion 292 and 185 ps, the
macros' lead at least 34.6 ps at SS and 19.7 ps at FF, SLVT 2.83% of cells,
and the scan, reset and equivalence checks passed. Its whole sign-off passed
every group that it reached except frozen: 281 pins lay elsewhere than in
release 1.2, since the pins were placed afresh. From run 94 the pins are
placed from a table of release 1.2's pin shapes (``flow/pin_places.py``).
Run 94 had no overflow, but R2A was clocked 10.6 ps off its target, over the
check's 10 ps: from no tap could R2A be clocked 40 ps ahead of the
registers, which the leaf gates now reach sooner. Run 95 took the macros'
lead to 35 ps, put every macro within 5 ps, and recovered 5,644 of 5,868
SLVT cells, but left one gcell edge over capacity after repair at
(179, 93.5) um beside R1B's pin edge. Run 96 thinned a band beside that
edge too (``wall_mouth_density``) and was not built in full.

2 Runs 97 to 99: the ECO stage and hold at FF
==============================================

Run 97 was run 96 in a clean clone (``make signoff`` from an empty build
folder). It stopped in the ECO stage: the stage's timing check found one
wired net without parasitics, ``net16096``, the scan enable of five flops
and a clock gate behind a slew buffer of the route stage. The route stage's
extraction holds it; why the ECO stage's timer held none for it after the
incremental routing was not traced. The ECO stage of this implementation
now extracts its written layout once more before its checks
(``eco_extract_at_end``), and run 98, the same layout, reached the final
stage.

Run 98 passed every own check (``make lp-checks``): standard cells 15.604 mW
at full load, idle 10.0% and partial load 67.5% of it, SLVT 2.93% of cells,
skew 45.4 ps at SS and 34.8 ps at FF, insertion 289.1 and 186.7 ps, no
overflow, 16 chains within one flop, 2,733 delay cells, 896 of them on
shift paths. Its whole sign-off was stopped before its drc and goals
groups; every group that it had reached passed, but hold at FF was 4.4 ps at
``u_fft.g_result_group[1].g_result_bank[1].g_lane[1].result[26]/SI`` and
5.6 ps at ``u_fft.wr_data[384]/D``, against the floor of 6.7 ps. ``make
slack-gap`` on it gave:

.. code-block:: text

   FIGURE slack_gap_setup_ss_min_ps -13.4
   FIGURE slack_gap_setup_ss_median_ps -8.7
   FIGURE slack_gap_setup_ss_max_ps 3.7
   FIGURE slack_gap_hold_ff_min_ps -0.1
   FIGURE slack_gap_hold_ff_median_ps 0.7
   FIGURE slack_gap_hold_ff_max_ps 9.2

The flow read those two hold paths 6.9 and 8.6 ps better than the sign-off.
Its extraction is the route tool's own; the sign-off extracts the same DEF
with OpenROAD's extractor, the kit's rules and the platform's via
resistances, and that gives less capacitance (``net16096``: 12.8 fF against
14.4 fF). Timing run 98's final DEF at FF on such an extraction
(``flow/extract.tcl``) gave 4.39, 5.57 and 6.77 ps on the three worst
endpoints, where the sign-off had 4.36, 5.63 and 6.75 ps. From run 99 the ECO
stage times the fast corner on OpenROAD's extraction of the routed DEF
(``ECO_EXTRACT=openroad``), and the slow corner on the route stage's own, which
reads setup below the sign-off. Run 99's worst hold at FF on the same
extraction of its final DEF was 10.9 ps, with 214 delay cells from the ECO
stage's repair to 11 ps, and 921 delay cells on shift paths.

3 Runs 100 to 103: shift delay cells and margins
================================================

Figures at FF are own timing on OpenROAD's extraction of the final DEF, as
for run 99.

=== ================================================ ======== =========== =============== ======= ============
Run Change from run 99                               Overflow Shift cells All delay cells FF hold Rising joins
=== ================================================ ======== =========== =============== ======= ============
99  (windows of 4 groups, hold margins 10 and 11 ps) 0 / 0    921         2,781           10.9 ps 724
100 windows of 8 groups                              0 / 0    801         2,684           10.3 ps 573
101 tree and route margin 6 ps, ECO 9 ps             1 / 1    740         2,487           9.0 ps  724
102 runs 100 and 101                                 1 / 2    -           -               -       -
103 windows of 8 groups, ECO 9 ps                    0 / 0    705         2,522           9.0 ps  573
=== ================================================ ======== =========== =============== ======= ============

Overflow counts the gcell edges over capacity after the route stage's
global route and after its repair.

A window of eight groups gives the ordering twice the choice and still keeps
a window's order where that lengthens the walk by more than its widest
group's span, so the shift wire stays within the groups' span (PR-1). The
ECO stage's own changes cost up to 0.7 ps of FF hold on OpenROAD's
extraction (runs 99 and 100), so its repair aims at 9 ps. Lower margins at
the tree and route stages put delay cells where the wall's crossings run and
overflowed (runs 101 and 102).

4 Runs 103 to 113: congestion under the wall
============================================

A release run was started on run 103 and stopped when its route stage's
global route showed 5.7% of the die above 100% of what detailed routing can
fill, against release 1.2's 2.2% after a fresh global route of its final
placement (``make lp-survey``: 119% and 5.6% for run 103, with one edge over
capacity). Runs 104 to 113 were judged at the route stage's global route,
which gave release 1.1 1.5%.

=== ============================================ ======== ======== ========== =========
Run Change from run 103                          Overflow Tightest Above 100% Wire (um)
=== ============================================ ======== ======== ========== =========
98  run 103 with windows of 4 and ECO 11 ps      0 / 0    120%     6.5%       -
103 strip 25%, reach 10.8 um, band at R1B's pins 0 / 0    119%     5.7%       1,268,982
104 no ordering by arrival                       1 / -    120%     6.3%       1,308,827
105 no strip                                     17 / 17  120%     1.5%       1,174,115
106 the release's leaf gates and buffers         0 / 1    120%     5.7%       1,263,307
107 strip, reach and band at 35%                 3 / 3    121%     3.6%       1,248,177
108 strip, reach and band at 45%                 1 / 1    122%     2.7%       1,247,684
109 band alone at 25%                            77 / 78  121%     2.8%       1,238,392
110 strip alone at 25%                           0 / 0    120%     3.4%       1,174,073
111 strip alone at 30%                           0 / 0    119%     2.9%       -
112 strip alone at 40%                           0 / 0    120%     2.2%       1,176,405
113 strip alone at 35%                           0 / 0    118%     2.0%       1,147,899
=== ============================================ ======== ======== ========== =========

Wire is the global route's. A dash marks a figure that was not read.

The share above 100% came neither from the scan order (run 104) nor from the
leaf gates (run 106), but from the thinned placement: the strip's westward
reach and the band pushed cells far from their nets, for about 95,000 um of
global-route wire (runs 103 and 110). The strip alone keeps the wall's
crossings clear. At 25% to 40% it left no edge over capacity, and at 35% the
least wire and share. Runs 110, 111 and 113 were taken to the final stage:

=== ======= =========== =============== =================================
Run FF hold Shift cells All delay cells Note
=== ======= =========== =============== =================================
110 9.0 ps  814         2,359
111 4.3 ps  784         2,687           three ``u_ctrl`` input-port paths
113 9.0 ps  726         2,513           fresh global route: 119%, 2.0%
=== ======= =========== =============== =================================

In run 111 the ECO stage repaired hold to 9 ps at FF, yet the final layout
read 4.3, 5.0 and 6.5 ps at ``u_ctrl.read_address[2]``, ``[9]`` and
``u_ctrl.write_data[5]``, behind the AXI4-Lite inputs. Its own changes, or
the wires that it routed anew, cost those paths up to 4.7 ps; the cause was
not traced, and the margin of 9 ps is not a bound for every placement. Run
113 was chosen and repeated byte for byte from the committed settings
(final DEF SHA-256 ``371647e2...``).

5 Runs 113 and 114: the first release run
=========================================

``make signoff`` from an empty build folder in a clean clone of commit
8e83635 built run 113 and release 1.2's ECO and ran the whole sign-off and
the own checks in 48 minutes. It ended with status 2. Every sign-off group
but goals passed; goals failed on hold at FF, 6.618 ps against 6.7 ps, on
the path from ``scan_in[8]`` to ``u_fill.entry_data[6][255]/SI``. Every own
check passed but the views check, which found the SS model's clock-to-output
of ``scan_out[15]`` and ``scan_out[1]`` up to 5.68 ps from flat timing,
against 3 ps. Its other figures: setup +10.1 ps at SS, cell area 11,521
um2, standard cells 14.83 mW at full load in the sign-off's power (14.950
mW in the own power check), SLVT 2.88% of cells.

The chain ends: the window of eight leaf groups had put a group far from
the chain's pin last in chains 15 and 1, so the path from the last flop to
``scan_out[15]`` crossed the die through four rebuffered inverters and a
port buffer, about 260 ps of wire and cells, and the model, which is read
between its table points and derated as a whole, no longer matched flat
timing within 3 ps. The ordering now keeps a chain's stitched last group
last. Input ports: the port budgets count from the register that the
constraints choose at the mean clock arrival, one register for both corners
in the flow's session, while the sign-off times each corner alone against a
register at that corner's own mean. ``scan_in[8]``'s path read 9 ps at FF
in the ECO stage and 6.6 ps at sign-off; in run 111 three ``u_ctrl`` port
paths had lost up to 4.7 ps the same way. The ECO stage now repairs paths
from input ports at FF to 5 ps over its margin.

Run 114 is run 113 with both fixes. Its views check passed with 1.30 ps,
``signoff run --only slack`` gave hold at FF of +9.0 ps and setup at SS of
+8.1 ps, it left 719 delay cells on shift paths (2,498 in all), no edge over
capacity, and a fresh global route of its final placement found 119% and
1.9% of the die above 100%. Run 114 is the layout of release 1.3, and its
release run is run record 18.
