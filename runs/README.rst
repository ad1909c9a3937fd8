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
10  Ingress gate 1 (06-power)    final        +77.9     0        +5.7      4         -      33,194
11  Ingress gate 2 (07-closure)  final        +39.8     0        +6.7      4         -      33,377
12  Pin strips (07-closure)      routing      +39.6     0        +5.6      10        0      -
13  Slew after hold (07-closure) final        +40.2     0        +7.3      5         0      33,377
14  Scan order (08-scan-order)   final        +43.0     0        +7.6      5         0      33,139
15  Cell padding (08-scan-order) routing      +36.4     0        +7.3      37        0      33,120
16  Packed units (08-scan-order) final        +35.2     0        +8.4      11        0      32,997
17  All packed (08-scan-order)   final        +38.4     0        +8.4      8         0      33,108
18  Column gap (08-scan-order)   routing      +48.5     0        +4.4      11        0      32,987
19  Mended (08-scan-order)       final        +43.0     0        +7.6      4         0      33,069
20  North channel (09)           routing      +53.3     0        +6.9      3         0      33,080
21  Columns 8.64 um lower (09)   routing      +35.1     0        +7.9      3         0      33,007
22  Columns 15.12 um lower (09)  routing      +53.2     0        +7.5      11        0      33,073
23  Second full route (09)       routing      +43.2     0        +6.7      6         0      33,069
24  Wall channel (09)            routing      +38.9     0        +7.6      4         0      33,138
25  Tap buffer at net (09)       routing      +50.7     0        +6.3      3         0      33,131
26  Taps within 120 um (09)      routing      +40.2     0        +7.6      8         0      33,093
27  Channel and taps (09)        routing      +75.4     0        +6.3      5         0      33,064
28  Tree hold margin (09)        routing      +40.4     0        +9.5      9         0      33,111
29  Few-cell setup repair (09)   routing      +64.5     0        +6.1      4         0      33,015
30  Channel (09-wall-channel)    final        +46.9     0        +9.6      0         0      33,056
31  Arrangement base (10)        global route +28.4     -        -8.9      0         -      -
32  R2 pair at north (10)        global route +32.3     -        -3.0      18        -      -
33  Write regions (10)           clock tree   -         -        -         -         -      -
34  Write regions 2 (10)         clock tree   -         -        -         -         -      -
35  Regions and gates (10)       global route +26.3     -        -30.6     11        -      -
36  R2 pair lower (10)           global route -4.4      -        -8.5      33        -      -
37  R2 pair at south (10)        global route -80.3     -        -10.5     220       -      -
38  Root branches (11)           clock tree   -         -        -         -         -      -
39  Root tap buffer (11)         clock tree   -         -        -         -         -      -
40  Tree taps (11)               final        +42.6     0        +9.5      3         0      -
41  Mirrored macros (11)         routing      -         -        -         18        -      -
42  Few-cell setup (11)          final        +54.0     0        +9.5      4         0      -
43  Hold on placement (11)       final        +38.0     0        +1.8      1         0      -
44  Hold to 10 ps (11)           final        +45.4     0        +6.2      0         0      -
45  Scan by arrival (11)         final        +37.5     0        +1.6      2         0      -
46  Channel 12.96 um (11)        routing      -         -        -         15        -      -
47  Renamed netlist (11)         final        +33.6     0        +2.6      2         0      -
48  Routability placement (11)   final        +33.6     0        +2.6      2         0      -
49  Channel mouths (11)          final        +43.1     0        +4.3      4         0      -
50  ECO by repair (11)           ECO          -         -        -         2         -      -
51  ECO stage (11)               final        +33.6     0        +8.2      2         0      32,865
52  Route-stage sizing (11)      final        +45.4     0        +8.1      1         0      32,873
53  Four threads (13)            global route +28.9     -        -         2         -      -
54  Pin-edge blockage (13)       global route +34.7     -        -         2         -      -
55  M6 at 10.8 um (13)           global route +37.0     -        -         3         -      -
56  Runs 54 and 55 (13)          global route +33.9     -        -         1         -      -
57  Channel blockage (13)        global route +30.8     -        -         1         -      -
58  Runs 56 and 57 (13)          global route +40.5     -        -         0         -      -
59  Rows cut by halo (13)        global route +35.1     -        -         1         -      -
60  Run 59, no blockage (13)     global route +29.0     -        -         3         -      -
61  Channel rows cut (13)        routing      +27.4     0        +3.0      1         0      -
62  Blockage 4.32 um (13)        global route +46.9     -        -         39        -      -
63  Density 0.50 (13)            final        +87.8     0        +8.1      0         0      32,955
64  Density 0.45 (13)            global route +12.5     -        -         1         -      -
65  ECO, mean places (15)        eco1 final   -71.9     -144.5   +8.5      0         -      -
66  ECO, cone medians (15)       eco1 final   +52.0     0        +8.5      0         0      -
67  ECO, clock pins (15)         eco1 final   +51.6     0        +8.1      0         -      -
68  ECO, isolation (15)          eco1 final   +79.9     0        +8.1      0         0      32,989
69  LVT clock cells (17)          ECO          -         -        -         -         -      -
70  Own recovery to 0 ps (17)    final        -2.9      -        -         -         -      -
71  Recovery 5 ps, taps (17)     global route -         -        -         19        -      -
72  Release tree (17)            global route -         -        -         4         -      -
73  No spares (17)               global route -         -        -         29        -      -
74  Root rule only (17)          global route -         -        -         12        -      -
75  150 iterations (17)          global route -         -        -         12        -      -
76  No critical nets (17)        global route -         -        -         13        -      -
77  No scan order (17)           global route -         -        -         24        -      -
78  Region adjustment (17)       global route -         -        -         449       -      -
79  Routability placement (17)   global route -         -        -         18        -      -
80  Strip 35% (17)               global route -         -        -         2         -      -
81  Strip 25% (17)               global route -         -        -         2         -      -
82  Strip 35%, reach (17)        global route -         -        -         1         -      -
83  Strip 30%, reach (17)        global route -         -        -         0         -      -
84  Run 83 in full (17)          final        -         -        -         0         -      -
85  No slew aim (17)             global route -         -        -         1         -      -
86  Leaf gate sizes (17)         clock tree   -         -        -         -         -      -
87  ICGx3 in full (17)           final        -         -        -         1         -      -
88  Pin keep-out (17)            global route -         -        -         2         -      -
89  Layer adjustment (17)        global route -         -        -         3         -      -
90  Mouth and strip 30% (17)     global route -         -        -         1         -      -
91  Mouth and strip 25% (17)     global route -         -        -         0         -      -
92  Mouth and strip 20% (17)     global route -         -        -         18        -      -
93  Before pin table (17)        final        -         -        -         0         -      -
94  Pin table (17)               final        -         -        -         0         -      -
95  Macro lead 35 ps (17)        routing      -         -        -         1         -      -
96  Band at R1B's pins (17)      not built    -         -        -         -         -      -
97  Clean clone (17)             ECO          -         -        -         -         -      -
98  ECO extraction (17)          final        +4.7      0        +11.0     0         0      32,918
99  OpenROAD at FF (17)          final        +4.8      0        +7.9      0         0      32,921
100 Windows of 8 (17)            final        +2.8      0        +8.6      0         0      32,797
101 Margins 6 and 9 ps (17)      final        +3.8      0        +5.6      1         0      32,939
102 Runs 100 and 101 (17)        routing      -         -        -         2         -      -
103 Windows 8, ECO 9 ps (17)     final        +3.1      0        +7.7      0         0      32,788
104 No arrival order (17)        global route -         -        -         1         -      -
105 No strip (17)                global route -         -        -         17        -      -
106 Release leaf gates (17)      global route -         -        -         1         -      -
107 Strip 35%, reach (17)        global route -         -        -         3         -      -
108 Strip 45%, reach (17)        global route -         -        -         1         -      -
109 Band alone (17)              global route -         -        -         78        -      -
110 Strip alone 25% (17)         final        +5.3      0        +8.1      0         0      32,782
111 Strip alone 30% (17)         final        +4.4      0        +8.9      0         0      32,793
112 Strip alone 40% (17)         global route -         -        -         0         -      -
113 Strip alone 35% (17)         final        +3.9      0        +7.3      0         0      32,685
114 Chain tails, ports (17)      final        +4.0      0        +7.7      0         0      32,690
115 First mapping trial (19)     global route -21.4     -        +21.0     0         -      -
116 DONE from QN (19)            ECO          +4.0      0        +7.7      0         0      32,690
117 DONE from INVx2 (19)         ECO          +4.0      0        +7.7      0         0      32,690
118 Trial sign-off (19)          sign-off     +8.1      0        +9.0      0         0      -
119 Compact columns 22 (21)      final        +2.8      0        +8.9      2         0      -
120 West 18, east 26 (21)        routing      +65.2     0        -2.9      0         0      32,747
121 Density 0.56 (21)            routing      +34.9     0        +2.8      1         0      32,664
122 Keep-out 3.24 um (21)        routing      +37.0     0        +5.2      5         0      32,774
123 Launch targets (21)          final        +4.2      0        +7.0      4         0      32,619
124 Channel mouth 30% (21)       final        -1.9      -1.9     +8.6      0         0      32,614
125 Recovery to 10 ps (21)       final        -1.9      -1.9     +8.6      0         0      32,614
126 Buffer for delay cell (21)   final        -1.7      -1.8     +8.6      0         0      32,614
127 Setup guard (21)             final        -0.9      -0.9     +8.6      0         0      32,614
128 Guard, recovery 10 ps (21)   final        +6.9      0        +8.6      0         0      32,614
129 Port delay off path (21)     sign-off     +13.7     0        +9.0      0         0      32,457
130 Repaired logic (22)          sign-off     +4.0      0        +9.1      0         0      32,790
131 Channel mouth 30% (22)       final        +1.9      0        +3.1      3         0      32,952
132 Launch targets (22)          final        +4.0      0        +9.5      2         0      32,790
133 Mouth 12 um beyond (22)      routing      -         -        -         1         -      -
=== ============================ ============ ========= ======== ========= ========= ====== ============

