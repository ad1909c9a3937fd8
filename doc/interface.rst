=======================================
Hanley-REF interface and register map
=======================================

Hanley-REF rebuilds the time-domain waveform of one transmit chain from the
frequency-domain layers that the fronthaul delivers, and plays it out from a
capture trigger as the reference for the transmit-monitor correlator. This
document specifies what is seen at the ports and registers, fully enough to
verify the block from. Numbers that verification needs are given once, here.

1 Ports
=======

The ports are listed below by interface. All inputs are sampled on the rising
edge of their clock, and all outputs are driven from registers.

============== ===== ========== ====================================================
Port           Dir   Clock      Function
============== ===== ========== ====================================================
core_clk       in               core clock, 1.0625 GHz (0.941 ns)
ctrl_clk       in               control clock, core_clk divided by 2, rising edges aligned
core_rst_n     in    async      core-domain reset, active low
ctrl_rst_n     in    async      control-domain reset, active low
tap_tvalid     in    core_clk   AXI4-Stream valid
tap_tready     out   core_clk   AXI4-Stream ready, high whenever the core is out of reset
tap_tdata      in    core_clk   64 bits, two resource elements (REs)
tap_tuser      in    core_clk   24 bits, beat descriptor (section 2)
tap_tlast      in    core_clk   last data beat of a symbol
trig_valid     in    core_clk   capture trigger
trig_symbol    in    core_clk   5 bits, symbol 0 to 27 within the subframe
trig_offset    in    core_clk   13 bits, sample offset within the symbol
ref_valid      out   core_clk   reference sample strobe
ref_start      out   core_clk   first sample of a capture
ref_data       out   core_clk   32 bits, reference sample {Q, I}
axil_awvalid   in    ctrl_clk   AXI4-Lite write address valid
axil_awready   out   ctrl_clk   write address ready
axil_awaddr    in    ctrl_clk   12 bits, byte address
axil_wvalid    in    ctrl_clk   write data valid
axil_wready    out   ctrl_clk   write data ready
axil_wdata     in    ctrl_clk   32 bits
axil_wstrb     in    ctrl_clk   4 bits, byte strobes
axil_bvalid    out   ctrl_clk   write response valid
axil_bready    in    ctrl_clk   write response ready
axil_bresp     out   ctrl_clk   2 bits, OKAY (0) or SLVERR (2)
axil_arvalid   in    ctrl_clk   read address valid
axil_arready   out   ctrl_clk   read address ready
axil_araddr    in    ctrl_clk   12 bits, byte address
axil_rvalid    out   ctrl_clk   read data valid
axil_rready    in    ctrl_clk   read data ready
axil_rdata     out   ctrl_clk   32 bits
axil_rresp     out   ctrl_clk   2 bits, OKAY (0) or SLVERR (2)
scan_en        in    both       scan shift enable, 0 in functional mode
scan_in        in    both       16 bits, scan chain inputs
scan_out       out   both       16 bits, scan chain outputs
============== ===== ========== ====================================================

2 Tap stream
============

2.1 Number formats
------------------

Every complex value is 32 bits, {Q, I}, with I in bits 15:0 and Q in bits
31:16, each a two's-complement Q1.15 number. The following operators are used
throughout:

- rhe(v, k) is v / 2^k rounded to the nearest integer, with ties to the even
  integer. rhe(v, 0) is v.
- sat(v) limits v to the range -32768 to 32767.
- A complex product of a = (ai, aq) and b = (bi, bq) has the exact parts
  ai*bi - aq*bq and ai*bq + aq*bi.

2.2 Beat descriptor
-------------------

The beat descriptor is carried in ``tap_tuser`` with the fields below.

======= ========= ==========================================================
Bits    Field     Meaning
======= ========= ==========================================================
23      kind      0: data beat, 1: weight beat
22:20   chain     transmit chain of a weight beat, 0 to 7
19:15   symbol    symbol within the subframe, 0 to 27
14:13   layer     layer of a data beat, 0 to 3
12:4    prb       PRB of a data beat (0 to N_RB - 1), PRB pair of a weight beat (0 to 136)
3:0     beat      beat within the PRB (0 to 5), or record half of a weight beat (0 or 1)
======= ========= ==========================================================

A beat is accepted in every cycle in which ``tap_tvalid`` and ``tap_tready``
are both high. ``tap_tready`` is high whenever the core domain is out of
reset, and the block never stalls the stream.

