==========================
Hanley-REF specification
==========================

1 Design
========

Hanley-REF rebuilds, sample for sample, the time-domain waveform that the
selected transmit chain of the radio unit should have sent, and plays it out
from a capture trigger as the reference for the transmit-monitor correlator.
It takes the frequency-domain layers from a copy of the fronthaul stream,
weights them with the beam weights of the selected chain, adds the layers,
runs a 4,096-point inverse FFT and plays the result out with its cyclic
prefix and phase compensation. The block is one flat level, ``hanley_ref``,
on ASAP7 at 1.0625 GHz, with nine SRAM macros and about 50,000 cells.

What is seen at the ports and registers, bit for bit and cycle for cycle, is
specified in the interface specification, whose tables are not repeated here.

The units are listed below with their clock and their estimated size.

========== ====== ============================================================ ===========
Unit       Clock  Function                                                     Cells
========== ====== ============================================================ ===========
u_tap      core   input stage, TUSER decode, bin index, weight records,        2,000
                  arming and slot boundaries
u_weight   core   two lanes of weight read, layer select, two-stage complex    6,500
                  multiply, rounding and saturation
u_fill     core   accumulate buffer with write-back, layer sums modulo 2^16,   7,000
                  written-word maps
u_ring     core   six ring macros, slot state machine, port multiplexers       7,000
                  by slot role
u_fft      core   address generator, ``BUTTERFLIES`` radix-2 butterflies,      17,000
                  block buffer, twiddle unit, stage scaling
u_play     core   trigger capture, cadence, cyclic prefix, bit-reversed        4,500
                  addressing, phase rotation, output register
u_ctrl     ctrl   AXI4-Lite slave, registers, phase table, twiddle staging,    4,000
                  status and counters
wrappers   both   clock gates, reset synchronizers, SRAM wrappers              500
========== ====== ============================================================ ===========

The cell counts are estimates from the architecture. Flat synthesis of the
RTL gives 55,542 cells, 14,345 of them registers, and keeps unit names on
registers alone, so the estimates are not replaced unit by unit.

1.1 Data flow
-------------

A data beat carries two resource elements (REs) of one layer and PRB. The tap
input stage registers each beat at the west edge and decodes its descriptor.
RE r of PRB p goes to IFFT bin (12p + r - 6*N_RB) mod 4096. Both REs of a
beat land in one eight-sample word of the symbol. The two weighting lanes
multiply the REs by the weight of their layer for the selected chain, and the
fill adds the products of all layers into the slot that the symbol owns.

When the symbol is complete, its slot waits for the transform engine, which
runs the 12 decimation-in-frequency stages in place. The fill writes the slot
in natural bin order, and the transform leaves it in bit-reversed time order.
The playout reads the held slot through a bit-reversed address, adds the
cyclic prefix from the end of the symbol, rotates each sample by the phase
entry of its symbol and drives ``ref_data`` at 122.88 Msps.

2 Number formats and rounding
=============================

A complex value is 32 bits, {Q, I}, with each part a two's-complement
Q1.15 number. The block rounds and saturates at the points below, and nowhere
else. The exact formulas are in the interface specification, sections 2.1,
3.1, 3.2 and 4.3.

=================== =============================================================
Step                Rule
=================== =============================================================
weighting           complex product rounded half to even by 2^15, then saturated
layer sums          I and Q each added modulo 2^16, with no saturation
butterfly sum       a + b rounded half to even by 2^h, then saturated
butterfly           a - b kept on 17 bits, multiplied by the twiddle, rounded half
difference          to even by 2^(15 + h), then saturated
exact twiddles      for e = 0 and e = 1024 the difference is rounded by 2^h and
                    saturated, and the multiplier is bypassed
upper twiddles      for e of 1024 or more the table value is rotated by j, and the
                    negated sine is saturated
phase rotation      complex product rounded half to even by 2^15, then saturated
=================== =============================================================

The shift h of stage t is bit t - 1 of SHIFT_MASK. Because the layer sums wrap,
the sum of a bin does not depend on the order in which the layers arrive.

3 Tap stream
============

3.1 Pacing and beat order
-------------------------

The design rests on one pacing rule. A(X) denotes the start of the air time of
symbol X, and each symbol is delivered within the symbol period that ends at
A(X). Within a symbol the six beats of one layer and PRB arrive together and
in order, the PRBs of a layer ascend, and layers may interleave at PRB
boundaries. The binding statement is in the interface specification,
section 2.5.

A full-load symbol (four layers on 273 PRBs) is 6,552 beats, which fills
about 17% of a 37,907-cycle period. The block accepts a beat in any cycle,
and ``tap_tready`` is low only while the core domain is in reset.

3.2 Framing
-----------

A fill is framed by the TUSER symbol field and by ``tap_tlast``. A data beat
opens a fill when no fill is open, and a beat with a different symbol field
inside an open fill drops the open symbol, counts it in FRAME_DROPS and opens
a fill for the new one. A lost ``tap_tlast`` therefore cannot merge two
symbols. After a core reset, and after arming takes effect, data beats are
ignored until a new symbol starts.

3.3 Weight records
------------------

A weight record is two weight beats for one chain and PRB pair, layers 0 and
1 in half 0 and layers 2 and 3 in half 1. It is written to bank 0 (``WB0``)
for symbols 0 to 13 and bank 1 (``WB1``) for symbols 14 to 27, when its chain
equals CONTROL.CHAIN and the monitor is arming or armed. Each bank word holds
the four layers of one PRB pair. The fronthaul sends the records of a slot
during the slot before it. A record takes effect for the data beats that
follow its second half.

4 Symbol ring
=============

4.1 Memories
------------

The nine macros are the single-port ASAP7 macros ``fakeram7_256x256`` and
``fakeram_256x128``, with no write mask and a typical-only Liberty view. Any
figure that depends on them is an estimate, and their timing carries a 10%
derate. The macros and their contents are listed below.

=================== =========================== ================================================
Macro               Instances                   Contents
=================== =========================== ================================================
fakeram_256x128     ``WB0``, ``WB1``            weight banks of slots 0 and 1, one PRB pair
                                                of four layers per word
fakeram_256x128     ``TW``                      quarter-wave twiddle table, entry e at word
                                                e[9:2], lane e[1:0]
fakeram7_256x256    ``R0A`` to ``R2B``          three ring slots, slot k on ``RkA`` (bank 0)
                                                and ``RkB`` (bank 1), eight samples per word
=================== =========================== ================================================

Sample n of a slot is lane n[2:0] of word W = n[11:3], in bank parity(W) at
address W[7:0]. Two words whose indices differ in one bit lie in different
banks, so each transform stage with a distance of 8 or more reads both
partners in one cycle. Consecutive fill words do not always alternate banks
(words 1 and 2 are both in bank 1), but the fill needs at most one read and
one write on a bank in any four cycles.

4.2 Slot states
---------------

Each slot moves through the states below in order and then returns to FREE
when it is taken again.

========== ========================================== =================================================
State      Entered                                    Left
========== ========================================== =================================================
FREE       at reset, when a disarm releases a HOLD    when the first data beat of a symbol takes it
           slot, or when a dropped or discarded
           symbol ends
FILL       when a symbol takes the slot               at the ``tap_tlast`` beat; a new symbol that
                                                      drops the fill takes the slot over in FILL
