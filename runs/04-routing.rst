=================================
Run 04: macro column gap and M6
=================================

The first routes were made by ``make route`` on the trees of run 03
(2026-12-22, netlist of run 02). Two faults stopped them, and a third was
found in the global route.

Abutting macros
===============

Detailed routing ended with four spacing markers on M4, one at the lowest
pin of each upper macro of the WB, R0, R1 and R2 columns:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_015417_ inst:u_weight.WB1.u_macro
       bbox = (47.1600, 114.7200) - (47.1840, 114.7680) on Layer M4

The two macros of a column abutted, so the wire into that pin lay within
spacing of the lower macro's obstruction, and the router found no other
way in. The floorplan now keeps the two macros of a column 0.432 um apart
(nine M4 pitches, so every pin stays on track). Detailed routing then ended
with no marker.

Overflow over the R1 and R2 columns
===================================

Global routing left 71 gcell edges one track over their adjusted capacity,
56 of them on M6, with free tracks on all. They lie on the pin edges of R1
(x = 186.9 um) and R2 (x = 253.3 um), mostly near the middle of the column.
R1 and R2 stand back to back as one 66.5 um wall, on which only M5, M6 and
M7 are free, and M6 is the only horizontal layer among them, so every wire
from the ring and the FFT to the playout and the east pins crosses on M6.

Soft blockages 8 um wide beside those pin edges, 30 um high about the column
middle, were tried first. They gave 77 edges, moved the tightest spot to the
south of the centre channel, and were taken out. M6 now keeps 10% of its
tracks back in global routing instead of the 25% of the other layers,
because no pin over the macros needs room for access. One edge remains, at
the lower west corner of R1B, one track over.

========================== ========== ================ ============
Global route               Overflow   Of it on M6      Detailed
                           (edges)                     markers
========================== ========== ================ ============
25% on all layers          71         56               0
Soft blockages, 25%        77         40               not routed
25%, M6 10%                1          0                0
25%, M6 0%                 0          0                not routed
========================== ========== ================ ============

With M6 at 10%, the router foresees 3.0% of the die above what detailed
routing can fill, against 0.1% at 25%. Detailed routing still closed with
no marker, and the router's own check of the filled layout found none.

Fill
====

Fill with the LVT filler and decap cells alone stopped on rows beside SLVT
cells, which take fill of their own threshold voltage. Both flavours are now
given.

What went unchecked
===================

The kit's technology LEF has no antenna rules, so the antenna check found
nothing to check. The router holds no metal density rule. R1 and R2 abut
back to back, as the floorplan plans, and the router warns that their
obstructions meet. Its own check and sign-off's routing check found no
marker there, but the KLayout deck sees only the macros' pins.