A data beat is ignored, and frames nothing, when its symbol is over 27, its
PRB is N_RB or more, or its beat field is over 5. A weight beat is ignored
when its symbol is over 27, its PRB pair is over 136, or its beat field is
over 1.

2.3 Data beats
--------------

Data beat b of PRB p carries REs 2b and 2b + 1 of that PRB, RE 2b in
``tap_tdata[31:0]`` and RE 2b + 1 in ``tap_tdata[63:32]``. RE r of PRB p
belongs to IFFT bin (12p + r - 6*N_RB) mod 4096. Both REs of a beat fall in
one eight-sample word of the symbol.

``tap_tlast`` is set on the last data beat of a symbol and is ignored on a
weight beat.

2.4 Weight records
------------------

A weight record holds the Q1.15 weights of the four layers for one transmit
chain and one PRB pair (PRBs 2q and 2q + 1). It is sent as two weight beats
with the same chain, symbol and PRB pair:

- half 0 carries layer 0 in ``tap_tdata[31:0]`` and layer 1 in ``tap_tdata[63:32]``;
- half 1 carries layer 2 in ``tap_tdata[31:0]`` and layer 3 in ``tap_tdata[63:32]``.

The symbol field names the slot of the subframe that the record is for, so
the record goes to weight bank 0 when the symbol is 0 to 13 and to bank 1 when
it is 14 to 27. A record is written when its half 1 arrives and matches the
chain, bank and PRB pair of the half 0 held, which is then released. Records
are written only while the monitor is arming or armed (section 4.1) and their
chain equals CONTROL.CHAIN. Weight beats
of other chains, and weight beats that arrive while the monitor is neither
arming nor armed, are ignored. Data beats
may come between the two halves. A half 0 replaces any half 0 held, and a
half 1 that matches none is ignored. A disarm that takes effect, and a core
reset, discard a half 0 held.

A record that is written takes effect for every data beat accepted after its
half 1. The weight banks hold their contents through both resets, and are
undefined after power-up until written.

2.5 Pacing and beat order
-------------------------

A(X) denotes the start of symbol X's air time. Symbol X is delivered within
the symbol period that ends at A(X): its first data beat comes no earlier
than A(X-1) and its ``tap_tlast`` beat no later than A(X). Symbol periods are
37,907 core cycles, or 38,460 for symbols 0 and 14, which carry the long
cyclic prefix (section 5).

Within a symbol, the six beats of each layer and PRB come in beat order and
together (weight beats and idle cycles may come between them). The PRBs of
each layer come in ascending order, and the layers may interleave at PRB
boundaries. The layer sums do not depend on the order of layers or PRBs. A
symbol that breaks these rules is played with an undefined sum, and neither
stalls the block nor disturbs another symbol.

3 Reconstruction
================

3.1 Weighting and layer sums
----------------------------

Each RE x of a data beat with layer l, PRB p and symbol X is weighted by the
layer-l weight w of PRB pair p/2 in the bank of X:

- yi = sat(rhe(xi*wi - xq*wq, 15))
- yq = sat(rhe(xi*wq + xq*wi, 15))

The weighted REs of all layers are added into their bins, I and Q each modulo
2^16. A bin that no data beat of the symbol reaches is zero.

3.2 Transform
-------------

The symbol's bins, s[0] to s[4095], are transformed in place by a 4,096-point
decimation-in-frequency inverse FFT of 12 stages. Stage t (1 to 12) has a
distance D = 2^(12 - t). For every index i with (i mod 2D) < D it takes
a = s[i] and b = s[i + D], the twiddle exponent e = (i mod D) * 2^(t - 1)
(0 to 2047), and the shift h = bit t - 1 of SHIFT_MASK, and writes

- s[i] = sat(rhe(a + b, h)), on each of I and Q;
- s[i + D] = the lower output below, with d = a - b computed on 17 bits.

=============== =============================================================
Exponent        Lower output
=============== =============================================================
e = 0           (sat(rhe(di, h)), sat(rhe(dq, h)))
e = 1024        (sat(rhe(-dq, h)), sat(rhe(di, h)))
other e         (sat(rhe(pi, 15 + h)), sat(rhe(pq, 15 + h))), p the complex product d*W(e)
=============== =============================================================