From run 04 on, both corners are loaded: hold is the worst over SS and FF,
and overflow counts the gcell edges over their adjusted capacity after
repair at global routing. Run 08 is on the netlist synthesized at 06:53 UTC
(55,742 cells), run 09 on that of 07:26 UTC (55,592 cells, commit 55be5f4),
and runs 04 to 07 on that of run 02. Runs 10 to 18 are on the RTL of
commits 7764b24 (run 10) and a0c9f8d (runs 11 to 15, 18 and 19), run 16 on
that of commit 389c3f7 and run 17 on a copy with both schedule pipelines
packed, neither of which was kept. Run 11 stopped in the final stage on
five slew violations. Runs 12, 15 and 18 were trials that stopped after
routing. Run 14 failed the sign-off's equiv check and was mended in run 19.
DRC counts the markers of rules that the sign-off command judges for runs
13, 19 and 30, which were signed off, and the router's violations for the
others.
Runs 20 to 30 are on the RTL of commit a0c9f8d, and runs 20 to 29 were
trials that stopped after routing. Runs 31 to 37 were built on four threads
and judged at their first global route, before any repair, so their hold is
that of the global routes and their overflow that of the first route. Runs
38 to 52 are on the same RTL, runs 47 to 52 on the netlist whose pipeline
registers carry the RTL reader's names. The figures of runs 40 to 52 are
the flow's after the final stage, with overflow counted after the route
stage's repairs and DRC as the router's violations. Run 52 is the layout of
release 1.0, whose sign-off is run record 12. The layout of run 51 was
signed off once as well (SIGNOFF PASS, setup +41.1 ps), and run 52 replaced
it for its setup.
Runs 53 to 64 are on the netlist of run 52. Runs 53 to 60, 62 and 64 were
judged at their first global route after the tree stage, runs 53 to 58 on
four threads, so their WNS is the tree stage's and their overflow that of
the first route. Run 61's row gives its figures after routing; it was
rebuilt to the final stage once for the comparison in run record 13
(+27.4 ps setup, +7.3 ps hold). Run 63 is the layout of release 1.1.
Runs 65 to 68 are the ECO of change 1 on run 63's database, with the patched
RTL, and their figures are the ECO stage's after its last round of repair
and routing. Run 68 is the layout of release 1.2, whose sign-off of both
configurations is run record 16.
Runs 69 to 113 are change 2, a new implementation of the patched RTL at
release 1.2's floorplan (run record 17), all on eight threads. The figures
of runs 69 to 96 are those noted from their logs at the time, which were
not kept, so most are missing. Global-route rows give the overflow after
the route stage's repair where it was read, and otherwise after the first
route. Final rows give the flow's own figures after the final stage, on its
own extraction, which reads setup under and hold at FF over the sign-off's;
from run 99 the ECO stage repairs hold at FF on the sign-off's kind of
extraction, and run record 17 gives hold at FF on it. Run 113 failed its
first release run (run record 17, section 5), and run 114 is the layout of
release 1.3, whose release run is run record 18.
Runs 115 to 118 are change 3, the metal-only ECO on run 114's database
(run record 19), on eight threads. Run 115 stopped at the trial global
route of the changed nets, and its WNS is the changed path's on the
router's estimate. Runs 116 and 117 give the ECO stage's own figures. Run
118 gives the sign-off's setup at SS and hold at FF. Run 117 is the layout of
release 1.4, whose release run is run record 20.
Runs 119 to 128 are change 4, the compact derivative (run record 21), on
eight threads from change 3's synthesis. Runs 120 to 122 were judged at
the route stage and stopped there, and their figures are the route stage's
after detailed routing. The others give the flow's figures after the final
stage, which failed its setup check in runs 124 to 127. Run 119's layout
was rebuilt over by later runs before its area was read. Run 129 is the
derivative's layout, and its row gives the trial sign-off's setup at SS and
hold at FF and its cell and macro area.
Runs 130 to 133 are change 5, the repaired logic laid out afresh with
release 1.3's settings (run record 22), on eight threads from the repaired
copy's synthesis. Run 130 is the layout of release 1.5, and its row gives
the release run's sign-off setup at SS and hold at FF and its cell and
macro area. Runs 131 and 132 give the flow's figures after the final stage,
and run 133 was judged at the route stage's global route and stopped after
it.

RTL freeze
==========

The RTL is frozen at commit a0c9f8d. The power run of run 13 met both
limits and the whole sign-off of that layout called for no RTL change (run
records 06 and 07). From 52% starting utilization, the floorplan gives a
core of 295.056 by 196.560 um in a die of 299.376 by 200.880 um (60,139 um2),
derived in section 12.1 of the specification. After the freeze an RTL change
needs a reason from a report, a review or a failing test, named in its
commit.
Change 1 leaves the frozen RTL as it is, and its RTL change is the patch
``eco/01-refusal-rtl.patch``, applied to a copy, for the REFUSAL register
that the specification's section 13 adds. Change 3's RTL change is
``eco/11-done-rtl.patch`` and change 5's ``eco/21-repair-rtl.patch``, the
repairs of three faults that failing tests of the patched testbench showed
(specification, section 17), each applied to a copy over the earlier ones.

Commit 389c3f7 changed the declarations of the transform's schedule
pipelines, for the reason that it names, and commit 5d0faaf returned them
to the frozen text (run record 08). The RTL of run 19 is that of commit
a0c9f8d.