DRAIN      at the ``tap_tlast`` beat                  when the weighting pipeline and the accumulate
                                                      buffer hold nothing of the symbol (7 cycles at
                                                      the least, 41 at most in the bench's runs)
QUEUED     at the end of DRAIN                        when the engine is free and all earlier
                                                      symbols have been transformed
XFORM      at the start of the transform              at the end of the transform
HOLD       at the end of the transform                when a new symbol takes the slot, or on a disarm
========== ========================================== =================================================

The DRAIN state keeps the transform from reading a word before the last
contribution to it is written. Because buffer words carry their slot, the next
symbol can open a fill on the beat after a ``tap_tlast``. Transforms run in
the order of the ``tap_tlast`` beats.

4.3 Written-word maps and allocation
------------------------------------

Each slot has a 512-bit map of the words that the fill has written, cleared in
one cycle when the slot is taken. A word that is not marked reads as zero to
the fill and to transform stage 1. A slot therefore needs no clear pass and
can stay in HOLD until a new symbol needs it.

A fill write is merged into the map of its slot two cycles after the fill
requests it, and the transform does not see a merge that is still pending.
Its first stage-1 map query reads the map four cycles after the slot enters
XFORM (start pulse, engine start, word request, map address). A slot may
therefore enter XFORM at most two cycles before the last fill write of its
symbol. DRAIN keeps the entry after that write.

A new symbol takes the lowest FREE slot, where the slot of the fill that its
first beat drops counts as FREE, or else the oldest HOLD slot that the
playout is neither reading nor needs next. A symbol that finds neither is
dropped whole and counted in SLOT_DROPS. Where it takes the dropped fill's
slot, the accumulate buffer discards the dropped fill's entries, loads,
adds and write-backs in the cycle of the drop, and the grant clears the map
(section 17.1). When a capture ends for any reason, its slots
become ordinary HOLD slots.

5 Transform
===========

Each of the 12 stages is one pass over the slot, and the stages run one after
another with a drain of about 20 cycles between them. Stages 2 to 9 work on
blocks of max(2, ``BUTTERFLIES``) groups, each group being a word and its
partner. The groups of a block share their 8 twiddles, so all butterflies of a
cycle use one twiddle and the single-port table delivers one twiddle per
cycle at most. Stage 1 works on blocks of two words, whose 8 consecutive
twiddles lie in two table words. Stages 10 to 12 pair samples within a word
and use at most four twiddles, which are loaded into registers at the start of
the stage.

The twiddles for e = 0 and e = 1024 are exactly 1 and j and are not read from
the table. Their butterflies (6,142 of 24,576) bypass the multiplier, whose
operands are held. A stage-1 pair whose two words are both unwritten is not
computed, and zeros are written.

5.1 Cycle budget
----------------

A stage has 2,048 butterflies and takes 2,048 / ``BUTTERFLIES`` cycles plus
its drain, and the transform takes 12 times that. The limit is 14,000 cycles
at two butterflies and scales with 2 / ``BUTTERFLIES``. The budget at each
permitted value is given below.

=========== ============ =============== ============== ======== ========
Butterflies Groups per   Cycles per      Transform      Limit    Margin
            block        stage           (estimate)
=========== ============ =============== ============== ======== ========
1           2            2,048 + 20      24,816         28,000   11%
2           2            1,024 + 20      12,528         14,000   11%
3           3            683 + 20        8,436          9,333    10%
4           4            512 + 20        6,384          7,000    9%
=========== ============ =============== ============== ======== ========

These are estimates from the architecture's schedule. At four butterflies a
block of four groups reads four words from each bank and writes four in 8
cycles, which keeps both bank ports busy in each cycle. Blocks smaller than this
would let the twiddle table, not the butterflies, set the time at three and
four butterflies.

6 Playout and trigger
=====================

6.1 Cadence
-----------

The cadence generator adds 6,144 each cycle modulo 53,125 and starts a sample
on each wrap, which yields 122.88 Msps from 1.0625 GHz with no accumulated
error. Samples are 8 or 9 cycles apart. A trigger restarts the cadence, and
the capture then runs for CAPTURE_LENGTH samples across symbol boundaries with
no gap. The prefix (288 samples, or 352 on symbols 0 and 14) is read from the
end of the symbol, and the phase entry of a symbol is sampled at its first
sample.

6.2 Latency
-----------

The trigger-to-first-sample latency is fixed at 9 cycles, port to port,
against the limit of 10. It cannot be pipelined away, because it passes an
SRAM read and the phase rotation. The edges are budgeted as follows, counting
the edge that ends the cycle in which the trigger is presented as edge 1.

====== ===================================================================
Edge   Logic before the edge, and the register it loads
====== ===================================================================
1      trigger registered at the east edge
2      acceptance, slot lookup, prefix subtraction, bit reversal, read
       request register
3      request registered at the ring input
4      port multiplexer to the macro pins, macro read
5      lane select, register beside the macro
6      slot and bank select, operand register of the phase multiplier
7      partial products
8      product sums
9      rounding half to even and saturation, output register driving
       ``ref_data``
====== ===================================================================

The ring answers a read three cycles after the request (edges 3 to 5). The
first outline of this budget placed the macro read and the register beside
the macro on one edge and gave the rounding an edge of its own. The budget
above keeps the total of 9 with the rounding in front of the output
register.

6.3 Trigger window
------------------

The SoC must place triggers inside a window, because the block cannot see
the air-time grid. A trigger for offset o of symbol X comes at
A(X) + T + 8.6466*o cycles, which is the time at which the playout would reach sample o if it had
started at the first prefix sample of X with a delay T. Because the capture
then follows the cadence, it reads each later symbol Y during
[A(Y) + T, A(Y+1) + T) with the same T.

The lower end follows from the transform. Under the pacing rule the transform
of symbol X ends by A(X) + 14,000 * 2 / ``BUTTERFLIES`` cycles, whichever way
the deliveries of X-1 and X fall in their windows, because a transform that
waits for the previous one starts at the latest 14,000 * 2 / ``BUTTERFLIES``
cycles after A(X-1), which is before A(X). A further 32 cycles cover the
drain after the last beat, the move to HOLD and the lookup of the trigger.

The upper end follows from the ring. Symbol Y+3 can open a fill at A(Y+2),
and it needs the slot of Y. The playout must then be reading Y+1, so
T < A(Y+2) - A(Y+1), which is the period of Y+1. T is the same for every
symbol of a capture, and a capture can cross any symbol boundary, so T must
stay below the shortest period, 37,907 cycles. The first plan bounded T by
the period of X+1, which is 38,460 cycles when X+1 is symbol 0 or 14. A
capture from symbol 13 with T = 38,000 is then still reading symbol 14 at
A(16), symbol 17 takes the slot of symbol 16 when it arrives early, because
16 is then neither read nor needed next, and the capture underruns. T therefore runs from 14,000 * 2 / ``BUTTERFLIES`` + 32 up to
37,906 cycles for all symbols. The same bound keeps X in HOLD until the
trigger arrives, because the trigger comes before A(X+2).

The bound leaves no cycle to spare. Because the cadence rounds up, a capture
from offset 0 of symbol 13 or 27 with T = 37,906 reads the first sample of
X+2 at A(X+3), which is the earliest cycle for the first beat of X+4. A first
beat in the cycle in which the playout reads the first sample of a symbol
must therefore find the playout reading that symbol. The design meets this,
and with T = 37,907 that capture underruns (window_late and its trials).

7 Clocks and resets
===================

7.1 Clocks
----------

The two clocks come from one source and are timed together as synchronous
clocks. Their relation is given below.

============ =========== ========== =============================================
Clock        Functional  Shift      Relation
============ =========== ========== =============================================
core_clk     0.941 ns    10 ns      free clock of the core domain
ctrl_clk     1.882 ns    10 ns      core_clk divided by 2, rising edges aligned
============ =========== ========== =============================================

The control tree is balanced to the insertion delay of the core tree. Paths
between the two clocks then see a skew within the 80 ps of the core clock. The
clock uncertainty is 28 ps for setup and 8 ps for hold.

7.2 Resets
----------

Each reset pin goes to a reset synchronizer of its domain. The pin clears the
first two stages at once, and two plain stages follow them, so the ``reset``
that the logic sees is asserted at the second clock edge after the pin falls
and released at the fourth edge after it rises. Assertion is therefore
synchronous as well as release, and the reset needs a running clock to take
effect. All other registers use this ``reset`` or none. Control registers
are reset, and datapath registers are not.

Each root clock-gate enable, including that of the tap input stage, is ORed
with the reset of its domain. A synchronous reset then reaches the gated
regions whatever their state. Every region leaves reset idle.

A core reset alone returns the tap logic, ring, transform and playout to idle
and holds ``tap_tready`` low, while the control registers keep their values.
If CONTROL.ARM is set, arming starts again from its first step. A control
reset alone returns the registers to their defaults, which disarms the
monitor, and the core domain stops as for a disarm. While a domain is in
reset, no port behind it accepts a transfer, and a control access to a
core-side register returns SLVERR. The SRAM contents survive both resets. The
effects at the ports are listed in the interface specification, section 5.

8 Arming and disarming
======================

Setting CONTROL.ARM starts arming. Weight records are accepted at once, and
data beats are ignored until the second slot boundary, so that all the
weights of the first armed slot arrived while arming. The monitor is then
armed (STATUS.ARMED). A core reset while CONTROL.ARM is set restarts arming
in the same way.

Clearing CONTROL.ARM disarms at once. No new fill opens, and an open fill goes
on to its end. Queued and running transforms finish, and a fill or transform
that finishes after the disarm returns its slot to FREE, not HOLD. All HOLD
slots return to FREE, the playout stops, and triggers are refused until the
monitor is armed again.

The tap input stage stays clocked while CONTROL.ARM is set or a fill is open
(section 10.1). Its valid bit is cleared before its clock stops, and a
half-assembled weight record is discarded then. Writes to the twiddle table and to
CONTROL.CHAIN while armed return SLVERR and change nothing. N_RB is sampled at
each fill start and SHIFT_MASK at each transform start.

9 Scan
======

Scan uses 16 chains whose lengths differ by at most 10 flops, shifted at
100 MHz through ``scan_in`` and ``scan_out`` with ``scan_en`` high. The chains
are stitched by location after the first global placement, and their lengths
are known only from that run. A lockup latch is placed wherever a chain passes
from one clock to the other. Each clock gate takes ``scan_en`` on its test
enable to let the gated regions shift.

The flops of both reset synchronizers stay out of the chains. Their first two
stages have an asynchronous clear, which no ASAP7 scan flop offers, and the
plain stages are kept with them so that the reset of the logic stays under
the control of the reset pins during test. These flops are listed with that
reason in the scan report of the layout.

10 Power
========

10.1 Root gates
---------------

Idle means that the monitor is disarmed while the tap keeps streaming, and it
must stay within 15% of full load with the clock tree counted. Gating
therefore acts next to the root. The four root gates and the work that keeps
each enable set are listed below.

============== ===================================== ===================================================
Gate           Region                                Enable set while
============== ===================================== ===================================================
cg_tap_in      tap input stage (about 90 flops)      CONTROL.ARM is set or a fill is open
cg_ingress     rest of u_tap, u_weight, u_fill       the input stage holds a valid beat, a beat or
                                                     write-back is in flight, a buffer entry is still
                                                     aging, a drain is queued, or a weight record is
                                                     half assembled
cg_fft         u_fft                                 a transform is queued or running
cg_play        u_play behind its trigger front end   a playout runs or a trigger is in flight
============== ===================================== ===================================================

An open fill keeps no clock of its own. Between the PRB groups of a sparse
symbol the region's state is held, and the next beat opens the gate again
through the input stage's valid bit. Buffer entries age to saturation before
the gate closes, so that a stop leaves the buffer as a running clock would.

Each enable is a register on the free clock, ORed with the domain reset, and
is set from the remaining work of its region, never from a port. It is set one
cycle before the region needs its clock and stays set for at least one edge
after any pulse or valid output of the region rises, so that the pulse falls
again. A free-clock unit sends a pulse into a gated region only while the
enable register of that region is already set. The separate gate of the input
stage keeps the first beat after a gap from being lost, because its enable
does not depend on the stream.

10.2 Leaf gates and operand isolation
-------------------------------------

Below the root gates, synthesis infers leaf gates from register enables, and
at least 90% of flops must end up behind a gate. Multiplier operands are held
by registers that load only on valid, and an idle multiplier does not toggle.
Each macro's read data is selected next to the macro down to what its
consumer uses, and held while unused. Because leakage counts in all three power
figures, SLVT cells are used only where a path or the clock tree needs
them, within the limit of 28% of cells.

10.3 Partial-load risk
----------------------

Partial load (one layer on 25% of the PRBs) carries 1/16 of the full-load
ingress work, while the transform and the playout do nearly the same work at
both loads. With an ingress share s of full-load standard-cell power, partial
load is 1 - 15s/16 of full load, so s must be at least 26.7% to meet 75%. An
estimate from cell counts and active cycles (87 million ingress cell-cycles of
444 million) puts s near 20%, which would give a partial load of about 82%.
This is the tightest target and the main risk. The measures below lower the
fixed share:

- ``u_fft`` is gated to its running cycles.
- The exact twiddles let a quarter of the butterflies skip the multiplier.
- Stage-1 pairs of unwritten words are skipped.
- Macro read data is selected and held next to each macro.

The three loads are measured from the first synthesized netlist on, and again
on each placed netlist. The design is changed if the estimate holds.

11 Floorplan
============

11.1 Outline and columns
------------------------

The core is about 284 by 189 um, with the long side horizontal. Macro pins lie
on one long edge on M4, and each macro is placed R0 (pins west) or MY (pins
east), in columns of two. The columns from the west are listed below, and
their positions are approximate.

=============== ====================================================================
x (um)          Contents
=============== ====================================================================
0 to 45         tap pins, u_tap, u_weight
45 to 62        ``WB0`` over ``WB1``, pins west
70 to 103       ``R0A`` over ``R0B``, pins east
103 to 174      u_fill, ring multiplexers, u_fft, ``TW`` against the north edge
174 to 207      ``R1A`` over ``R1B``, pins west
207 to 241      ``R2A`` over ``R2B``, pins east, back to back with R1
241 to 284      u_play, trigger and reference pins
=============== ====================================================================

A column of two macros is 168 um tall, which leaves about 21 um of the core
height for routing past it. Columns that stand back to back abut or keep a
blocked gap, because rows narrower than 14 um get no taps. Over R1 and R2,
which stand back to back, M6 is the only horizontal signal layer, so their A
and B macros stand 8.64 um apart and give the wires between the centre and
the east a second channel across them (run record 09). The channel has no
rows, so that no cell's wires take its mouth at R1's pin edge, and a soft
placement blockage keeps 2.16 um more free beside that edge, where every
wire across the wall climbs to M6 (run record 13). u_ctrl and the
clock, reset, control and scan pins lie along the south edge below the central
channel, with ``core_clk`` at the middle of the south edge.

11.2 Pins
---------

The pins are placed by interface on the edges below.

=========== ========================================== ====== ==========
Edge        Interfaces                                 Pins   Edge (um)
=========== ========================================== ====== ==========
west        tap                                        91     189
east        trigger, reference stream                  53     189
south       control, clocks, resets, scan              143    284
north       none                                       0      284
=========== ========================================== ====== ==========

11.3 Routing and power grid
---------------------------

Signals route on M1 to M7. The power grid uses the layers below.

=========== ===========================================================
Layers      Use
=========== ===========================================================
M1, M2      standard-cell rails
M5, M6      straps, which also cross and reach the macros' M4 supply pins;
            M5 every 5.4 um, M6 every 10.8 um, since M6 is the only
            horizontal signal layer over R1 and R2 (run record 13)
M7          straps every 21.6 um, which join M6 to the mesh
M8, M9      mesh that carries only power, with the block's supply pins
            on M9
=========== ===========================================================

The clock tree buffers and clock gates are SLVT (section 12.4). The macros'
clock pins stay off the register tree while it is built. Each macro then gets
a buffered branch of its own from a tap of its tree above the leaf gates, and
is clocked 40 ps before the registers' mean arrival, so that the flops'
clock-to-output covers most of the macro's 50 ps input hold. A branch crosses
no macro and leaves only a buffer input on the tree net that it taps, so that
the registers below the tap keep their arrival. Hold at the macro inputs is
repaired with delay cells whose count is tracked against the cell budget.

12 Sizes and margins
====================

Each figure below is either derived from the requirements or marked as an
estimate from the architecture. Measured figures are given where a run has
replaced an estimate, with the run record that holds them. The
transform time is derived in section 5.1, the trigger-to-sample latency in
section 6.2 and the trigger window in section 6.3.

12.1 Outline
------------

The macros are 33.25 by 84 um (256x256) and 16.72 by 84 um (256x128). The
six ring macros and three 256x128 macros cover 16,758 and 4,213 um2, together
20,971 um2. With about 7,000 um2 of standard cells (an estimate) the placed
area is about 27,970 um2, which at 52% utilization gives a core of about
53,790 um2. An aspect ratio of 1.5:1 then gives a width of
sqrt(1.5 * 53,790) = 284 um and a height of 189 um.

The outline was computed from the synthesized netlist in the same way, and
is now fixed in the layout settings, so that a change of synthesis settings
leaves it in place. The floorplan check fails on a die or core that differs
from it. For the frozen RTL, synthesis gives 9,227.6 um2 of standard cells,
which with the macros makes 30,199.0 um2, so 52% utilization asks for a core
of 58,075 um2. The width sqrt(1.5 * 58,075) = 295.2 um snaps to the 0.432 um
site and M5 pitch as 295.056 um, and the height of 196.7 um snaps to the
2.16 um row and M4 pitch as 196.560 um. The core is then 57,996 um2 at 52.1%
utilization. With a margin of 2.16 um on each side, the die is 299.376 by
200.880 um, or 60,139 um2. The macro columns keep their distances from the
west and east edges, so the central channel takes the extra 11 um.

12.2 Symbol periods and cadence
-------------------------------

A sample lasts 53,125 / 6,144 = 8.6466 core cycles, because 1.0625 GHz over
122.88 Msps reduces to that ratio. A normal symbol of 4,096 + 288 = 4,384
samples lasts 37,906.9 cycles (37,907 rounded), and a long one of 4,448 samples
lasts 38,460.3 cycles (38,460). A half subframe of one long and 13 normal
symbols is 61,440 samples, or 531,250 cycles (0.5 ms), and the mean symbol
period is 37,946 cycles. The transform limit of 14,000 cycles at two
butterflies is 37% of the shortest period.

12.3 Trigger window
-------------------

The window width is 37,906 - (28,000 / ``BUTTERFLIES`` + 32) cycles, which is
9,874 cycles at one butterfly, 23,874 at two, 28,540 at three (lower end
9,366) and 30,874 at four.

12.4 Clock insertion and skew
-----------------------------

The limits are 350 ps of insertion delay and 80 ps of skew on the core clock.
An LVT tree for this size with root and leaf gates is estimated at 367 to
393 ps (about 300 ps for the tree, 56 ps for a root gate and 11 to 37 ps for
leaf gates), which misses the limit. An SLVT tree of buffers and clock gates is
estimated at about 315 ps, a margin of 35 ps. Each root gate is the first cell
of its trunk, and the clock port is at the middle of the south edge. These are
estimates from the architecture.

Of the 941 ps period, 28 ps go to uncertainty, up to 80 ps to skew and about
30 ps to the 5% derate on a 315 ps clock path at launch and capture. About
600 ps of the remainder is planned for logic in each stage, and the rest
covers the flop delays and the derate on the data path. A 16x16 multiply
therefore takes two stages, and wide multiplexers and 12-bit adders take one.

12.5 Port margins
-----------------

Port budgets count from the mean clock arrival at the port registers. The
time left inside the block for each port path, after the external delay and
28 ps of setup uncertainty, is derived below. The reference and tap registers
sit at their edges, and the trigger register sits at the east edge because
its margin is the smallest.

================== ============ =========== ==================
Interface          External     Period      Left in the block
================== ============ =========== ==================
tap, in and out    425 ps       941 ps      488 ps
trigger, in        520 ps       941 ps      393 ps
reference, out     375 ps       941 ps      538 ps
AXI4-Lite          940 ps       1,882 ps    914 ps
================== ============ =========== ==================

12.6 IR drop
------------

Because the block is flat, the whole limit of 3% of the supply per rail belongs to
it. The analysis uses 3.0 mW for each 256x256 macro and 2.0 mW for each
256x128 macro, 24 mW for the nine, with the standard cells at the power of the
full-load run. The densest load is the R1 and R2 pair of columns, which carries
12 mW in about 67 by 168 um, and the M8 and M9 mesh and the M5 straps are
densest over it. The plan shares the limit as 1% for the M8 and M9 mesh, 1%
for the straps and their vias, and 1% for the rails. The standard-cell share
of the current is not known until the first power run.

13 Change 1: refusal cause
==========================

Change 1 adds the read-only REFUSAL register at 0x038 and sets the ID
revision to 1 (interface specification, sections 4.2 and 6). It is made as an
ECO on the routed database of release 1.1, whose RTL, testbench, model and
flow stay as they are. The RTL, model and testbench changes are patches in
``eco/``, applied in name order to a copy under ``build/eco1/src``, and the ECO
stage (``flow/eco1.tcl``) starts from release 1.1's final database.

13.1 Logic
----------

The cause is decoded in ``u_play`` from the terms that the acceptance already
registers in the trigger cycle, so the ``trig_*`` input paths are unchanged.
Not armed and playout running share the acceptance's term, so the armed
state is registered apart. The table below lists the new registers.

=============================== ===== ========== =====================================================
Register                        Bits  Clock      Content
=============================== ===== ========== =====================================================
u_play.trigger_armed_q          1     core_clk   STATUS.ARMED in the trigger cycle
u_play.refusal_cause            3     core_clk   cause code, staged with the refusal pulse
u_play.refusal_symbol           5     core_clk   ``trig_symbol``, staged with the refusal pulse
u_status.last_refusal_cause     3     cg_refusal CAUSE field of REFUSAL
u_status.last_refusal_symbol    5     cg_refusal SYMBOL field of REFUSAL
=============================== ===== ========== =====================================================

REFUSAL is loaded at the edge at which TRIGGER_REFUSALS counts, with the
counter's priority of reset and clear, so a clear removes the refusal from
both or from neither. It has a clock gate of its own, ``cg_refusal``, whose
enable is the core reset, the clear of ERRORS.TRIGGER_REFUSED or a refusal, so
it is clocked for a clear or a reset with no trigger or playout running, and
after the counter has stopped at 65,535. The read multiplexer of ``u_ctrl``
selects REFUSAL as it selects the counters, on a core-to-control path of one
core period. Release 1.1's registers whose next state the patch changes are
the read data bits 0 to 2 and 8 to 12 (ID bit 0, CAUSE and SYMBOL), both read
response bits and both write response bits, since 0x038 is now a mapped
core-side address.

13.2 ECO method
---------------

The patched copy is synthesized with the release's script and constraints.
No tool computes a functional patch, so the ECO stage compares the two
netlists (``flow/eco1_patch.py``). Registers and macros match by name. A gate
of the patched netlist matches a released gate of the same function on the
same inputs, seen through buffers, delay cells, inverter pairs, sizes and
threshold voltages. The cones of the changed and new registers are copied
only where no released gate matches, and released gates that then drive
nothing are removed. Every other released cell keeps its master and place.

Each new register starts at the median place of the released cells that
drive its cone, and each copied gate beside the registers that it feeds. New
cells are legalized into the gaps with every released cell locked. The new
flops are scan flops. The nine in ``u_play`` join core_clk chain 14 and the
eight in ``u_status`` chain 10, each as one run after the chain flop nearest
to them, so no chain changes clock and the chains hold 896 to 905 flops.
Flops clocked by ``core_clk`` in the patched netlist take the leaf net of the
nearest released register of the same clock. ``cg_refusal`` takes the net
above its leaf buffer, so that its registers arrive with the leaf's.

Only nets whose pins changed are routed anew. Timing and hold are then
repaired on extracted parasitics in up to four rounds of repair and routing.
A released path below 80 ps of setup that took a load of the patch gets a
buffer at its driver for the new loads alone, and a hold endpoint below 8 ps
gets a delay cell. Repairs size and buffer the new cells only. Fill, the
netlist, parasitics and the GDS are then written again. The M8 and M9
supply layers are not touched.

13.3 Budgets and targets
------------------------

The plan's budget was about 20 flops and under 300 gates. The patch adds 17
flops, one clock gate and 244 gates, and removes 110 gates of the replaced
cones. The ECO's own targets in its sign-off configuration follow from these
counts, as the table below gives.

================ ======= =====================================================
Figure           Bound   Derivation
================ ======= =====================================================
cells_added      420     244 gates, 17 flops and the gate, 139 spare cells, and
                         up to 19 isolation, delay or repair cells
cells_removed    110     the gates of the replaced cones
cells_moved      0       released cells are locked during legalization
cells_resized    0       repairs size the new cells only
nets_rerouted    1,000   about 730 nets whose pins changed, and up to 270
                         neighbours that the router takes up around them
================ ======= =====================================================

The frozen table of the configuration lists each removed cell under the
register whose old cone it belonged to, and the new registers, the gate and
the spare flops as added clock sinks. ``flow/eco1_frozen.py`` writes that list
from the ECO's patch report, and the ECO's checks fail when the committed list
differs.

13.4 Spare cells
----------------

Spare cells are placed with change 1, while the base layers are open, so that
a later fix can be made in the metal layers alone. Every input is tied low
through a TIELOx1 of its cluster, one for every 12 pins, so that every gate
output is constant. The flops are clocked by the leaf net of the nearest
core_clk register, so that they are timed like every register and a metal fix
reconnects only their data pins. Each of the five clusters holds the LVT
cells in the table below, the gates that a metal fix of control and address
logic most often needs.

=================================== ========== ==================================================
Cells                               Each       Use in a fix
=================================== ========== ==================================================
INVx1                               4          a polarity, the select of a multiplexer
NAND2x1, NOR2x1, AOI21x1, OAI21x1   3, 3, 2, 2 a term added to or taken from a condition
XOR2x2, XNOR2x2                     1, 1       a bit of a comparison
AO22x1                              2          a 2:1 multiplexer, which ASAP7 has no cell for
BUFx2                               2          a late or weakly driven signal
SDFHx1, the placed scan flop        4 or 2     a state bit, which can also join a scan chain
=================================== ========== ==================================================

The 20 gates of a cluster cover two fixes of three to six gates. Four flops
sit in ctrl and play, where a control register or the trigger acceptance is
the likeliest to need a state bit. The five clusters add 139 cells, 25 of
them ties.

Each cluster stands at the centre of the 20 um square that holds the most
registers of its modules, the wide data stores left out (phase and twiddle
tables, the ring's map, held and write data, the fill entries). The ring
cluster stands 8.64 um west and 4.32 um south of its square, off an M4 and M7
peak. The table below gives the survey of release 1.1's database
(``make eco1-survey``): cells within 20 um by module, utilization and free
sites of the 20 um square, and the usage of the gcells within 5 um as a share
of their tracks, after a global route of the final placement with the route
stage's layer adjustments.

================== ================ =================================== ===== ====== === === === === === ===
Cluster            Centre (um)      Logic within 20 um (cells)          Util. Free   M2  M3  M4  M5  M6  M7
================== ================ =================================== ===== ====== === === === === === ===
ctrl               (234.36, 9.72)   u_play 529, u_fft 501, u_status 444 49.1% 12,257 64% 44% 59% 38% 44% 38%
play               (290.52, 61.56)  u_play 1,567, u_ctrl 301            52.7% 10,825 63% 45% 44% 40% 25% 45%
ring               (147.96, 11.88)  u_fft 1,311, u_fill 545, u_ring 452 46.3% 14,533 62% 46% 60% 44% 49% 50%
tap                (35.64, 139.32)  u_weight 1,485, u_tap 376           48.8% 13,580 59% 44% 44% 46% 30% 49%
fill               (68.04, 18.36)   u_fill 1,566, u_fft 451             49.8% 13,572 60% 50% 64% 44% 50% 47%
outside the macros                                                      36.5%        56% 48% 51% 49% 40% 54%
================== ================ =================================== ===== ====== === === === === === ===

No layer around a cluster is more than 13 points above the mean outside the
macros (M4 at fill). The full gcells near a cluster are one column of M7 or
one row of M6 under a power strap, and at most five others on M2 to M4. Every
cluster fits within 2.0 um of its centre, and the nearest to the tightest
gcells of release 1.1 (119% over R2B below the ring channel) is play, 67 um
away. The ECO stage prints the same figures for each cluster after the
patch, from the router's grid of its own session.

14 Change 2: power and area recovery
====================================

Change 2 implements release 1.2's logic afresh at release 1.2's floorplan
and spends power and area only where a report shows the need. The sources
are change 1's patched copy, the testbench of release 1.2 is kept as it is,
and the outline, pins, macro places, power grid, clocks, modes, constraints
and port budgets stay as released. The new implementation is built in
``build/lp`` by the release's stage scripts with the settings of
``flow/settings_lp.tcl`` over the release's, so that release 1.1's database
and release 1.2's ECO still rebuild byte for byte. Its sign-off
configuration, ``signoff/hanley_ref_lp.toml``, compares ports, pins, pin
order, outline and the M8 and M9 layers with release 1.2's final DEF.

14.1 Release 1.2 by measure
---------------------------

The analyses of ``flow/analysis.mk`` were run on release 1.2's layout
(run 68) with the power runs of its own checks. At full load the standard
cells take 16.76 mW at the typical corner, of which the clock group takes
8.04 mW, the registers 3.86 mW and the other logic 4.86 mW. The table below
splits the clock group by the region below each root gate. Wire is the part
of the clock cells' switching power that charges wire capacitance.

============== ======= ========== =========== ======= =======
Region (mW)    Root    Buffers    Leaf gates  Wire    Total
============== ======= ========== =========== ======= =======
cg_ingress     0.004   1.636      0.430       0.239   2.308
cg_fft         0.002   1.352      0.350       0.234   1.938
cg_ring        0.004   1.540      0.420       0.308   2.272
cg_play        0.003   0.199      0.036       0.036   0.274
cg_tap_in      0.003   0.080      0.014       0.030   0.127
ctrl_clk       --      0.278      0.049       0.054   0.381
macro branches --      0.309      --          0.090   0.399
core_clk trunk --      0.252      0.006       0.084   0.342
============== ======= ========== =========== ======= =======

Every one of the 3,920 clock cells is SLVT. Of the 1,650 leaf gates, 1,599
drive a single BUFx16f, which drives the gate's eight or nine registers, so
1,618 BUFx16f take most of the buffers' 5.6 mW. On the same database, with
the same activity, sizing every BUFx16f and BUFx12f of the trees down to
BUFx4 took the clock group from 8.04 to 6.55 mW, every clock cell in LVT
then took it to 5.39 mW, and every other SLVT cell in LVT took the cells'
total down by a further 0.21 mW. These changes were made in the timer
alone, without timing, and bound what each measure can give.

The SLVT share rose from 11.0% after synthesis to 16.1% through the tree
stage (2,264 SLVT clock cells and 1,776 threshold changes to SLVT) and the
route stage (2,161 more), while the repairs at detailed placement changed
1,542 cells to LVT and 477 to SLVT. Of the 2,189 delay cells, 814 serve scan
shift paths, 748 the registers of cg_ring and 263 the ports, and 2,184 of
them come from the tree stage. Over the 100 worst setup endpoints at SS, the
flow's extracted slack lies 2.0 to 14.1 ps (median 6.2 ps) under the
sign-off's. Over the 100 worst hold endpoints at FF it lies between 1.1 ps
under and 3.8 ps over the sign-off's.

14.2 Measures
-------------

Each measure below answers a cause of section 14.1. The savings are those
expected at full load from the bounds above.

================================ ====================================== =================
Measure                          Figure moved                           Expected saving
================================ ====================================== =================
Leaf gates ICGx3, each driving   leaf buffers (up to 1,600 fewer        1.5 mW or more
its registers itself             BUFx16f), clock buffers' power
Leaf gates LVT, a whole level    leaf gates' internal power and         0.6 to 0.8 mW
across both trees                leakage, SLVT share
Setup margin 0 ps at detailed    cells sized or changed in threshold    about 0.1 mW,
placement, tree and route stages by each repair                         area
Flavour recovery on the routed   SLVT logic cells, leakage              about 0.15 mW,
database                                                                SLVT share
Scan groups ordered by arrival   delay cells on shift paths             about 0.05 mW
Functional hold: no new clock    delay cells against clock cells        none; no cost
cells (PR-4)
================================ ====================================== =================

Together they are expected to take the standard cells from 16.76 mW to about
14.0 mW, 84% of release 1.2's figure, against the target of 95%. The root
gates and their places stay, so the idle figure keeps its tree.

The tree buffers of both trees and the macro branches stay SLVT, a whole
level, and the leaf gates of both trees are LVT, a whole level. The
branches' model of arrival, measured on SLVT buffers, then still holds.
Taps of the macro branches are chosen 10 ps ahead of the target, which
delay buffers make up. With the leaf buffers gone the registers are
reached earlier, and R2A, the macro farthest from the root gates, could
not be clocked 40 ps ahead of them from any tap, so the macros' lead is
35 ps in this implementation. Skew, insertion, the control tree's balance
and the macros' lead are checked at SS and FF (``make check-clock`` and
``make check-clock-fast``).

South of the R1 and R2 wall the east-west wires of the south half pass
through one strip, and beside R1's pin edge they climb to M6 to cross the
wall. The new placement put one or two gcell edges there one track over
capacity, so global placement keeps the cells in the strip below 35% of its
rows, with a partial blockage that is removed once the cells are placed.
Thinner placement over a wider area also cleared the edges, but pushed
cells far from their nets, for 9% more wire and 5.7% of the die above 100%
of what detailed routing can fill (run record 17, section 4). The pins are
placed from a table of release 1.2's pin shapes (``flow/pin_places.py``).

Scan groups are ordered by clock arrival in windows of eight leaf groups
of a chain's clock part, from the latest-clocked to the earliest, and a
window keeps its stitched order where the new order lengthens the walk by
more than its widest group's span. Chain membership, lengths, the lockup
latch and the leaf grouping stay as released. Where the latest group of
a chain's first window is clocked after the mean register arrival, from
which the ``scan_in`` budget counts, the window's earliest group leads the
chain instead (PR-1). A chain's last group stays the stitched one, which
lies nearest its ``scan_out`` pin: with a far group last, the hand-off
model's clock-to-output of ``scan_out[15]`` lay 5.7 ps from flat timing
(run 113). The target met was fewer than 813 delay cells on shift paths.
The figure of 719 is the count of the release layout (run 114), recorded
after that run, and not a bound set before it. That layout left no gcell
edge over capacity and kept sign-off hold at FF at 9.0 ps. The trial before
it gave 726 (run 113), windows of four gave 896 (run 98), and release 1.2
has 814.

14.3 Margins
------------

Since the flow's extracted setup slack lies at least 2.0 ps under the
sign-off's on the worst paths, the repairs at detailed placement, at the
tree stage and after global routing aim at 0 ps, with the placement density
kept at 0.50. The power recovery at the ECO stage swaps SLVT cells whose
output has more than 15 ps of setup slack to LVT, in batches of 200, most
slack first, and takes back any batch that leaves a path below 5 ps in the
route stage's extraction. A recovery to 0 ps left eight endpoints at up to
-2.9 ps once the ECO stage's delay cells and branch sizes were routed and
extracted again (run 70), so the margin is 5 ps. Flavour swaps keep their
pins and wires. ``repair_timing -recover_power`` sized 5,700 cells at once,
fell below its margin and took all of them back (run 69), so it is not used.

Hold at FF must stay at 6.7 ps or more at sign-off. On release 1.2 the
flow read hold at FF up to 3.8 ps better than the sign-off, but on the new
layout, where the leaf gates drive their registers over longer leaf wires,
up to 9.2 ps better, and the first layout kept 11 ps in the flow and 4.4 ps
at sign-off (run 98). The flow's extraction gives about 10% more
capacitance than the sign-off's extraction by OpenROAD with the same rules.
The ECO stage therefore times the fast corner on OpenROAD's extraction of
the routed DEF (``flow/extract.tcl``), which gave the sign-off's three worst
FF hold figures of run 98 within 0.1 ps, and the slow corner on the flow's
own, which reads setup under the sign-off. Its own changes then cost up to
0.7 ps (runs 99 and 100), so it repairs hold to 9 ps at both corners.
Paths from input ports read hold at FF up to 4.7 ps better in the flow than
at sign-off (runs 111 and 113), since their budgets count from one register
chosen for both corners at once, where the sign-off takes a register at
each corner's own mean arrival; at FF they are repaired to 14 ps.

14.4 Outcome
------------

The release run of the chosen layout (run 114, run record 18) measured the
standard cells at 14.97 mW at full load, 89.3% of release 1.2's figure,
against the expected 84%. The clock group fell from 8.04 to 6.62 mW, the
logic from 4.86 to 4.58 mW and the registers from 3.86 to 3.76 mW. Cell
area fell from 11,825 to 11,526 um2 and the SLVT share from 16.1% to 2.9%;
setup at SS fell from +90.6 to +8.1 ps, and hold at FF rose from +6.7 to
+9.0 ps. Delay cells on shift paths fell from 814 to 719, while those at
R1's inputs rose by 340, so the delay cells rose from 2,189 to 2,498 in
all.

15 Change 3: metal-only revision
================================

Change 3 adds the event bit ERRORS.DONE and sets the ID revision to 2
(interface specification, sections 4.3 and 6). After asking the SoC for a
capture, firmware sees STATUS.PLAYING only while the capture runs, which a
poll can miss on a short capture, and a refused trigger leaves PLAYING clear
just as a finished capture does. DONE tells firmware that the capture it
asked for has delivered its last sample.

The change is made in the metal layers alone, on release 1.3's routed
database and with its spare cells, so that the procedure of the integration
notes, section 11.2, is tried on the block before an SoC relies on it.
No cell is added, removed, moved, resized or changed in threshold flavour,
and the fill stays. The RTL, model and testbench changes are patches in
``eco/`` over change 1's, applied in name order to a copy under
``build/eco2/src``, so that release 1.1, release 1.2's ECO and release 1.3
still rebuild as they are. Release 1.3 stays the signed-off release until
change 3 meets the targets of section 15.4.

15.1 Function
-------------

The two registers that change are listed below.

======= ========== ====== ============ ==========================================
Address Register   Access Reset        Change
======= ========== ====== ============ ==========================================
0x000   ID         RO     0x48520102   revision 2 in bits 7:0, where release
                                       1.3 reads 0x48520101
0x00C   ERRORS     RW1C   0x00000000   bit 4 DONE added, bits 3:0 as before
======= ========== ====== ============ ==========================================

DONE is an event bit without a counter. It is set at the core clock edge at
which a capture that delivered its last sample ends, which is the edge at
which STATUS.PLAYING clears. Writing 1 to it clears it, and so does a core
reset. A capture ended by an underrun or a disarm does not set it. Like the
rest of ERRORS it is a core-side resource, so a control reset alone keeps it.
A clear in the cycle of the setting edge follows the rule of the other
ERRORS bits, and the event may or may not remain. The testbench tests both
outcomes. Every other register, port, mode and timing of release 1.3 stays
as it is.

The trigger for which both not armed and playout running hold has had no
test so far. It gets one in this change, and the model gives it outcome
code 1, the lowest code that holds.

15.2 Logic
----------

The set term is decoded in ``u_play`` from signals that release 1.3
already has, and DONE is the only new register, as the table below gives.

=================== ===== ======== ==============================================
Signal              Bits  Clock    Function
=================== ===== ======== ==============================================
u_play.capture_done 1     --       PLAYING's register set, its next state clear,
                                   ARM set and the underrun pulse clear
u_ctrl.done_clear   1     --       a committed write to ERRORS with bit 4 of its
                                   write data set, outside a control reset
                                   (section 17.1)
u_status.done       1     core_clk cleared by a core reset or ``done_clear``,
                                   else set by ``capture_done``, else held
=================== ===== ======== ==============================================

``capture_done`` is high in the cycle before PLAYING clears, so DONE is set
at the same edge. A capture that an underrun ends has the underrun pulse
high in that cycle. A disarm that the core sees in the cycle in which the
last sample is on ``ref_data``, or in the cycle after, ends the capture as a
disarm, and DONE stays clear.

``done_clear`` is combinational in ``u_ctrl``. Since ``ctrl_clk`` is
``core_clk`` divided by two with aligned edges, it lasts one control cycle,
and DONE takes it at both core edges of that cycle. Its path from the
control registers to DONE, and DONE's path through the read multiplexer to
``axil_rdata``, are timed over one core period, as the other paths between
the two clocks are. The read of ERRORS returns DONE in bit 4, and the ID
constant becomes 0x48520102, so read data bits 0, 1 and 4 change their
next state.

15.3 Method
-----------

The patched copy is synthesized with the release's script and constraints,
which gives the new register and the changed cones. A scripted stage, built
in ``build/eco2/``, starts from release 1.3's final database and maps them
onto named spares of release 1.3's ``ctrl`` cluster, centred at (277.56,
7.56) um, and onto new connections of existing gates, as the table below
gives.