W(e) is the twiddle of exponent e. For e from 1 to 1023 it is the twiddle
table entry e, {sin, cos}, taken as (cos, sin). For e from 1025 to 2047 it is
(sat(-sin), cos) of entry e - 1024. Entry 0 is never read. After stage 12,
time sample n of the symbol is at index bitrev12(n), the 12-bit reversal of n.

SHIFT_MASK is sampled when the transform starts, so a later write applies to
the next symbol. The twiddle table is written through TWIDDLE_INDEX and
TWIDDLE_DATA (section 6) and holds its contents through both resets.

3.3 Capacity
------------

The block holds three symbols in its ring. A symbol takes a free slot when
its first data beat is accepted, or else the oldest held symbol that the
playout is neither reading nor needs next. The slot of a fill that the first
beat drops (section 3.4) counts as free. A symbol that finds no slot is
dropped whole and counted in SLOT_DROPS. A first data beat takes its slot two
cycles after it is accepted, so a trigger presented up to the cycle after the
beat keeps its symbol, and the new symbol takes the next choice. Transforms
run in the order of the symbols' ``tap_tlast`` beats. When the stream keeps to section 2.5, the
transform of symbol X ends by A(X) + 14,000 * 2 / BUTTERFLIES cycles.

3.4 Framing
-----------

A fill is framed by the symbol field and by ``tap_tlast``. A data beat starts
a new symbol when no fill is open, or when its symbol field differs from the
open fill's. After a core reset and after arming takes effect, data beats are
ignored until a new symbol starts, which is the beat after a ``tap_tlast`` or
a beat with a changed symbol field. A new symbol that starts while a fill is
open drops the open one, which is counted in FRAME_DROPS, and opens a fill for
itself. A symbol is complete at its ``tap_tlast`` beat.

N_RB is sampled at the first beat of each fill.

4 Arming, playout and trigger
=============================

4.1 Arming
----------

Setting CONTROL.ARM starts arming. Weight records are accepted from then on.
Data beats are ignored until the second slot boundary, where a slot boundary
is a data beat whose slot (symbols 0 to 13, or 14 to 27) differs from that of
the data beat before it. The first data beat after arming starts sets the
slot and is no boundary. At the second boundary the monitor is armed
(STATUS.ARMED), and that beat starts the first symbol.

Clearing CONTROL.ARM disarms at once:

- no new fill opens. A fill that is open goes on to its end and is discarded
  without a transform, as is a symbol whose ``tap_tlast`` beat came fewer
  than 13 core cycles before the core sees the disarm;
- transforms queued or running finish, and their symbols are discarded;
- symbols that are held are discarded, and the playout stops;
- triggers are refused until the monitor is armed again.

A fill whose ``tap_tlast`` beat never comes keeps STATUS.BUSY set until a
data beat of another symbol or a core reset ends it. While arming, a data
beat with another symbol field ends a fill left open by a disarm, which is
counted in FRAME_DROPS.

A core reset while CONTROL.ARM is set restarts arming from its first step.

4.2 Trigger
-----------

A trigger is a cycle with ``trig_valid`` high. It names symbol X and offset o,
where o counts from the first prefix sample of X and lies below
L(X) = 4,096 + P(X). The prefix P(X) is 352 samples for symbols 0 and 14 and
288 for the others. A trigger is accepted when all of the following hold, and
is refused and counted in TRIGGER_REFUSALS otherwise:

- the monitor is armed;
- no playout runs;
- symbol X is held, its transform finished;
- X is below 28, o below L(X), and CAPTURE_LENGTH is not zero.

The cause of the latest refused trigger is kept in REFUSAL (section 6). Its
code is the lowest of the following that holds:

==== ============ =============================================================
Code Cause        Condition
==== ============ =============================================================
1    not armed    STATUS.ARMED is clear in the trigger's cycle, or CONTROL.ARM
                  is seen clear by the core in the next cycle
2    playout      a capture runs in the trigger's cycle or in the next
3    request      X is 28 or more, o is L(X) or more, or CAPTURE_LENGTH is zero
4    not held     symbol X is not held with its transform finished
==== ============ =============================================================

A capture runs from the cycle after its trigger up to and including the
cycle in which its last sample is on ``ref_data``, so a trigger in that cycle
is refused with code 2 and one in the next cycle may be accepted. The end of
a capture that stops on an underrun or a disarm is not specified to the
cycle. A trigger while arming, and one in the first cycle after a core reset
with CONTROL.ARM set, is refused with code 1. A refused trigger is counted,
and shown in REFUSAL, at the same clock edge, so both change in cycle c + 3
for a trigger in cycle c.

