===============================
Run 06: power of the three loads
===============================

``make power`` runs the full_load, idle and partial_load testbench runs on
the final netlist in the simulator, takes the activity of one symbol period
of each run, and reports power at the typical corner with the routed
parasitics and propagated clocks. The shares compare standard-cell power
alone, the clock tree included, against the specification's 15% (idle) and
75% (partial load).

The first measurement on the routed layout of commit 55be5f4 met the idle
limit and missed the partial-load limit:

.. code-block:: text

   load            total    internal switching  leakage    clock   share  limit
                    (mW)      (mW)      (mW)     (mW)     (mW)
   full_load      15.751    8.671     6.736    0.345    7.390
   idle            1.690    0.864     0.431    0.395    0.978   10.7%    15%
   partial_load   12.480    6.838     5.294    0.349    6.838   79.2%    75%

The clock tree drew 47% of full-load power and nearly as much at partial
load. The toggle counts of the five root gates' outputs over the window
showed why:

================ ========== ============ ===========================================
Gate             Full load  Partial load Enable held by
================ ========== ============ ===========================================
cg_tap_in        100%       100%         CONTROL.ARM
cg_ingress       95%        95%          an open fill
cg_fft           33%        33%          a transform
cg_play          98%        98%          a playout
cg_ring          100%       100%         slots in use
================ ========== ============ ===========================================

Only cg_ingress serves work that scales with the load, and an open fill held
it for the whole symbol, however sparse its beats. A power report of the
clock cells below each root gate put 1.79 mW of the partial-load clock power
under cg_ingress (the count that ``make clock-regions`` gives, from
flow/clock_regions.tcl). The ingress region's registers change only on beats,
records, write-backs and drains, so an open fill needs no clock between its
PRB groups.

The open-fill term was first taken out of the tap unit's region flag
(commit 7764b24). The second run gave the same shares (partial load 79.4%),
because the fill buffer's busy flag also carried ``open_valid``, which again
is set for the whole fill. A count of the enable's terms in an instrumented
RTL run of partial_load found the region active in 144,017 of 180,044 cycles,
143,692 of them from the fill buffer's flag. With ``open_valid`` taken out as
well (commit a0c9f8d), the region is active in 18,537 cycles, and at full
load it stays active, because the weighting pipeline is busy in 180,000 of
220,230 cycles. Buffer entries now age to saturation before the gate closes,
so that a stop leaves the buffer as a running clock would.

The third run, on the layout of run 13 (RTL of commit a0c9f8d), met both
limits. Its report (``build/checks/power/report.txt``) reads:

.. code-block:: text

   Power of the standard cells at the typical corner, netlist build/final/hanley_ref.v
   Each load over one symbol period of its testbench run. Macros are listed apart.

   load                     window (ns)    total internal switching  leakage    clock   macros   share  limit
                                            (mW)     (mW)      (mW)     (mW)     (mW)     (mW)
   full_load          120148.3-155818.8   15.829    8.606     6.869    0.354    7.356   26.829
   idle                 35824.3-72015.2    1.661    0.831     0.426    0.404    0.953    4.019   10.5%    15%
   partial_load       120169.0-155839.5   10.598    5.662     4.578    0.359    5.303   22.068   67.0%    75%

The before-and-after figures are listed below.

======================== ============ ============ ============
Figure                   First run    Second run   Third run
======================== ============ ============ ============
RTL commit               55be5f4      7764b24      a0c9f8d
Full load, cells         15.751 mW    16.079 mW    15.829 mW
Idle share               10.7%        11.1%        10.5%
Partial-load share       79.2%        79.4%        67.0%
Partial-load clock       6.838 mW     7.096 mW     5.303 mW
======================== ============ ============ ============

In the third run, ``make clock-regions`` gives 0.331 mW of clock-cell power
under cg_ingress at partial load, against 2.189 mW at full load, while
cg_fft (1.75 mW) and cg_ring (2.14 mW) draw the same at both loads.

The testbench passed all three runs on the netlist in the third run. In the
first run it failed its reset checks, which judged the power-on reset one
edge too early for a netlist that starts from an unknown state; the bench was
corrected and the power figures were not affected. Glitch power is left out,
because the simulation has no cell delays, and the macros' power is that of
their Liberty views. Each run of ``make power`` takes about 32 minutes.
