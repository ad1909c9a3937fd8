==============================
Hanley-REF integration notes
==============================

1 Block
=======

Hanley-REF is one flat hard block, ``hanley_ref``, on ASAP7, with nine SRAM
macros. Its die is 299.376 by 200.880 um (60,139 um2), with a core of
295.056 by 196.560 um (specification, section 12.1). The SoC has one
instance. It takes a copy of the fronthaul stream at the west edge and plays
out the reference waveform of
the transmit chain selected in CONTROL.CHAIN at the east edge, starting from a
trigger of the observation capture. The control port, the clocks, the resets
and the scan ports are on the south edge. The ports, stream formats and
registers are specified in the interface specification.

2 Clocks
========

The block has two clock pins from one source, and no asynchronous clock. Their
periods are listed below.

============ =========== ========== ==========================================
Clock        Functional  Shift      Relation
============ =========== ========== ==========================================
core_clk     0.941 ns    10 ns      free clock of the core domain
ctrl_clk     1.882 ns    10 ns      core_clk divided by 2, rising edges aligned
============ =========== ========== ==========================================

The SoC must deliver ``ctrl_clk`` as ``core_clk`` divided by two, with the
rising edges aligned at the block pins. The AXI4-Lite port is timed on
``ctrl_clk``, and the interconnect that drives it runs on that clock or on a
clock in phase with it. The block is closed with 28 ps of setup and 8 ps of
hold uncertainty, and any skew between the two clock pins adds to the paths
between the domains.

The block balances its control tree to its core tree. In the routed layout
of run 30 the core tree reaches its registers 210 to 263 ps after the
core_clk pin and the control tree 232 to 240 ps after the ctrl_clk pin, at
the slow corner (flow report of the final stage), against a limit of
350 ps. The delivered Liberty models carry these latencies.

3 Resets
========

Each domain has an active-low reset pin, ``core_rst_n`` for the core and
``ctrl_rst_n`` for the control registers. A pin may change at any time. It
goes to a reset synchronizer that asserts and releases the internal reset at
clock edges of its own domain, as listed below.

============ =========== ====================================== ========================================
Pin          Domain      Reset reaches the logic                Reset leaves the logic
============ =========== ====================================== ========================================
core_rst_n   core_clk    second core_clk edge after the pin     fourth core_clk edge after the pin rises
                         falls
ctrl_rst_n   ctrl_clk    second ctrl_clk edge after the pin     fourth ctrl_clk edge after the pin rises
                         falls
============ =========== ====================================== ========================================

The clocks must run while a reset is asserted, because assertion needs clock
edges. At power-up, both clocks are started and both resets are held low for
at least four ``ctrl_clk`` cycles before they are released. The resets may be
released in either order. Accesses to core-side registers return SLVERR until
STATUS.CORE_RESET reads 0. The reset pins need no timing relation to the
clocks. Inside the block they are constrained to reach their synchronizers
within one core period.

Either reset may be asserted alone during operation. A core reset holds
``tap_tready`` low, ends any capture and keeps the control registers. A
control reset returns the registers to their defaults, which disarms the
monitor. The full effects are listed in the interface specification,
section 5.

4 Port timing
=============

The block is closed with the external delays below, counted from the mean
clock arrival at the port registers. Each input is assumed to be driven by a
``BUFx2_ASAP7_75t_L`` and each port to carry a 4 fF load.

================== =============== ============ ============== ==============
Interface          Ports           Clock        Input          Output
================== =============== ============ ============== ==============
tap                ``tap_*``       core_clk     425 ps         425 ps
trigger            ``trig_*``      core_clk     520 ps
reference stream   ``ref_*``       core_clk                    375 ps
control            ``axil_*``      ctrl_clk     940 ps         940 ps
scan               ``scan_*``      both         40% of period  40% of period
================== =============== ============ ============== ==============

The trigger budget is the largest, because the observation capture sits on the
far side of the die. Every output is driven from a register.

5 Tap stream
============

The tap is a copy of the stream of the transmit chains, taken one symbol
before air time. The block holds ``tap_tready`` high at all times except
during a core reset, and the copy must not hold up the transmit path. While
``tap_tready`` is low, the copy discards its beats. The symbol that was open
is lost, and the block resumes at the next symbol.

The SoC must keep to the pacing and beat-order rules of the interface
specification, section 2.5. Each symbol is delivered within the symbol period
that ends at its air time, the six beats of each layer and PRB come together
and in order, and the PRBs of a layer ascend. The last data beat of a symbol
carries ``tap_tlast``. Weight records of all chains may share the stream, and
the records of a slot must arrive during the slot before it. A symbol that
breaks these rules is played with an undefined sum, and it neither stalls the
block nor disturbs another symbol.

6 Trigger window
================

The SoC must place each trigger inside a window, because the block cannot
see the air-time grid. A trigger for offset o of symbol X must come at
A(X) + T + 8.6466*o core cycles, where A(X) is the start of the air time of X
and T lies from 14,000 * 2 / ``BUTTERFLIES`` + 32 up to 37,906 cycles. With
the planned two butterflies, T runs from 14,032 to 37,906 cycles. The
derivation is in the specification, section 6.3.

