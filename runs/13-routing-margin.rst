===============================================
Run 13: routing margin at the wall, and timing
===============================================

Runs 53 to 64 looked for the cause of the gcell edges that global routing
left over capacity in run 52, the layout of release 1.0, and removed them.
All are on the netlist of run 52 (RTL of commit a0c9f8d) and the frozen
outline. The second part compares the flow's timing of run 52 with the
sign-off's, path by path.

1 Where the edges were
======================

Run 52's first global route left 2 gcell edges one track over their
adjusted capacity, and 1 after the route stage's repairs. A copy of the
global route from the tree stage's database, with the route stage's layer
adjustments, gives the same two edges: M6 at x = 186.96 um, y = 95.76 and
102.03 um, in the gcell column just west of R1B, 10 tracks used of 9.

The router's grid around them shows what meets there. East of that column
M2 and M4 are blocked by the macros, so every wire across the R1 and R2
wall climbs to M6 there, in the band of R1B's write-data and address pins
(y = 62 to 106 um). Over the wall M6 is 8 or 9 tracks used of 9 from y = 73
to 121 um, and 1 of 9 over R1A's read pins above. West of the column M3,
M5 and M7 are full (15 of 15, 12 of 12 and 9 of 9 tracks) for 4 um. The
nets through the two edges are R1B's write-data and address pins, the
buffered write data of R2B, and the outputs of R2's read registers, which
the placer had put in the channel between R1A and R1B and between R2A and
R2B. 1,160 nets have pins on both sides of the wall; 645 of them join cells
to cells, most through the repair's buffers on R2's pin nets.

So the channel, kept for wires across the wall at mid-height, held cells
whose own wires took its mouth, at the top of R1's busiest pin field.

2 Runs
======

Runs 53 to 58 were built from the floorplan through the tree stage on four
threads and then routed globally once, as the route stage routes, before
any repair. Runs 59 to 64 were built the same way on eight threads, the
flow's count. Overflow is the count of gcell edges over their adjusted
capacity after that first route (run 61 and 63 also after the repairs),
and the tightest gcells and the share of the die above 100% are the
router's own figures of what detailed routing can fill. Setup and skew are
the tree stage's, on placement's estimates. Wire is the length of the
first global route.

=== ============================================== ======== ======== ====== ======== ====== =========
No. Change                                         Overflow Tightest Above  Setup    Skew   Wire
                                                   (edges)  gcells   100%   (ps)     (ps)   (um)
=== ============================================== ======== ======== ====== ======== ====== =========
53  run 52's flow on four threads                  2        119%     1.3%   +28.9    18.3   1,043,991
54  soft blockage 2.16 um beside R1's pin edge     2        117%     0.9%   +34.7    25.0   1,073,519
55  M6 straps every 10.8 um instead of 5.4 um      3        116%     1.0%   +37.0    24.3   1,058,708
56  runs 54 and 55                                 1        119%     0.8%   +33.9    20.4   1,058,913
57  soft blockage over the channel                 1        119%     1.0%   +30.8    22.1   1,098,161
58  runs 56 and 57                                 0        116%     0.7%   +40.5    31.0   1,091,765
59  run 56, rows cut 4.32 um from every macro      1        115%     1.1%   +35.1    24.0   1,122,528
60  run 59 without the blockage of run 54          3        115%     0.9%   +29.0    33.0   1,124,318
61  run 56, rows across the channel cut            1 / 1    118%     0.8%   +44.0    23.0   1,078,463
62  run 61, blockage 4.32 um wide                  39       119%     1.7%   +46.9    32.0   1,116,340
63  run 61, placement density 0.50                 0 / 0    119%     1.5%   +42.7    28.5   1,163,826
64  run 61, placement density 0.45                 1        120%     2.0%   +12.5    27.5   1,250,216
=== ============================================== ======== ======== ====== ======== ====== =========

- Run 53 repeats run 52's two edges on four threads, at the same places.
- The blockage beside R1's pin edge (run 54) moved the edges to the
  channel's mouth (M4 and M5 at x = 186.96 um, y = 105.5 to 106.0 um). The
  wider M6 pitch alone (run 55) left three, at the same mouth and at
  y = 120.8 um. Together (run 56) they cleared the wall; the one edge left
  was M4 in the central logic (x = 169.29 um, y = 82.08 um).
- A soft blockage over the channel (run 57) also cleared the wall, but kept
  only part of the cells out: 39 stood in it after global placement and 144
  after the tree stage's repairs, since legalization does not honour a soft
  blockage. Run 58, with all three, had no edge.
- Run 59 kept the channel free by the tap cells' vertical halo, which cuts
  the rows for 4.32 um above and below every macro. The wall was clear, but
  one edge appeared on M2 in the die's south margin (x = 185.82 um), among
  the south ports' wires to the logic under R2, whose rows the halo had
  shortened. Without the pin-edge blockage (run 60) the wall's pin edge was
  over again, on M3.
- Run 61 cuts only the rows across the channel, before the taps, so that
  their pieces get end caps and no other row changes. The wall was clear;
  one M4 edge was left among the ring's read multiplexers in the central
  logic (x = 169.29 um, y = 21.66 um), where the outputs of five read
  registers meet. Routed in full, run 61 had +27.4 ps of setup and +3.0 ps
  of hold after the route stage.
