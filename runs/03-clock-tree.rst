======================================
Run 03: first clock tree and hold cost
======================================

The first trees were built on the placement of run 02 (56,191 cells,
2026-12-22), by ``make cts`` with the clock buffers and gates in SLVT, clock
wires estimated as M5 and both corners loaded. The four root gates were
moved to the first rows above the core_clk pin before the tree, and the
macros' clock pins were taken off the tree while it was built. Three
causes were found and fixed before the tree was kept.

Macro clock pins
================

Each macro was first joined to the leaf net whose buffer stood nearest to
its clock pin. Those buffers were up to 98 um away, four macros hung on one
leaf, and the long wire to the macros' 25 fF clock pins put them late:

.. code-block:: text

     123.9         network latency u_ring.fft_rd_address_q[8]$_DFFE_PP_/CLK
             349.2 network latency u_ring.R0A.u_macro/clk

Hold at the macro inputs then missed by up to 139.9 ps at FF
(u_fft.TW.u_macro/wd_in[16]). Each macro now gets a BUFx8 clock buffer of
its own at its clock pin. It is fed from the net of its own tree (below its
root net, never behind a leaf gate) whose arrival, with the buffer, comes
nearest to the registers' mean less 40 ps, and a net feeds one macro at
most. The buffer and its input wire took 40 to 70 ps over the net's own
arrival, which the flow now allows for. The upper macros find only leaf nets
within reach, so they are clocked 170 to 252 ps, around the registers' mean
(229 ps) rather than 40 ps before it.

Control tree
============

The control tree has 1,200 registers and no root gate, so it ended 50 ps
before the core tree, and the registers of both clocks lay 79.6 ps apart
against the 80 ps limit. Three BUFx4 buffers at its root now bring its mean
arrival within one buffer of the core tree's.

Hold repair and the shift paths
===============================

The functional constraints hold scan_en low, which leaves the chains' shift
paths untimed in the flow, though sign-off times them in the shift mode. The
flow frees scan_en for repair. With the kit's delay cells barred (the
platform bars every ``*xp*`` cell), hold repair put 12,505 BUFx2 buffers on
those paths. The HB delay cells are now freed for hold repair alone.

Results
=======

The figures below are those of the stage's own reports at the slow corner,
with hold at either corner, on placement estimates. The last column is on
the placement with the macro column gap of run 04.

=============================== ================ ================ ================
Figure                          Macros on leaves Buffers at pins, Control tree
                                BUFx2 for hold   HB for hold      balanced
=============================== ================ ================ ================
Worst hold before repair        -139.9 ps        not kept         -60.9 ps
Hold buffers, functional paths  544              145              100
Hold buffers, shift paths       12,505           4,297            3,981
Setup WNS after repair          +3.5 ps          +32.8 ps         +41.8 ps
Core registers, insertion       221 to 240 ps    221 to 240 ps    223 to 248 ps
Registers of both clocks apart  not kept         not kept         25.7 ps
Cell area, utilization          33,479 um2, 58%  32,659 um2, 56%  32,637 um2, 56%
=============================== ================ ================ ================

The core insertion in the first two columns is the tree builder's own figure
before repair. The worst hold before repair in the last column is an input
port path (u_tap.in_data[61]/D), not a macro pin.

Every stage from the tree on ends with the flow's own clock check: register
insertion at most 350 ps and skew at most 80 ps on each clock and over both
together, at SS, midway between early and late arrival. Ten buffers planted
ahead of one control register's clock pin made it fail, as
tools/logs/stage_checks.txt shows.

What went unchecked
===================

The shift paths cost most of the hold cells, about 4,000 of some 4,100 at
this stage. Their count follows the skew between neighbouring flops of a
chain, and the chains were stitched by place before the tree existed. A
restitch by leaf buffer after the tree was not tried. Macro clock pins are
left out of the skew figures, as sign-off leaves them out.