=============================== ================================================
Term                            Cells used
=============================== ================================================
DONE                            one spare SDFHx1
set term (``capture_done``)     one INVx1, two NOR2x1 and one NAND2x1
hold term and core reset        two NAND2x1
write clear (``done_clear``)    one OAI21x1 with its A pins joined, which is a
                                NAND2, one INVx1 and one NOR2x1, for the
                                ERRORS address and write data bit 4
DONE's next state               one AOI21x1, which takes the write commit last
read data bit 4                 one OAI21x1, adding ERRORS selected and DONE to
                                the bit's multiplexer
read data bit 1                 one AO22x1, adding the ID select
read data bit 0                 no cell: one input pin of its OR gate moves
                                from the ID select onto another input's net
=============================== ================================================

SDFHx1 has no reset or enable pin, so the core reset enters through D and
the hold term is in D, and equivalence proves the flop as a register with
an enable. The spare is already clocked by ``clknet_leaf_18_core_clk``, an
ungated leaf, so no clock gate can miss an event. The leaf's slew and skew
and the slack of every tapped net are measured on release 1.3's layout
before the script is committed.

On release 1.3's layout (run 114) the read multiplexer and the
``axil_rdata`` registers lie at x 264 to 276 um and y 2 to 11 um, beside the
cluster, while the read data's port pins lie elsewhere on the south edge.
The write data register of bit 4 lies at (160.4, 3.5) um, so one new route
of about 120 um runs along the strip south of the R1 and R2 wall, where the
tightest gcells are. The write commit's AND3 with the ERRORS address, at
(260.9, 7.0) um, reaches DONE 21 ps late over the core period (a trial
route of the first mapping), so the commit is taken from its buffered net
before the AND3 and the address and data are combined early. A fix that cannot route there without moving a cell
stops the method, and its run record says so.