- A blockage 4.32 um wide (run 62) pushed the cells under R1B and left 39
  edges in the band below the wall.
- The free area between the macros is about 30% filled (10,915 um2 of cells
  in 36,733 um2), and global placement aimed at a density of 0.60, so that it
  packed the multiplexers into hot spots. At 0.50 (run 63) the first route
  and the route after the repairs left no edge, for 8% more wire than run
  61. At 0.45 (run 64) the wire grew by 16% and setup after the tree fell to
  +12.5 ps.

Run 63 keeps all of run 61's changes with a density of 0.50 and is the
flow's layout now (commit 3f1d0a1). Its tightest gcells (119%, over R2B just below the channel) and
its share of the die above 100% (1.5%) are not better than run 52's; the
gain is that no edge is over its adjusted capacity after either route.
After the final stage it has +87.8 ps of setup and +8.1 ps of hold in the
flow's timing, against +45.4 and +8.1 ps for run 52. The worst path is a
butterfly multiplier in both. Its sign-off (run record 14) gives +97.7 ps of setup and +6.8 ps of
hold at FF, against +52.9 and +3.8 ps for run 52, and static IR drop of
1.17% against 0.75%, the cost of the M6 straps at twice the pitch.

Run 61 was rebuilt to the final stage (eight threads, from the build
folder) to see what the density did to setup and to the SLVT share, with
the floorplan of run 63. The figures are the flow's worst setup slack at
the slow corner and the repairs' counts from each stage's log.

.. code-block:: text

                                           run 61 (0.60)   run 63 (0.50)
   detailed placement, after repair        +47.9 ps        +46.1 ps
     cells resized, of them to another Vt  4,500 / 1,866   9,719 / 4,277
   tree stage, after repair                +44.0 ps        +42.7 ps
     cells resized, of them to another Vt  8,604 / 4,016   10,206 / 5,197
   first global route, before repair       -15.4 ps        +28.9 ps
   route stage's repair, global routes     +22.8 ps        +76.8 ps
     cells resized, of them to another Vt  5,807 / 3,570   4,288 / 2,296
   final stage, extracted                  +27.4 ps        +87.8 ps
   SLVT share of cells                     11.7%           16.1%

Both layouts leave the tree stage with the same slack. At 0.60 the global
routes cost the worst paths 59 ps against placement's estimate, at 0.50
14 ps, although the whole route is 8% shorter at 0.60: the packed
multipliers take detours in their own hot spots. The route stage's repair
sizes all cells together for slack and area, and from +28.9 ps it reaches
+76.8 ps. The higher SLVT share comes from the repairs before routing,
which at 0.50 changed the threshold voltage of 2,411 more cells at
detailed placement and 1,181 more at the tree stage than at 0.60; the
route stage's repair changed 1,274 fewer. Most of the extra SLVT cells are
logic (4,675 SLVT logic cells against 2,296 in run 52). Why the wider
placement needs more repair before routing was not traced.

3 Flow timing against sign-off timing
=====================================

Release 1.0 (run 52) signed off hold at FF of +3.8 ps where the flow's final
timing read +8.1 ps, and setup of +52.9 ps where the flow read +45.4 ps.
The two were compared on the released layout, in the flow's own timer with
both corners loaded, once with the flow's extraction and once with the
sign-off's parasitics (run from the build folder, not part of the flow).

.. code-block:: text

   path                                           flow    flow timer,       sign-off
                                                          sign-off's RC
   setup SS, butterfly product_ii[27]             +45.41  +52.64            +52.9
   hold FF, scan_in[10] to u_ring.held[1][160]/SI +8.41   +5.69             +3.8

- Extraction. The layout tool's extraction gives more wire capacitance than
  the sign-off's: over the 31,660 nets above 0.5 fF, 1.099 times as much at
  the median (1.008 at the 5th percentile, 1.255 at the 95th), and 1.118
  times on 2,035 clock nets. Resistance agrees within about 1%. That makes
  the flow's setup 7.2 ps pessimistic on the worst path, and its hold 2.7 ps
  optimistic on the FF path, where the capture clock's nets are the
  difference. The flow's per-cut resistances and two neighbour settings of
  the extraction (``-cc_model 10 -context_depth 5``) changed nothing.
- Reference register. The scan inputs' delays refer to the register nearest
  the mean clock arrival, which the constraints choose when they are read.
  With both corners loaded the flow chooses
  ``u_fft.g_unit[0].u_butterfly.sum_i[10]``; the sign-off, with the FF corner
  alone, chooses ``u_fft.g_result_group[1].g_result_bank[1].g_lane[6].result[0]``,
  whose clock arrives 1.9 ps earlier. That accounts for the rest.
- Reading the flow's extraction once or once per corner gave the same
  slack (+8.1 ps at the worst hold endpoint).

Nothing was changed for this. The ECO stage's hold margin of 8 ps covers
the 4.6 ps that the two differences made on this path. The flow keeps
the layout tool's extraction, which was not seen to fail, and its setup
errs on the safe side.