The block cannot see A(X), so the SoC must keep to the trigger window. A
trigger for offset o of symbol X comes at A(X) + T + 8.6466*o cycles, where T
lies from 14,000 * 2 / BUTTERFLIES + 32 cycles up to 37,906 cycles, and
T + 8.6466*o is at most 75,812 cycles. The second bound binds only on the last
64 samples of symbols 0 and 14: a trigger must come before A(X+2), where the
delivery of symbol X+3 may take the slot of X. Inside the window, every symbol
of the capture is held by the time the playout needs it.

4.3 Playout
-----------

An accepted trigger starts a capture of CAPTURE_LENGTH samples, the value
that the register holds when the trigger is presented. The first is
offset o of symbol X, and the capture goes on through the following symbols
(27 is followed by 0) without a gap. Position k of symbol Y gives time sample
n = 4,096 - P(Y) + k for k < P(Y), which is the cyclic prefix, and
n = k - P(Y) otherwise. The output for time sample n of symbol Y is

- ref_data = (sat(rhe(ui*ci - uq*cq, 15)), sat(rhe(ui*cq + uq*ci, 15)))

where u is the transformed sample n and c = PHASE[Y]. PHASE[Y] is sampled
when the playout starts symbol Y. A write to that entry within four
``core_clk`` cycles of that point may or may not take effect.

The first sample is on ``ref_data``, with ``ref_valid`` and ``ref_start``
high, exactly 9 core cycles after the cycle in which the trigger was
presented: a trigger in cycle c gives ref_start in cycle c + 9. The later
samples follow the 122.88 Msps cadence. Sample j of a capture comes
ceil(j * 53,125 / 6,144) cycles after sample 0, so the samples are 8 or 9
cycles apart. ``ref_valid`` is high for one cycle per sample, ``ref_start``
only with sample 0, and ``ref_data`` holds its value between samples, except
that a core reset that cuts a capture may load the sample in flight while
``ref_valid`` is low.

A capture ends after its last sample. It also ends, with no further sample,
when it reaches a symbol that is not held (an underrun, counted in
UNDERRUNS), on a disarm, and on a core reset. When a capture ends, the
symbols that it was reading or needed next become ordinary held symbols.
Only a capture that ends after its last sample sets ERRORS.DONE
(section 6).

The cycles of the events below are counted from the cycle c of the port
event that causes each. A register value is given from the cycle in which
it can first be read at its core-side source.

===================== ==================================================================
Event                 Cycle
===================== ==================================================================
Playout reads Y       from 7 cycles before the first sample of Y is on ``ref_data``; Y + 1
                      is needed next from then when the capture goes on into it
Slot drop             SLOT_DROPS and ERRORS.SLOT_DROP in c + 4, c the first data beat
Frame drop            FRAME_DROPS and ERRORS.FRAME_DROP in c + 6, c the data beat that
                      drops the fill
Underrun              UNDERRUNS and ERRORS.UNDERRUN 6 cycles before the first sample of
                      the missing symbol would be on ``ref_data``
Transform finished    SYMBOLS in c + 15 + D at the earliest, c the ``tap_tlast`` beat,
                      later when the transform waits for another
Transform duration D  24,759, 12,471, 8,715 and 6,375 cycles at BUTTERFLIES 1, 2, 3 and 4
STATUS.BUSY           set in c + 3, c the first data beat of a fill; clear one cycle
                      before SYMBOLS counts the last busy symbol
STATUS.PLAYING        set in c + 3, c the trigger, and clear two cycles after the cycle
                      of the last sample, so it lags the capture by two cycles
===================== ==================================================================

5 Clocks, resets and modes
==========================

The two clocks come from one source and are timed together. ``ctrl_clk`` has
half the frequency of ``core_clk``, and its rising edges coincide with rising
edges of ``core_clk``.

A reset pin may change at any time. Each reset is synchronized to its own
clock in both directions: it takes effect at the second rising edge after the
pin falls, and ends at the fourth rising edge after the pin rises.

======================== =========================================================
Reset                    Effect
======================== =========================================================
core_rst_n alone         ring, transform, playout and tap logic return to idle;
                         ``tap_tready``, ``ref_valid`` and ``ref_start`` are low;
                         ERRORS and the counters clear; the control registers
                         keep their values; arming restarts if CONTROL.ARM is
                         set; core-side register accesses (section 6) return
                         SLVERR