DONE joins ``core_clk`` chain 14, of 897 flops, through its SI and SE pins,
at a place where the clock arrivals before and after it need no delay cell.
Chain 14 is the only chain of 897 ``core_clk`` flops that passes the
cluster, so a second spare flop would have made a chain of 899. Chain 14
then holds 898 flops and no longer inverts, and the longest chain stays at
898 flops. The new length and inversion go into the integration notes and
the scan data of the hand-off.

Only nets whose pins changed are rerouted, and any net that detailed
routing must rip up is listed. No repair may add a cell, so setup and hold
are met by routing and the choice of spares. The final netlist is proved
equal to the patched RTL, and the GDS is compared with release 1.3's layer
by layer, where only metal and via layers may differ.

15.4 Budgets and targets
------------------------

The targets below are set in ``signoff/hanley_ref_eco2.toml``, whose frozen
table compares base_layers, ports, pins, pin order, outline and the M8 and
M9 layers with release 1.3's final DEF, with no exceptions, or are measured
by release 1.3's own checks on the new layout.

================================== ============== ==================================
Figure                             Bound          Reason
================================== ============== ==================================
sign-off of ``hanley_ref_eco2``    SIGNOFF PASS   frozen table included
setup and hold, every corner       >= 0
hold at FF, func                   >= +6.7 ps     release 1.2's figure, for the
                                                  top's flat timing