A trigger outside the window can be refused and counted, or it can cause a
later symbol to be dropped and its capture to end in an underrun. A trigger is also refused while a capture runs or while
the monitor is not armed. The first sample appears on ``ref_data`` with
``ref_start`` 9 core cycles after the cycle in which the trigger is presented.

7 Programming sequence
======================

The registers are programmed in the steps below after power-up.

1. Wait until STATUS.CORE_RESET reads 0, and check that ID reads
   0x48520100.
2. With CONTROL.ARM clear, write 0 to TWIDDLE_INDEX and then the 1,024
   entries {sin, cos} of 2*pi*e/4096 (Q1.15, e = 0 to 1023) to TWIDDLE_DATA
   in order. Entries are stored in groups of four, and the table must be
   written in full. It keeps its contents through both resets.
3. Write N_RB, SHIFT_MASK, CAPTURE_LENGTH and the 28 PHASE entries, and write
   CONTROL with the chain in CHAIN and ARM clear.
4. Set CONTROL.ARM, keeping CHAIN. Weight records for that chain are accepted
   through the stream from then on. The weight banks are undefined after
   power-up and ignore records while the monitor is disarmed, so weights can
   only be loaded in this step.
5. Wait for STATUS.ARMED. Arming ends at the second slot boundary, which comes
   0.5 to 1 ms after ARM is set while the stream runs. Triggers are
   accepted from then on.

While the monitor is armed, PHASE, SHIFT_MASK and N_RB may be written and
take effect at the next symbol, transform or fill. A change of CHAIN or of the
twiddle table needs a disarm first. ARM is cleared, STATUS.BUSY is awaited,
the change is written, and ARM is set again, which restarts arming. The access
rules for conflicting requests are in the interface specification,
section 6.1.

8 Power intent
==============

The block has one supply pair (VDD and VSS) and no power domains. It contains
no power switches, isolation cells, retention cells or level shifters. Power
is saved by clock gating at four root gates and at inferred leaf gates, and
by holding multiplier operands while they are unused. The supply pins are on
M9, and M8 and M9 inside the block carry only power.

The static IR-drop limit of 3% per rail is spent inside the block, measured
from its M9 pins. The drop of the SoC grid up to those pins adds to it, and
the SoC must budget it separately. The analysis assumes 3.0 mW for each
256x256 macro and 2.0 mW for each 256x128 macro. The hand-off power report
gives the full-load, idle and partial-load figures of the testbench workloads.

9 Scan
======

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, whose
lengths differ by at most 10 flops to match the compression channels of the
SoC. They shift at 100 MHz on both clocks with ``scan_en`` high. The clock
gates pass the clock in shift, and lockup latches are placed where a chain
changes clock. The chains are stitched by place after the first placement and
regrouped by clock leaf net once the tree is built, so their order within a
chain is known only from the layout. Their lengths are given in the run
records of the layout. In functional mode ``scan_en`` must
be low, and ``scan_out`` is not used.

The flops of the two reset synchronizers are not in the chains, so the reset
pins must stay high during scan test. The SRAM macros are not covered by the
chains, and the block contains no memory self-test.

10 Hand-off views
=================

``make views`` builds the views below from the final database of the routed
block. They are build products, rebuilt with the layout, and are not kept in
the repository.

=============== ========================= =====================================================
View            File in ``build/views/``  Content
=============== ========================= =====================================================
GDS             ``hanley_ref.gds``        layout of the block, merged with the standard-cell
                                          layouts (the kit has no layout of the fakeram macros,
                                          which stay empty cells)
LEF             ``hanley_ref.lef``        abstract with outline, pins, obstructions and supply
                                          pins
Liberty, SS     ``hanley_ref_ss.lib``     timing model at SS, 0.63 V, 100 C
Liberty, FF     ``hanley_ref_ff.lib``     timing model at FF, 0.77 V, 0 C
netlist         ``hanley_ref.v``          routed netlist with clock tree and scan chains,
                                          without taps, fill and decaps
SPEF            ``hanley_ref.spef``       parasitics extracted from the routed block
SDC             ``hanley_ref.func.sdc``,  constraints of the functional and the shift mode
                ``hanley_ref.shift.sdc``
=============== ========================= =====================================================

Each timing model and each mode's constraints come from a layout-tool run of
their own, with one corner's libraries loaded. The SDC views are the committed
constraints of each mode as that run reads them, with every port delay
counted from the register at the mean clock arrival named as its reference
pin, so they can be read without the scripts that the committed files
source.

10.1 Abstract
-------------

The pins lie on the edges that the specification gives (section 11.2), on
the layers below.

=========== ======================================== ======
Edge        Interfaces                               Layer
=========== ======================================== ======
west        tap                                      M4
east        trigger, reference stream                M4
south       control, clocks, resets, scan            M5
=========== ======================================== ======