ctrl_rst_n alone         the control registers return to their reset values, which
                         disarms the monitor, while ERRORS and the counters, which
                         are core-side, keep theirs; the AXI4-Lite ready outputs
                         are low; the core domain goes on and stops as for a
                         disarm
both                     every register returns to its reset value
======================== =========================================================

The SRAM contents (weights, twiddles and symbols) are kept through both
resets. A transfer presented in the first cycle after a reset ends is
accepted in the normal way. BVALID and RVALID fall one control cycle, and
``ref_valid`` and ``ref_start`` one core cycle, after the reset of their
domain takes effect. A transfer whose handshake completes at the edge at
which the control reset takes effect is lost, and a response that is not
taken in the control cycle after that edge is not given.

In scan shift mode (``scan_en`` high) both clocks run at 100 MHz and the 16
scan chains shift from ``scan_in`` to ``scan_out``. In functional mode
``scan_en`` is low and ``scan_out`` is not used.

6 Registers
===========

The registers are 32 bits wide, at the byte addresses below. Bits not listed
read as zero and ignore writes. A write must have all four byte strobes set,
and one that does not returns SLVERR and changes nothing. An access to an
address that is not listed, or that is not a multiple of four, returns
SLVERR, and a read returns zero with it. A write to a read-only register
returns OKAY and changes nothing, and a read of TWIDDLE_DATA returns zero.

============ ================== ====== ============ ===============================================
Address      Register           Access Reset        Content
============ ================== ====== ============ ===============================================
0x000        ID                 RO     0x48520102   bits 31:8 block identifier 0x485201, bits 7:0 revision
0x004        CONTROL            RW     0x00000000   bit 0 ARM, bits 6:4 CHAIN
0x008        STATUS             RO     -            bit 0 ARMED, 1 ARMING, 2 PLAYING, 3 BUSY, 4 CORE_RESET
0x00C        ERRORS             RW1C   0x00000000   bit 0 SLOT_DROP, 1 FRAME_DROP, 2 TRIGGER_REFUSED, 3 UNDERRUN, 4 DONE
0x010        N_RB               RW     0x00000111   bits 8:0, 1 to 273
0x014        SHIFT_MASK         RW     0x00000FFF   bits 11:0, bit t - 1 for stage t
0x018        CAPTURE_LENGTH     RW     0x00001120   bits 19:0, samples per capture
0x01C        TWIDDLE_INDEX      RW     0x00000000   bits 9:0, next twiddle entry
0x020        TWIDDLE_DATA       WO     -            {sin, cos} of the entry at TWIDDLE_INDEX
0x024        SLOT_DROPS         RO     0x00000000   bits 15:0, symbols dropped for want of a slot
0x028        FRAME_DROPS        RO     0x00000000   bits 15:0, symbols dropped by framing
0x02C        TRIGGER_REFUSALS   RO     0x00000000   bits 15:0, triggers refused
0x030        UNDERRUNS          RO     0x00000000   bits 15:0, captures ended by an underrun
0x034        SYMBOLS            RO     0x00000000   bits 15:0, transforms finished, modulo 2^16
0x038        REFUSAL            RO     0x00000000   bits 2:0 CAUSE, bits 12:8 SYMBOL, of the latest refused trigger
0x100-0x16C  PHASE[0..27]       RW     0x00007FFF   {Q, I} phase compensation of symbol k at 0x100 + 4k
============ ================== ====== ============ ===============================================

STATUS bits: ARMED is set while the monitor is armed and ARMING while arming
waits for its slot boundaries. PLAYING is set while a capture runs. BUSY is
set while any symbol is being filled, is waiting for the transform or is
being transformed. CORE_RESET is set while the core domain is in reset.
ARMED, ARMING, PLAYING and BUSY read zero while the core is in reset, except
in its first cycle, in which they may show the cycle before.

ID: the revision is 2 in this release. It was 1 in releases 1.2 and 1.3
(0x48520101) and 0 in the first release (0x48520100). Software that
identifies the block should compare bits 31:8.

ERRORS: each bit is set by its event and stays set. Writing 1 to a bit clears
it, and bits 0 to 3 also clear their counter. The four counters stop at
65,535. An event in the same cycle as the clear may or may not be counted.