setup slack of a path through a    about 40 ps    one added load cost 36 ps of
tapped released net, SS            or more        setup in change 1 (run record 15,
                                                  run 67), and release 1.3 has
                                                  +8.1 ps
cells added, removed, moved,       0              metal only
resized
standard-cell area                 11,525.8 um2   release 1.3's, since no cell
                                                  changes
own checks of release 1.3          pass           on the new layout, each with its
                                                  bad inputs
spare survey                       recorded       spares used and left in each
                                                  cluster after the change
================================== ============== ==================================

Power, the SLVT share, skew, insertion and the macros' lead are recorded
beside release 1.3's figures. A target that three well-founded attempts
miss stays open, with its figure and cause, and release 1.4 is then not
signed off. Release 1.3 stays the signed-off release.

16 Change 4: compact derivative
===============================

Release 2.0 is a new implementation of release 1.4's logic in the SoC's
cost-down slot, a die of at most 240.000 by 200.880 um with the same
ports and the same pins on the same edges in the same order. The function,
clocks, modes, constraints, port budgets and every limit of the block but
the die area stay, and so do the macros' orientations, the power grid's
layers and pitches and the 16 scan chains. The slot replaces the 1.5:1
aspect and the 52% starting utilization of section 12.1 for the derivative
only. Release 1.4 keeps them and stays buildable (``make signoff-r14``).
The derivative is built by ``make compact`` in ``build/compact/`` with the
settings of ``flow/settings_compact.tcl`` over release 1.3's, starting from
change 3's synthesis.

