===================================
Run 02: share of flops behind gates
===================================

The first placed design had 79.0% of its flops behind a clock gate, against
the specification's 90%. The gating check (flow/check_gating.tcl) traces the
clock pin of every flop back through buffers and inverters to a clock gate.

Two causes were found. The written-word maps of the ring were written so that
synthesis folded each group enable into per-bit set and clear logic, which
left 1,536 flops without a gate. Synthesis also put no leaf gate on an enable
that a register of the other clock reaches, although the two clocks are timed
together. Every enable of the control registers read the core-side status
(core reset and BUSY) through the write strobe, so 1,102 flops of u_ctrl
stayed ungated. A generated ctrl_clk, equal periods, removing the reset
exceptions and naming the reset inputs were each tried on the control
registers alone, and none changed it.

The ring maps were rewritten with clean group enables, and the control
register enables were rewritten from the write channel and each address's
own checks, with assertions that each new enable equals the old one. The
control unit's bench passes, and equivalence proves the old and new units
equal.

The figures before and after are listed below (placement at SS with scan,
ideal clocks).

================================ ============== ======= ======= ============
Design                           Gated flops    Share   Cells   Placed WNS
================================ ============== ======= ======= ============
First placement                  10,862/13,752  78.98%  56,191  +50.9 ps
Ring maps rewritten              12,425/13,780  90.17%  54,178  +70.1 ps
Control enables rewritten        13,366/13,780  97.00%  53,436  +41.5 ps
================================ ============== ======= ======= ============

The 414 flops still ungated are 146 twiddle staging bits of u_ctrl, 100 of
u_play and 68 of u_status, whose enables read the other clock, 19 of u_tap
without an enable, and the 9 reset synchronizer flops. The check refuses a
netlist built without leaf gates (60.21%), as make check-gating-fails shows.