Obstructions cover M1 to M8 over the whole outline. M9 carries only the
supply pins, in run 30 14 straps each of VDD and VSS, 1.6 um wide, and has no
obstruction, so the straps of the top can land on them. The abstract writer
blocks every layer that the block uses, M9 included, and the view run takes
the M9 obstruction out again.

10.2 Timing models
------------------

Each model holds one cell, ``hanley_ref``, with the arcs below. Tables are
indexed by the edge rates at the pins and, for outputs, by the load.

=================== ============================================================
Pin                 Arcs
=================== ============================================================
data inputs         setup and hold against the clock pin that captures them
outputs             clock-to-output from the launching clock pin, late and
                    early (the early arcs are the groups with an ``sdf_cond``)
``core_clk``,       shortest and longest clock-tree path, minimum period and
``ctrl_clk``        minimum pulse width
=================== ============================================================

The models are written from the functional constraints without the input
driving cell, because the model would otherwise count that cell into every
arc. The top's own drivers then set the edge rates at the pins. Each model
is written with its corner alone loaded, because with both corners loaded the
fast model takes the slow clock-to-output and hides hold misses at the top.

The setup and hold checks contain the block's derates (5% on cells and nets,
10% on the macros). The clock-to-output arcs are nominal, and the top's cell
derate applies to them as to any other cell. The comparison in section 10.3
scales them by the block's own 5%, as a top with the same derates will.

The clock-to-output arcs include the insertion delay of the block's own clock
tree. A timer that reads the model with propagated clocks adds nothing to it,
but with ideal clocks it takes the block's tree as ideal too and leaves that
delay out (259 ps for ``core_clk`` in the SS model of run 30). The figures of
the models therefore hold only once the top propagates its clocks. In a top of one instance timed by OpenSTA with
propagated clocks and a 5% cell derate, the SS model gave the setup and hold
of ``axil_arvalid`` within 0.01 ps of flat timing and the clock-to-output of
``ref_valid`` within 0.2 ps. This was a single trial on run 30's
database and is not part of ``make check-views``.

The models describe the functional mode, with ``scan_en`` low. The shift mode
has no model, and a top that times shift flat uses the netlist, the SPEF and
the shift-mode SDC. The reset pins carry a setup arc and no hold arc, because
the block bounds them by one core period and sets no hold check (section 3).
The model counts that bound against the arrival of the capture clock.

10.3 Margin against flat timing
-------------------------------

``make check-views`` (in ``make checks``) compares each model with flat
timing of the final database and its SPEF, with the same corner alone
loaded, at ideal port edges and at 40 ps edges, with the 4 fF port load. The
setup and hold of every input and the early and late clock-to-output of every
output must lie within 3 ps of flat timing, and an arc on one side only fails
the check. The clock-tree paths, minimum period and pulse widths of the clock
pins are not compared. The margin covers two effects. The model is read between the
points of its tables (the 4 fF load lies between points at 2.88 fF and
11.52 fF or 23.04 fF), and the top derates a clock-to-output arc as a whole
where flat timing derates each cell and net. At 3 ps the margin is under half
of the hold uncertainty (section 2), within which the top times.

The check also requires that the LEF pins are exactly the netlist's ports, on
the edges and layers of section 10.1, that M1 to M7 are obstructed over the
outline and that no obstruction covers a supply pin on M9. Each SDC view
must create both clocks and hold ``scan_en`` at the value of its mode, and
each library comment must mark the macro paths as estimates. The check fails
on a missing view, a line that it cannot parse or a missing section, and
``tests/bad_inputs.sh`` gives it a missing FF model, a setup arc moved by
10 ps and a blocked M9, each of which it refuses.

On the database of run 30 the largest deviations were those below. A
negative figure means that the model gives the earlier arrival or the smaller
check.

=========== ======== ========= ========= ================ ================
Model       Edges    Setup     Hold      Clock-to-output  Clock-to-output
                                         late             early
=========== ======== ========= ========= ================ ================
SS          ideal    +0.05 ps  -0.01 ps  -1.36 ps         -1.76 ps
SS          40 ps    -0.66 ps  -0.01 ps  -1.37 ps         -1.75 ps
FF          ideal    +0.03 ps  +0.01 ps  -0.46 ps         -0.74 ps
FF          40 ps    -0.68 ps  -0.01 ps  -0.46 ps         -0.73 ps
=========== ======== ========= ========= ================ ================

Each model holds 1,130 compared arcs, of which 762 are checks and 368
clock-to-output arcs.

10.4 Macro estimate
-------------------

The fakeram macros have a typical timing view only, which the block times at
both corners with a 10% derate. Any model figure of a path through a macro is
therefore an estimate, and the comment of each Liberty library says so. In
the flat timing of run 30's database no path from an input or to an output
passes a macro (a query of the layout tool, not part of ``make
check-views``), so the estimate concerns the figures that come from internal
paths, such as the minimum period.

The README gives the targets against the measured results, and the run
records give the figures behind them.