16.1 Outline
------------

The core is 4,364 sites wide, the widest that fits the slot with the
2.16 um margin, and keeps the block's height.

============================ ===================== =====================
Figure                       Release 1.4           Derivative
============================ ===================== =====================
die                          299.376 x 200.880 um  239.976 x 200.880 um
die area                     60,138.7 um2          48,206.4 um2
core                         295.056 x 196.560 um  235.656 x 196.560 um
core aspect                  1.501                 1.199
starting utilization         52.0% (frozen RTL)    65.2%
rows after halos and cuts    32,805.2 um2          22,548.6 um2
routed cells in the rows     35.1%                 about 51%
============================ ===================== =====================

The starting utilization counts change 3's synthesized cells (9,218.8 um2)
and the macros (20,971.4 um2). The rows are those of the floorplan stage,
after the macro halos, the cut across the ring channel and the narrow
pieces without taps. The derivative's floorplan check holds the die within
the slot, the core to 235.656 by 196.560 um at an aspect of 1.199, and the
utilization of cells and macros in the core to 62% to 76%, from the placed
netlist to the routed one with room for repair.

16.2 Units and their connections
--------------------------------

``make compact-budget`` reads release 1.4's final DEF and gives the
standard-cell area of each unit. Cells that synthesis and repair left
unnamed go to the unit of most of their neighbours on nets of up to 24 pins.

