==========================================
Run 05: routed block against layout checks
==========================================

The sign-off command's timing and layout groups (``--only timing,layout``)
were run three times on 2026-12-22, each on the DEF and GDS of a full
``make final views picture``:

- A: the layout of the 05:20 UTC netlist (runs 04 to 07);
- B: from synthesis of the RTL of commit 1b06a5c (55,742 cells);
- C: from synthesis of the RTL of commit 55be5f4 (55,592 cells, 14,345
  registers), which adds the ring's root gate cg_ring. The flow places it
  beside the other four at the core_clk pin. C is the current layout.

Run A failed four checks. Two came from the scan stitch, which named the
lockup latch and its output net alike (``scan_lockup_1``), so the netlist
that sign-off writes could not be read for power and IR drop, and the net
was reported without parasitics. Nine pins broke the 320 ps slew limit at
SS (``rebuffer81/A`` at 385.7 ps, SE pins of the ring's write data flops at
382.3 ps), because scan_en was held by case analysis and so left out of
repair. Fifteen control ports (axil_*) met logic with no buffer. The
latch's net now has a name of its own, scan_en is freed for all repairs
after the tree with 10% of each slew limit kept in hand, and every port
gets a buffer before the tree. Runs B and C passed every check of the two
groups. The runs took 22, 26 and 28 minutes and up to 9.1 GB.

Results
=======

The checks of the three runs are listed below.

============ ====================== ============ ============
Check        A                      B            C
============ ====================== ============ ============
placement    pass                   pass         pass
grid         pass                   pass         pass
macros       pass                   pass         pass
antenna      not applicable         n/a          n/a
routing      pass                   pass         pass
slack        pass                   pass         pass
corners      pass                   pass         pass
clocks       pass                   pass         pass
sdc          pass                   pass         pass
constrained  pass                   pass         pass
exceptions   pass                   pass         pass
electrical   fail (slew, ports)     pass         pass
parasitics   fail (one net)         pass         pass
power        error (netlist)        pass         pass
ir           error (netlist)        pass         pass
============ ====================== ============ ============

The figures of run C are listed below, with the flow's own reports of the
same build beside them where it gives one.

=============================== ================ ==========================
Figure                          Sign-off         Flow
=============================== ================ ==========================
Setup WNS, SS                   +63.1 ps         +56.5 ps (final stage)
Hold WNS, FF                    +4.8 ps          +2.5 ps (final stage)
Hold WNS, SS                    +21.6 ps         +22.3 ps (final stage)
Mean register clock arrival, SS 245.1 ps         \-
Mean control clock arrival, SS  235.4 ps         \-
Register clock skew             50.2 ps          48.8 ps core, SS
Port register skew              14.8 ps          \-
Clock slew at registers, TT     22.9 ps          \-
Router violations               0                0
Wire length                     861,438 um       861,438 um
Vias                            895,755          895,755
Placed cells                    73,610           \-
Utilization                     57.4%            57% (cells, no fill)
Power, full load                66.7 mW          \-
IR drop                         1.24%            \-
=============================== ================ ==========================

The clock tree stage put 279 port buffers in and added 5,580 hold cells,
5,434 of them in the pass with scan_en free, which found 2,963 ends below
the 5 ps margin. Repair at global routing added 3,613 more, so the block
holds 9,196 hold cells, 16.5% of the synthesized cell count, 8,900 of
them HB delay cells. In run B the last hold pass found only 157 ends below the
margin, the worst at -0.09 ps, and still inserted 3,526 cells, the last on
a shift path (u_weight.weight[25]/SI). A trial of the routing stage of run
B with a 2 ps margin at global routing found 46 ends and inserted 3,416
cells, with the same hold slack after routing (+5.1 ps), so the margin is
not what costs them. The cause was not found, and the cells stay.

What failed or went unchecked
=============================

Global routing still ends with 6 gcell edges 6 tracks over their adjusted
capacity (8 edges in run B), each with free tracks, at the pin edges of R1
and R2. A routing obstruction in the 0.432 um gaps between the macros of
each column lowered run B's 8 to 5 in a trial of global routing alone, and
was not kept. Detailed routing leaves no marker. The drc and lvs groups
were not run. Antennas are unchecked, since the kit has no antenna rules.
The macros' timing comes from their typical views.
