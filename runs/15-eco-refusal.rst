=====================================
Runs 65 to 68: change 1 as an ECO
=====================================

Change 1 adds REFUSAL and the ID revision (specification, section 13) as an
ECO on release 1.1's final database (run 63). The patched copy synthesized
to 55,454 cells and 14,362 registers, against release 1.1's 55,542 and
14,345, so a second synthesis differs from the first in structure well away
from the change. A first comparison of the two netlists, register by
register, found 11,027 registers whose cones did not match, and 8,277 once
buffers and inverter pairs were seen through: the choices of synthesis differ
across the whole block. The changed registers are therefore named from the
RTL (read data bits 0 to 2 and 8 to 12, both read and both write response
bits), and only their cones and those of the 17 new flops and the gate are
compared. Equivalence of the ECO's netlist with the patched RTL proves the
list complete.

Patch
=====

The ECO stage's patch report of the final run:

.. code-block:: text

   changed registers 11
   new registers 18
   copied gates 244
     AO332 52, AND2 35, INV 35, OR5 23, NOR2 16, OA332 11, AO32 10, AND3 10, OR2 8, AO221 6, ...
   removed cells 110
   chain 14: 9 new flops between u_play.sample\[4\]$_DFFE_PP_ and u_play.sample\[6\]$_DFFE_PP_
   chain 10: 8 new flops between u_fft.schedule\[3\]\[21\]$_DFFE_PP_ and u_fft.schedule\[2\]\[21\]$_DFFE_PP_
   new nets 263

The 244 gates stay under the plan's 300. The read multiplexer of the
changed data bits is matched gate by gate to the released one where the
inputs agree, so only the terms of the new address and the revision bit are
copied. The tie of ``axil_rresp[0]`` matches a released tie, so ten
registers' cones, not eleven, are replaced in part.

Runs
====

Run 65 placed each new cell at the mean place of the cells that it
connects. The cause decode took inputs from ``u_play``, ``u_ring`` and
``u_ctrl``, so its mean lay over R2, and the legalizer moved 77 cells up to
58.6 um. The path from ``u_play.trigger_symbol_q[2]`` to
``u_play.refusal_cause[2]`` failed setup by 71.9 ps at SS, with slews of 170
to 184 ps on the new gates, and a repair of the new cells alone could not
mend it. The spare flops had taken the nearest net named as a core_clk leaf,
which for some was the net of a root gate's clock pin, and the stage's
clock check stopped on a skew of 207.9 ps.

Run 66 placed each new register at the median of its cone's released
drivers and each copied gate beside its registers, and moved a cell that
started off the rows to the nearest row first. The largest move fell to 6.4
um and setup was met. Its sign-off failed on the clock slew of the tap
cluster's spare flops (63.7 ps against 60), on the free core_clk leaf 60 um
away, and the own check read a skew of 40.1 ps: the REFUSAL flops, behind
``cg_refusal`` on a leaf net, arrived 11 ps after the latest register.

Run 67 gave ``cg_refusal`` the net above its leaf buffer and each spare flop
the leaf net of its nearest core_clk register, gated or not. Skew returned
to 30.7 ps, but the worst released path, from ``u_ring.state[0][0]`` to
``u_ring.busy``, fell from +87.8 to +51.6 ps: the flop's output net took one
load of the copied lookup term, and its delay grew to 144 ps at a slew of
189 ps.

Run 68 isolates such loads. Each released net on a path below 80 ps of
setup that carries a load of the patch gets a buffer at its driver for the
new loads alone. Two nets were isolated over two rounds.

=== ============================= ========== ========= ========= ======== ========
Run Change                        WNS (ps)   Hold (ps) Skew (ps) Overflow Moved
=== ============================= ========== ========= ========= ======== ========
65  mean places                   -71.9      +8.5      207.9     0        58.6 um
66  cone medians, rows first      +52.0      +8.5      40.1      0        6.4 um
67  clock pins of gate and spares +51.6      +8.1      30.7      0        6.4 um
68  isolation buffers             +79.9      +8.1      30.7      0        6.4 um
=== ============================= ========== ========= ========= ======== ========

The figures are the ECO stage's at SS on its own extraction, with its skew
of the registers. The log of run 68:

.. code-block:: text

   ECO patch: 688 nets touched, 110 emptied nets removed
   ECO patch: 0 gcell edges over capacity
   ECO round 1: worst setup 53.6 ps, worst hold -3.3 ps
   ECO round 1: 1 released nets isolated from new loads
   ECO round 2: worst setup 61.8 ps, worst hold 8.0 ps
   ECO round 2: 1 released nets isolated from new loads
   ECO round 3: worst setup 80.3 ps, worst hold 8.0 ps
   ECO hold: 1 delay cells
   Clock tree: core_clk, 13176 registers, insertion 229.7 to 260.4 ps, skew 30.7 ps

Spare cells
===========

Five clusters of 27 to 29 cells, 139 in all, were placed after the new
cells, each within 2.0 um of its centre (specification, section 13.4). The
ECO stage prints each cluster's logic in reach and the usage of its gcells
in its own session:

.. code-block:: text

   Spare cluster ctrl (place): centre (234.36, 9.72) um, 29 cells ... 289 gcells within 5 um: M2 73%, M3 53%, M4 58%, M5 37%, M6 36% (4 full), M7 33%
   Spare cluster play (place): centre (290.52, 61.56) um, 29 cells ... 306 gcells within 5 um: M2 70% (1 full), M3 52%, M4 43%, M5 41%, M6 17%, M7 37% (17 full)
   Spare cluster ring (place): centre (147.96, 11.88) um, 27 cells ... 306 gcells within 5 um: M2 68%, M3 54%, M4 61%, ...
   Spare cluster tap (place): centre (35.64, 139.32) um, 27 cells ... 324 gcells within 5 um: M2 66% (1 full), M3 46%, M4 45%, M5 51% (1 full), M6 24% (18 full), M7 37%
   Spare cluster fill (place): centre (68.04, 18.36) um, 27 cells ... 306 gcells within 5 um: M2 73%, M3 59%, M4 62%, M5 42%, M6 36%, M7 41% (17 full)

Checks of the method
====================

- The ECO repeats exactly at 8 threads: the release run's ECO DEF is byte
  for byte the checkout's run 68.
- The floorplan check had never read a routed layout. On the ECO's DEF it
  stopped on a wire method that the router lacks, and it counted fill as
  utilization (92.7%). It now reads wires through the shape iterator and
  leaves fill out, and gives 56.8% on release 1.1's final DEF and 56.9% on
  the ECO's.
- ``flow/eco1_frozen.py --check`` compares the frozen table's exceptions with
  the patch report. It was not run on a deliberately wrong list.

Not done: a repair of released cells (they are locked and kept from sizing
by design), and a spare-cell fix through the metal layers alone, which is
described in the integration notes but was not tried.