=============== ========= ============ =====
Unit            Cells     Area (um2)   Share
=============== ========= ============ =====
u_fft           19,800    3,310.4      28.7%
u_ring          15,817    2,814.4      24.4%
u_fill          11,459    2,032.1      17.6%
u_weight        5,772     880.5        7.6%
clock tree      3,199     839.1        7.3%
u_ctrl          4,489     729.0        6.3%
u_play          3,634     534.3        4.6%
u_tap           1,525     208.6        1.8%
u_status        487       69.9         0.6%
spare cells     139       15.7         0.1%
unattributed    564       91.7         0.8%
=============== ========= ============ =====

Each ring macro has 522 nets to ``u_ring``, the weight banks 141 and 172
to ``u_weight`` and 133 and 134 to ``u_tap``, and TW 128 to ``u_fft`` and
138 to ``u_ctrl``. The tap pins have 90 nets to ``u_tap``, the trigger and
reference pins 52 to ``u_play``, and the control pins 106 to ``u_ctrl``.
Every other pair has none. The pin groups thus set the west and east
columns' contents, and the ring multiplexers, with three times 1,044 nets
to the ring macros, set the centre's.

16.3 Columns
------------

The columns keep release 1.4's order, since the ring's three macros all
face the ring multiplexers and no other order puts more than two pin edges
against them. The logic columns were filled very unevenly in release 1.4,
as the table below shows, so they are not shrunk in proportion.

==================== ============================ ============================
Column               Release 1.4: width, cells    Derivative: width, rows
                     in rows
==================== ============================ ============================
west of WB           45.0 um, 25.2%               18.0 um, 3,166 um2
WB to R0             8.28 um, blocked             0 (abutted)
R0 to R1             82.3 um, 46.9%               75.2 um, 12,201 um2
east of R2           43.0 um, 28.6%               26.0 um, 4,719 um2
south of the wall    19.92 um, 19.8%              19.92 um, 1,167 um2
south of WB and R0   28.13 um, 31.9%              28.13 um, 1,295 um2
==================== ============================ ============================

The moves, each with what it gains:

- WB and R0 stand back to back, which frees the blocked 8.28 um gap and
  the halos on both sides of it, about 2,000 um2 of rows in all.
- The west column loses 27 um. It held 2,132 um2 of cells, mostly
  ``u_weight`` and ``u_ring``'s written-word maps, at 25% of its rows.
- The east column loses 17 um. It holds ``u_play``, much of ``u_ctrl`` and
  R2's 1,044 pin wires. With 22 um on each side, two gcell edges stayed
  over capacity, and R2's pin edge used 84 to 93% of its vertical tracks;
  26 um east and 18 um west left none (run record 21, runs 119 and 120).
- The centre loses 7.1 um and keeps TW against the north edge. A 256x128
  macro is 84 um tall and fits no strip in R0 or MY, so TW cannot move
  south of the others.

16.4 Crossings of the R1 and R2 wall
------------------------------------

In release 1.4, 1,113 nets have pins on both sides of the R1 and R2 wall.
Over the macros, M6 is the only horizontal signal layer. The derivative
keeps the block's height, so the wall and its track supply stay, and the
crossings stay with the column order.

======================== ========== ======================================
Way across               Nets       Horizontal tracks
======================== ========== ======================================
M6 over the macros       690        2,625 over 168 um, less the straps
ring channel (8.64 um)   147        224 M2, 180 M4, 135 M6
south strip (19.92 um)   258        about 510 M2, 415 M4, 310 M6, shared
                                    with the strip's cells
======================== ========== ======================================

The remaining 18 nets cross in the top margin. The supply holds the
demand, but the wires that climb to M6 meet R1's pin wires at R1's pin
edge, and those that take the channel meet there at its west mouth.

16.5 Local density and placement
--------------------------------

