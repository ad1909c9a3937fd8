======================================================
Run 19: ERRORS.DONE in the metal layers (runs 115-117)
======================================================

Change 3 (specification, section 15) adds ERRORS bit 4 DONE and ID revision
2 to release 1.3's routed database on its spare cells alone. The stage is
``make eco2`` (``flow/eco2.tcl`` with the pin moves of
``flow/eco2_patch.tcl``), which starts from release 1.3's final database
(run 114) and writes ``build/eco2/final``. Every figure below is from the
checkout's build at commit 75e4bcf or later, with the ECO of run 117, unless
a run is named.

1 Survey
========

``make eco2-survey`` reads release 1.3's layout, lists each net that the
change taps with the slack of the paths through its driver (SS on the
final extraction, FF on OpenROAD's extraction), the spares of each cluster
and the clock leaf of the spare flops, and then routes the changed nets in
a trial global route without writing anything back. The read multiplexer
and the ``axil_rdata`` registers lie at x 264 to 276 um, 4 to 15 um from the
ctrl cluster, so the specification's concern that no cluster lies within
90 um of the multiplexer held for the port pins only. The one far tap is
write data bit 4, whose register lies at (160.4, 3.5) um.

.. code-block:: text

   Tapped net  Driver           x (um)   y (um)  Loads  To ctrl (um)  Setup SS  Hold FF  Meaning
   _001082_    SDFHx1           269.30    11.34      2         12.04      74.0     49.1  u_ctrl.arm, QN
   _047510_    NOR2x1           278.21    12.96      1          6.05     562.9     52.4  u_play.playing, D
   net6175     BUFx4            158.27     7.56      2        119.29     371.4     90.5  write commit
   _022174_    INVx2            155.79     8.91      6        123.12    1013.8     68.8  write data bit 4
   net6516     INVx1            271.78     8.37     10          6.59     198.2    125.5  core reset, complement
   _031234_    AND2x2           267.19     8.37      9         11.18    1228.4     70.3  ID select
   _000647_    SDFHx1           277.18     7.83      5          0.65     346.4     20.8  error_count[16], QN (scan)

Of the 16 tapped nets the least setup slack through a driver was 74.0 ps
(ARM's QN), so no tapped net lay within 40 ps of its critical slack. The
spare flops' leaf, ``clknet_leaf_18_core_clk``, is an ungated leaf of 19
sinks with its arrivals within 258.1 to 259.4 ps and slews up to 37.7 ps
at SS. The spare and both of its neighbours in chain 14 are on it, so the
shift paths into and out of the spare need no delay cell.

Only chain 14, of 897 ``core_clk`` flops, passes the ctrl cluster (chain
15, 20 um away, already has 898). A first RTL with a registered last-sample
flag needed two spare flops and so a chain of 899, and was replaced by one
that takes DONE's set term from PLAYING's clearing edge with ARM set and no
underrun (commit 6bc402c).

2 Trials
========

Run 115, the trial route of the first mapping, put the write commit's AND3
(``_048007_``, at (260.9, 7.0) um) ahead of two NAND2 and the AOI21. The
commit path is a control-to-core path over one core period, and it missed:

.. code-block:: text

   1072.5 v _088116_/Y (AND3x1_ASAP7_75t_L)   106.7 ps, 5 loads, slew 61.5 ps
   1106.8 ^ spare_ctrl_nand2_1/Y
   1142.7 ^ spare_ctrl_flop_0/D
   Trial max  slow  spare_ctrl_flop_0/D   slack  -21.4 ps

The second mapping takes the commit from ``net6175`` ahead of the AND3, and
combines the ERRORS address and write data bit 4 early, so that the commit
enters DONE's AOI21 last. Its trial gave +59.1 ps at SS and +39.7 ps of hold
at FF on DONE's D pin.

Run 116 built the second mapping with write data bit 4 taken from the
register's QN. It routed clean, but the sign-off's electrical check failed:
the SDFHx1's QN drove the 120 um wire with a slew of 351.5 ps at SS against
the limit of 320 ps (``spare_ctrl_nor2_2/B``, and 345.8 ps at the INVx2 that
the QN already drove). Run 117 takes the bit from that INVx2 instead
(``_022174_``) and inverts it in the cluster, with one more spare INVx1.

3 The ECO of run 117
====================

The table below gives the spares used, all in the ctrl cluster.

============================ ==================================================
Spare                        Use
============================ ==================================================
``spare_ctrl_flop_0``        DONE, D from the AOI21, SI and SE into chain 14
``spare_ctrl_inv_0``         UNDERRUN from its QN
``spare_ctrl_nor2_0``        ARM set and no underrun
``spare_ctrl_nor2_1``        PLAYING set and its next state clear
``spare_ctrl_nand2_0``       complement of the set term
``spare_ctrl_nand2_1``       DONE or the set term
``spare_ctrl_nand2_2``       hold term with the core reset
``spare_ctrl_oai21_1``       ERRORS address (A pins joined, a NAND2)
``spare_ctrl_inv_1``         write data bit 4, inverted
``spare_ctrl_nor2_2``        ERRORS address and write data bit 4
``spare_ctrl_aoi21_0``       DONE's next state, with the write commit
``spare_ctrl_oai21_0``       read data bit 4: ERRORS selected and DONE
``spare_ctrl_mux2_0``        read data bit 1: the ID select added (an OR)
============================ ==================================================

Read data bit 0 loses the ID select by moving pin E of its OR5 onto the
net of pin A. The stage's log:

.. code-block:: text

   ECO2: spare_ctrl_flop_0 joins chain 14 after u_status.error_count\[16\]$_DFFE_PP_
   ECO2: 35 nets routed anew
   Overflow after global route: 0 gcell edges
   [INFO DRT-0199]   Number of violations = 0.
   ECO2: 205823 cells, none added, removed, moved or resized

``flow/eco2_compare.py`` against release 1.3's final DEF found 13 new nets,
22 with moved pins, and three nets that detailed routing ripped up and
routed again with the same pins: ``_012465_``, ``_037800_`` and
``_047689_``. No cell, pin or supply wire changed. The sign-off counts 38
rerouted nets, the 35 and those three.

The changed paths on the stage's extraction:

========================================== ============ ===========
Endpoint                                   Setup SS     Hold FF
========================================== ============ ===========
``spare_ctrl_flop_0/D`` (DONE)             +120.3 ps    +33.9 ps
``spare_ctrl_flop_0/SI``                   +804.4 ps    +21.5 ps
``u_status.error_count[24]/SI``            +806.9 ps    +21.4 ps
``u_ctrl.axil_rdata[0]/D``                 +376.0 ps    +44.1 ps
``u_ctrl.axil_rdata[1]/D``                 +388.8 ps    +42.8 ps
``u_ctrl.axil_rdata[4]/D``                 +369.8 ps    +48.1 ps
========================================== ============ ===========

After the change the least setup slack through a tapped driver is 51.4 ps,
ARM's QN, whose new path ends at DONE (``make eco2-spares``).

4 Masks and views
=================

``flow/eco2_masks.py`` compared the new GDS with release 1.3's, every layer
flat, with the cells and their placements compared apart. The 185 cells
and 205,823 placements are equal, and these layers differ:

.. code-block:: text

   20/0  M2  2.080   21/0  V1  0.033   25/0  V2  0.083   30/0  M3  1.774
   35/0  V3  0.054   40/0  M4  5.066   45/0  V4  0.053   50/0  M5  2.562
   55/0  V5  0.038   60/0  M6  5.563   65/0  V6  0.047   70/0  M7  2.198
   Masks that differ: M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6
   PASS only metal and via layers differ

(area of difference in um2). M1, V7, M8 and M9 and every base layer are
unchanged. The hand-off LEF is byte for byte release 1.3's. The Liberty
views were rebuilt (``make views``); ``flow/compare_liberty.py`` found 618
of 1,146 tables changed at SS and 606 at FF, all on the control port's 196
pins and by at most 0.20 ps, and the ``ctrl_clk`` minimum period by up to
12.6 ps at SS and 6.7 ps at FF.

5 Sign-off and own checks
=========================

The sign-off of ``hanley_ref_eco2`` on run 117, with the function groups
left out (``--only``, into ``build/signoff_eco2_b``), passed every check it
ran but goals, whose bench figures come from the bench group that it left
out:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 218 s
   PASS  electrical   13 of 13 items passed, 226 s
   PASS  slack        42 of 42 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 366 s
   PASS  routing      6 of 6 items passed, 488 s
   PASS  clocks       16 of 16 items passed, 629 s
   PASS  drc          3 of 3 items passed, 853 s
   PASS  rtl          7 of 7 items passed, 946 s
           note: not a full proof: 573 of 45186 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 1039 s

The function groups passed on the patched copy (``make
signoff-function-eco2``): bench, coverage (99.71% of lines, 99.69% of
branches) and mutants (47 caught, the three known survivors of
``ifft_engine``). The draw put no mutant in the DONE logic, so
``make done-faults`` plants nine faults there, each of which the bench
fails.

The table below sets run 117 beside release 1.3 (run 114, its release run).

================================== ======================= ==========================
Figure                             Release 1.3             Run 117
================================== ======================= ==========================
Setup, func SS                     +8.1 ps                 +8.1 ps
Hold, func FF / SS / TT            +9.0 / +15.6 / +12.5 ps +9.0 / +15.7 / +12.5 ps
Cell area                          11,525.8 um2            11,525.8 um2
Block power (sign-off, TT)         65.80 mW                65.80 mW
Full-load cell power (own check)   14.968 mW               14.968 mW
Idle / partial load                10.1% / 67.1%           10.1% / 67.1%
SLVT share                         2.93%                   2.93%
core_clk skew / insertion, SS      40.0 / 262.9 ps         40.0 / 263.0 ps
core_clk skew / insertion, FF      28.2 / 170.1 ps         28.2 / 170.1 ps
Macro lead, least, SS / FF         27.7 / 10.3 ps          27.7 / 10.3 ps
Wire length                        983,488 um              983,759 um
Scan chains                        897 to 898              897 to 898 (chain 14: 898)
Delay cells                        2,498                   2,498
================================== ======================= ==========================

The own equivalence check (the equivalence checker on the final netlist
against the patched RTL) did not conclude on run 117: with the hints of
release 1.3's synthesis, and with those of the patched synthesis, it found
no relation between the registers (exit 2), and with the resets named it
used up its budget. The hints are the stages of one synthesis, and the
ECO's netlist comes from release 1.3's synthesis while the reference comes
from the patched RTL. The sign-off's equiv check (final netlist against
the patched synthesis) and rtl check pass.

6 Macro hold at R1A and R1B
===========================

Release 1.3 has 215 and 179 delay cells at R1A's and R1B's inputs against
31 and 23 in release 1.2. ``make macro-hold-paths`` (``flow/macro_hold_paths.tcl``)
times every hold path into the macros' pins at FF. All 394 cells sit on
write data pins (``wd_in``); address, write enable and chip select have
41 ps of hold slack or more in both releases. Of the 340 extra cells, 319
came from the tree stage's hold repair and 21 from the route and ECO
stages.

The cause is the launching registers' clock. In release 1.3, 228 of R1A's
256 write data registers (``u_ring.fft_wr_data_q``) and 229 of R1B's hang
directly on ICGx3 leaf gates, where release 1.2 put a BUFx16f leaf buffer
between, so at FF they are clocked 10.6 ps (R1A) and 6.2 ps (R1B) earlier.
The macro clocks moved by +2.0 and -0.8 ps only, because their target
follows the registers' mean at SS, which moved 2.1 ps. The branches are
also tapped one or two levels higher, with 3.6 and 5.8 ps less
reconvergence credit. On the tree stage's database with the delay cells
taken out, the mean write data hold slack at FF falls from 27.6 to 12.7 ps
(R1A) and from 31.7 to 18.3 ps (R1B), with 96 and 21 pins under the
repair's 10 ps margin against none in release 1.2. The Liberty hold (50 ps
flat) and the uncertainty (8 ps) did not change, and the data paths moved by
less than 3 ps.

Two points stay open: the repair padded about 3.4 pins for each pin under
its margin, and release 1.2's tree stage placed 54 cells where its saved
database shows no pin under the margin. Neither was traced. No fix is made,
since the base layers are closed.

7 Trial of make signoff (run 118)
=================================

``make signoff SIGNOFF_JOBS=12`` in the checkout's build at commit e8ea5c0
ran the whole sign-off of ``hanley_ref_eco2`` with ``make eco2-checks``
beside it, in 44 minutes. Every check passed but record, which needs a row
of ``runs/signoff.csv`` that only a run with ``--record`` writes, so the
verdict was SIGNOFF FAIL on that item alone:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 362 s
   PASS  mutants      2 of 2 items passed, 2464 s
   PASS  gatesim      24 of 24 items passed, 2638 s
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hanley_ref_eco2: run once with --record, and commit it
   SIGNOFF FAIL hanley_ref_eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every own check of ``make eco2-checks`` passed, the two-step equivalence
included. The release run, from an empty build folder in a clean clone with
``SIGNOFF_ARGS=--record``, and ``make eco2-check-fails`` on the same layout
followed; run record 20 gives both.
