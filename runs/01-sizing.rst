===============================================
Run 01: first synthesis and the butterfly count
===============================================

The first full synthesis sized the block. The specification plans two
butterflies and accepts one to four, and the count was to come nearest
50,000 cells. Each value was synthesized from the same RTL (commit 3d47c6a,
with the package value changed in a copy under the build folder) with the
project's synthesis script at the slow corner and 941 ps.

The counts are listed below.

=========== ======= ========= ============ =========================
BUTTERFLIES Cells   Registers Area (um2)   Estimated slack at 941 ps
=========== ======= ========= ============ =========================
1           46,354  12,945    28,484.3     +40 ps
2           53,436  13,780    29,490.1     +40 ps
3           72,564  18,249    32,406.7     +40 ps
4           78,869  18,059    33,087.8     +41 ps
=========== ======= ========= ============ =========================

Two butterflies give 3,436 cells over 50,000, and one gives 3,646 under it,
so the planned value of two stays. An earlier synthesis of the same units
before the control registers were given clean enables (commit ff1a06a) gave
48,828 cells at one butterfly and 56,239 at two, which would have favoured
one. The choice was made on the later counts, since those units are the ones
that go forward.

The areas include 20,971.4 um2 of macros. The cell counts include clock gates
and port buffers but no taps, fill or clock-tree cells.

The transform takes 24,781, 12,493, 8,738 and 6,397 cycles at one to four
butterflies in the testbench's full_load run against limits of 28,000,
14,000, 9,333 and 7,000, with every output bit-exact (design-review DR-10).