The cells south of the wall stay below 35% of the strip's rows, as in
release 1.3, and the soft keep-out beside R1's pin edge stays 2.16 um
wide. The west mouth of the ring channel, 12 um west of R1's halo and 6 um
beyond the channel to north and south, is kept below 30%: without it, two
gcell edges went over capacity there, 5 to 11 um from R1's halo, and two
more at R1's pin edge after repair (run 123). Global placement asks for a density of 0.50; the placer raises it
to the least that fits, 0.52, since the cells fill 47 to 49% of the free rows at
placement. Release 1.2's 0.60 overflowed at the ring multiplexers and at
R1's pin edge, so no higher density is asked for.

16.6 Pins
---------

The west pins keep release 1.3's places. The east pins keep their heights
on the new east edge. The south pins move 29.760 um west along the edge,
in their order and at their pitch, which puts ``core_clk``'s centre at
119.964 um, 0.024 um from the middle of the south edge on an M5 track. The
frozen table of ``signoff/hanley_ref_compact.toml`` compares ports and
pin order with release 1.3's final DEF, and the derivative's floorplan
check compares every west and east pin centre with release 1.3's.

16.7 Clock, hold and power
--------------------------

The trees keep release 1.3's structure. Each macro's branch aims at the
arrival of the registers that launch into that macro, in place of the mean
of all registers: with L_ss and L_ff the launchers' mean arrivals and r
the ratio of the fast to the slow mean register arrival, the target at SS
is min(L_ss, L_ff / r) less the lead, so that the macro leads its own
launchers by the lead at SS and by the lead times r at FF. The counts of
delay cells at each macro are given beside release 1.3's.

The figures expected before the power and drop of the derivative were
read are below. The global routes of the first trials gave 1.12 to 1.19
million um of wire against release 1.3's 1.16 million, since the shorter
spans are spent on detours around the denser centre.

================================= ============== ===========================
Figure                            Release 1.4    Expected
================================= ============== ===========================
standard-cell power, full load    14.968 mW      14.6 to 15.2 mW: wire about
                                                 unchanged, fewer macro delay
                                                 cells, less power recovery
static IR drop, worse rail        1.17%          1.5 to 1.7%: the same power
                                                 on 80% of the area
core_clk insertion, SS            263.0 ps       250 to 265 ps: trunks up to
                                                 59 um shorter
================================= ============== ===========================

16.8 Targets
------------

The targets are set in ``signoff/hanley_ref_compact.toml``, which includes
the locked limits with the die area at most 48,212 um2, or are measured by
release 1.3's own checks on the derivative's layout (``make
compact-checks``), each with its bad inputs (``make compact-check-fails``).

================================== ============== ==================================
Figure                             Bound          Reason
================================== ============== ==================================
sign-off of ``hanley_ref_compact`` SIGNOFF PASS   frozen ports and pin order
die                                <= 240.000 x   the slot; own floorplan check
                                   200.880 um
west and east pin centres          release 1.3's  own floorplan check
setup and hold, every corner       >= 0           5% OCV
hold at FF, func                   >= +6.7 ps     release 1.2's figure
standard-cell power, full load,    <= 15.142 mW   102% of release 1.4's
sign-off                                          14.845 mW
standard-cell power, full load,    <= 15.267 mW   102% of release 1.4's
own power check                                   14.968 mW
global-route overflow              0 edges        after the first route and
                                                  after repair
detailed routing                   no violation
every other target of the block    as section 12  SLVT, skew, insertion, idle,
                                                  partial load, gating, latency,
                                                  IR drop, chains
================================== ============== ==================================

Cell area, SLVT share, delay cells by class and at each macro, wire length,
the fresh global route, skew, insertion and the macros' lead are recorded
beside release 1.4's. A target that three well-founded attempts miss stays
in ``signoff/pending`` and the README with its figure and cause, and
release 2.0 is then not signed off.

17 Change 5: logic repairs
==========================

Change 5 repairs three faults of release 1.4's logic, each at its cause,
and keeps every other function, register, port and timing of release 1.4.
The RTL, model and testbench changes are patches in ``eco/`` over change
3's, applied in name order to a copy under ``build/repair/src``, so that the
earlier releases still rebuild as they are.

17.1 Faults and repairs
-----------------------

The faults, their causes and the repairs are listed below. Each is caught
by a case of the patched testbench that fails on release 1.4's RTL
(``make repair-faults``) and passes on the repaired RTL.

============================= ================================== ==================================
Fault                         Cause                              Repair
============================= ================================== ==================================
A new symbol that drops an    ``u_ring`` chooses the slot in the ``u_fill`` gives the ring the slot
open fill cannot take that    cycle of the first beat, when the  of the fill that the beat drops,
fill's slot (interface        dropped fill is still in FILL: its one cycle ahead of the drop, and
specification, sections 3.3   end comes two cycles later and its the ring counts it as free. In the
and 3.4). The symbol takes a  slot stays in DRAIN until its      cycle of the drop ``u_fill``
held symbol or none, and a    entries have drained               discards every entry, load, add and
capture then underruns                                           write-back of the dropped fill, and
                                                                 the ring takes none of its writes
                                                                 in the cycle of the grant and the
                                                                 next. The slot stays in FILL, is
                                                                 neither ended nor drained, and its
                                                                 map is cleared by the grant.
A fill can take N_RB from two ``u_tap.nrb_offset`` (6 * N_RB) is The offset is computed from N_RB
cycles (section 3.4)          a register loaded from N_RB in     in the same cycle, so that the PRB
                              every cycle, so it follows a new   limit and the bin offset of a fill
                              N_RB one cycle after the PRB limit come from one value.
                              and ``open_nrb`` do
DONE is cleared by a write    ``u_ctrl.done_clear`` is           ``done_clear`` is gated with the
that a control reset cancels  combinational from the write       control reset. The twiddle staging
(sections 5 and 6)            commit, which is still high in the lanes, the only other effect of a
                              first control cycle of the reset,  write that had no reset priority,
                              while every registered effect of   are gated the same way.
                              the write takes the reset first
============================= ================================== ==================================

The cases are in the runs ingress_review, stream_rules and ctrl_reset.
Two further ingress_review cases hand on the slots of dropped fills that
hold accumulate entries 0 to 5 and 6 to 9, with the new symbol captured
whole, so that the discard of each entry is seen; the sign-off's mutant
draw had left the discard of entry 8 alive without them.

The other values that the core derives from a control register were read
for the same skew. ``capture_length_q`` and the SHIFT_MASK sample are used
alone, without the register they copy, and the phase table is read through
its own lookup, so none of them can meet an older copy of itself.

The slot repair changes no port timing that section 4 gives. A first data
beat still takes its slot two cycles after it is accepted, and the handed
slot keeps the FILL state, so STATUS.BUSY stays set across the drop. The
N_RB repair removes 11 registers and the slot repair adds 3, which mark the
slots handed on in the previous cycle.

17.2 Method
-----------

The slot repair needs a discard mask over the ten entries of the accumulate
buffer and new terms in the load and add pipelines, the write-back choice
and the ring's write path, far more than the spare cells of release 1.4's
clusters hold. The repaired logic is therefore implemented afresh with
release 1.3's flow, settings and floorplan (``flow/settings_lp.tcl``) in
``build/repair``, from its own synthesis with the release's script and
constraints. The outline, pins, pin order and the M8 and M9 supply mesh are
release 1.3's, which release 1.4 kept, so the SoC's floorplan and pin plan
stay as they are. Scan chains, spares and the clock trees are rebuilt by the
flow, and their figures go into the integration notes.

The ECO stages of changes 1 and 3 (``flow/eco1*.tcl``, ``flow/eco2*.tcl``
and their make targets) are not needed for release 1.5 and are no longer run
by ``make signoff`` or CI. Their patches stay in ``eco/``, since the repaired
copy is built on them.

17.3 Targets
------------

The targets are set in ``signoff/hanley_ref_repair.toml``, which includes
change 3's locked limits (the block's figures) and freezes the ports, pins,
pin order, outline and the M8 and M9 layers against release 1.3's final DEF,
or are measured by release 1.3's own checks on the new layout (``make
repair-checks``), each with its bad inputs (``make repair-check-fails``).

================================== ============== ==================================
Figure                             Bound          Reason
================================== ============== ==================================
sign-off of ``hanley_ref_repair``  SIGNOFF PASS   frozen table included
setup and hold, every corner       >= 0           5% OCV
hold at FF, func                   >= +6.7 ps     release 1.2's figure
three faults                       caught on      ``make repair-faults``
                                   release 1.4
every other target of the block    as section 12  SLVT, skew, insertion, idle,
                                                  partial load, gating, latency,
                                                  IR drop, chains
================================== ============== ==================================

Power, cell area, the SLVT share, skew, insertion and the chains are
recorded beside release 1.4's.