DONE (bit 4) is an event bit without a counter. It is set at the
``core_clk`` edge at which a capture that delivered its last sample ends,
the edge at which STATUS.PLAYING clears. A capture ended by an underrun, a
disarm or a core reset does not set it, and a disarm that the core sees in
the cycle in which the last sample is on ``ref_data``, or in the cycle
after, ends the capture as a disarm. Writing 1 to DONE clears it (section
6.1 gives a clear that meets the setting edge). A core reset clears DONE,
and a control reset alone keeps it.

CONTROL: a write that changes CHAIN while ARM is set returns SLVERR and changes
nothing. A write that keeps CHAIN, such as one that only clears ARM, is
accepted.

N_RB: a write whose bits 8:0 are 0 or more than 273 returns SLVERR and
changes nothing.

Twiddle table: entry e (0 to 1023) holds {sin, cos} of 2*pi*e/4096 as
written by software. A write to TWIDDLE_DATA writes the entry at
TWIDDLE_INDEX and then increments the index modulo 1024. Entries are staged
in groups of four, and a group is stored when its entry with e mod 4 = 3 is
written, so a group must be written in full, in order. A write to
TWIDDLE_DATA returns SLVERR and changes nothing (the index included) while
CONTROL.ARM is set, while STATUS.BUSY is set, or while the core is in reset.

REFUSAL: CAUSE is the code of the latest refused trigger (section 4.2), and
SYMBOL is its ``trig_symbol`` as presented, 28 to 31 included. CAUSE is 0
when no trigger has been refused since the last core reset or clear of
ERRORS.TRIGGER_REFUSED, and SYMBOL is then 0. Each refused trigger overwrites
the register, also after TRIGGER_REFUSALS has stopped at 65,535. Writing 1 to
ERRORS.TRIGGER_REFUSED clears REFUSAL together with TRIGGER_REFUSALS. A
refusal in the same cycle as the clear may or may not remain, but it remains
in both registers or in neither, so CAUSE reads zero exactly when
TRIGGER_REFUSALS reads zero. A core reset clears REFUSAL, and a control reset
alone keeps it.

Core-side registers: STATUS is readable at any time. ERRORS, the counters
(SYMBOLS included), REFUSAL and TWIDDLE_DATA are core-side resources, and an access to
them while the core is in reset returns SLVERR (a read returns zero).

6.1 Access rules
----------------

The AXI4-Lite slave takes one write and one read at a time. The write
address and write data may come in either order or together, and the write
takes effect when both have arrived. A write to CONTROL, N_RB, SHIFT_MASK,
CAPTURE_LENGTH or PHASE is seen by the core from the second ``core_clk`` edge
after the edge at which its address and data have both arrived. A clear of
ERRORS acts within the four ``core_clk`` edges after it. The response follows
at least one cycle later and is held until ``axil_bready``. A read returns its
data at least one cycle after the address and holds it until ``axil_rready``. The order of a
read and a write to the same address in the same cycle is free: the read
returns the value from before or after the write.

Requests that can meet on one resource resolve as follows.

=============================================== ==================================================
Case                                            Outcome
=============================================== ==================================================
Twiddle or chain write while armed              SLVERR, no change
Twiddle write while a symbol is busy            SLVERR, no change
PHASE write during playout                      takes effect for the next symbol started after it
Weight record for the bank being read           data beats after the record's half 1 use it
Trigger during a playout                        refused and counted
Trigger for a symbol that is not held           refused and counted
Beat in the first cycle after a core reset      accepted; a data beat is ignored until a new symbol
AXI4-Lite access in the first cycle after a     accepted normally
control reset
ERRORS clear in the cycle of an event           the event may or may not remain counted
ERRORS.DONE clear in the cycle of the edge that  DONE may or may not remain set
sets it
ERRORS.TRIGGER_REFUSED clear in the cycle of a   the refusal remains in both TRIGGER_REFUSALS and
refusal                                         REFUSAL, or in neither
REFUSAL access during a core reset              SLVERR, a read returns zero
REFUSAL access in the first cycle after a core  accepted normally, a read returns zero
reset ends
REFUSAL access in the first cycle after a       accepted normally, a read returns the value kept
control reset ends                              through the reset
SHIFT_MASK write during a transform             applies from the next transform
CAPTURE_LENGTH write during a capture           applies from the next trigger
N_RB write during a fill                        applies from the next fill
=============================================== ==================================================
