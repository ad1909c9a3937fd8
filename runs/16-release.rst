====================
Run 16: release 1.2
====================

The release run is ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14``
from an empty build folder in a clean clone of commit f051c3c, started at
15:21 UTC on 2026-12-23 beside the checkout, so that the locked limits were
found and compared. It rebuilt release 1.1's synthesis and layout to GDS,
the patched copy, its synthesis and the ECO (run 68), the ECO's views and
pictures, ran the whole sign-off of both configurations one after the other,
and ran the project's own checks on the ECO's layout beside them. It took 90
minutes, with other work on the machine, and ended with exit status 0. The
DEFs of release 1.1's final stage and of the ECO are byte for byte those of
the checkout's build.

Sign-off
========

Both configurations ended SIGNOFF PASS. Release 1.1's configuration gave
every figure of release 1.1's release run (run record 14) again. Some lines
of the ECO's configuration follow.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 296 s
           note: placement: frozen.except allows 110 changes
           note: clock_tree: frozen.except allows 32 changes
   PASS  slack        42 of 42 items passed, 262 s
   PASS  clocks       16 of 16 items passed, 745 s
   PASS  equiv        6 of 6 items passed, 1106 s
   PASS  rtl          7 of 7 items passed, 1460 s
           note: not a full proof: 575 of 45183 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1913 s
           note: 65914 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS hanley_ref: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS hanley_ref_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's own targets, from the frozen check's figures:

================ ======= ========
Figure           Bound   Measured
================ ======= ========
cells_added      420     404
cells_removed    110     110
cells_moved      0       0
cells_resized    0       0
nets_rerouted    1,000   982
================ ======= ========

The 404 cells added are the 244 copied gates, 17 flops and the clock gate,
139 spare cells, two isolation buffers and one delay cell. The 982 nets
rerouted are 722 whose pins changed in the ECO's last round and 260 that the
router took up around them, close to the bound that the specification
derives.

Before and after
================

The figures of the ECO's layout against release 1.1, both from this run.

======================================= =============== ===============
Figure                                  Release 1.1     Release 1.2
======================================= =============== ===============
setup slack, SS                         +97.7 ps        +90.6 ps
hold slack, SS / FF                     +22.2 / +6.8 ps +22.0 / +6.7 ps
register clock skew (sign-off)          31.5 ps         28.9 ps
synthesized cells                       55,533          55,445
placed cells                            67,274          67,568
standard-cell area                      11,791 um2      11,825 um2
utilization                             56.8%           56.9%
wire length                             983,901 um      999,434 um
static IR drop                          1.17%           1.17%
power at full load (macros)             67.5 (50.9) mW  67.5 (50.9) mW
judged DRC markers                      0               0
stock DRC markers, not judged           65,188          65,914
======================================= =============== ===============

Setup lost 7.1 ps. In the ECO stage's own timing the worst released path,
``u_ring.state[0][0]`` to ``u_ring.busy``, ended at +79.9 ps after its
isolation buffer (run record 15); the sign-off's worst paths of the two
layouts were not compared path by path. Wire grew by 1.6%, since the router
took up 260 neighbouring nets and routed them again. This record holds the
figures that the change does not concern to margins of 10 ps of setup, 1 ps
of hold at either corner, 0.1 points of IR drop and 1 mW of power, and all
of them hold.

The tightest gcells of a fresh global route of each final placement (``make
eco1-survey``, with ``SURVEY_DB`` set to each database) are the same 119% of
what detailed routing can fill, at (237.1, 102.6) um in release 1.1 and at
(248.5, 30.8) um after the ECO, but the share of the die above 100% rose
from 1.5% to 2.2%. The ECO's own incremental routes left no gcell edge over
capacity. This share was not bounded in advance, and it is an open point.

Own checks
==========

``make eco1-checks`` passed in the same run, on the ECO's layout:

.. code-block:: text

   FIGURE placed_utilization_pct 56.9 (starting target 52%)
   PASS: the except list of signoff/hanley_ref_eco1.toml matches the ECO's patch report
   PASS: gated share at least 90%
   FIGURE slvt_cells_pct 16.07
   FIGURE macro_clock_offset_ps 8.1
   FIGURE core_clk_skew_ps 29.9
   FIGURE core_clk_insertion_ps 267.6
   FIGURE scan_chain_spread 9
   FIGURE overflow_after_global_route 0 gcell edges
   FIGURE overflow_after_repair 0 gcell edges
   FIGURE idle_power_pct 10.6
   FIGURE partial_load_power_pct 67.7
   PASS: 2189 delay cells in 18 classes
   FIGURE views_deviation_ps 1.64

The ECO's netlist was proved equal to the patched RTL by the equivalence
checker, the four-state reset check found no unknown control output on the
patched RTL or the ECO's netlist, and the shift simulation passed through all 16 chains
(896 to 905 flops). After the run, ``make shift-power scan-enable
power-report pin-table`` on the checkout's ECO build (the same layout) gave
14.01 mW in scan shift and the tables of the power report and the
integration notes.

Not run in this release: ``make check-fails`` on the ECO's checks. The
floorplan check, changed for routed layouts, refused its two bad inputs
(``make check-floorplan-fails``), and the new check of the frozen table's
exceptions refused a list with one removed cell left out, by hand and in
``tests/bad_inputs.sh``.
