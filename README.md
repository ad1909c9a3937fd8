# Hanley-REF

Hanley-REF is the transmit-monitor reference reconstructor of a 5G radio-unit
SoC. It takes the frequency-domain layers from a copy of the fronthaul stream,
weights them with the beam weights of the selected transmit chain, adds the
layers, runs a 4,096-point inverse FFT and plays the symbol out with its
cyclic prefix and phase compensation, from a capture trigger, as the reference
for the transmit-monitor correlator. It is one flat block, `hanley_ref`, on
ASAP7 at 1.0625 GHz, with nine SRAM macros and 55,665 synthesized cells.

![Layout of hanley_ref, release 1.5: SRAM columns and clock tree](doc/layout_repair.png)

The picture is release 1.5's `build/repair/final/hanley_ref.png` of `make
repair` (signal wires, supplies and fill hidden). From the west: the weight
banks WB0 and WB1, ring macros R0A and R0B, the transform's twiddle table
TW against the north edge, and the ring macros R1 and R2 back to back, with
a channel between their upper and lower macros that holds wires and no
cells. Tap pins are on the west edge, trigger and reference pins on the
east, control, clocks and scan on the south.

## Release 1.5

Release 1.5 is commit 6d2edb0 (tag `v1.5`). It is change 5 (specification
section 17): three faults of release 1.4's logic repaired at their causes,
laid out afresh with release 1.3's flow, settings and floorplan (run 130,
run record 22). Every register, port, pin, mode and constraint of release
1.4 stays, and the ID still reads 0x48520102. The faults, each with the
case of the patched testbench that fails on release 1.4's RTL (`make
repair-faults`, 8 cases caught) and passes on the repaired RTL:

- A new symbol that drops an open fill now takes that fill's slot. The ring
  chose the slot in the cycle of the first beat, while the dropped fill was
  still in FILL and then in DRAIN until its buffer entries drained, so the
  symbol evicted a held symbol or found none. The fill stage now names the
  dropped fill's slot to the ring a cycle ahead, the ring counts it as free,
  and the dropped fill's entries, loads, adds and write-backs are discarded
  in the cycle of the drop. Failed on release 1.4: ingress_review, with a
  stray beat inside the trigger window (`capture of trigger 498708 ended
  after 8768 samples`, where 13,152 were due), a fourth symbol 1 and 64
  cycles after an open third (REFUSAL 0x104 and 0x204 where the model
  accepts the trigger), and single beats of two symbols 3 cycles apart
  (FRAME_DROPS 9 where 12 are due).
- A fill now takes N_RB from one cycle. The bin offset (6 * N_RB) was a
  register loaded from N_RB in every cycle, so a fill that started in the
  cycle after an N_RB change took the new PRB limit and the old offset. The
  offset is now computed from N_RB in the same cycle. Failed on release 1.4:
  stream_rules, with the first beat two cycles after writes of 26 to 273
  and 273 to 26 (`sample 0 of trigger 303603 is 08a8e045, model fee2f44a`).
- DONE is no longer cleared by a write that a control reset cancels. Its
  clear was combinational from the write commit, which is still high in the
  first control cycle of the reset, where the write's registered effects
  take the reset first. It is now gated with the control reset, and so is
  the twiddle staging, the only other effect of a write without that
  priority. Failed on release 1.4: ctrl_reset, with an ERRORS write at the
  reset's edge (`read of 00c is 00000004, model 00000014`) and a lost
  TWIDDLE_DATA write.

Against release 1.4, every cell is placed and routed afresh from the
repaired copy's synthesis, so the hand-off views, the scan chains (896 and
897 flops, integration notes section 16) and the clock arrivals change; the
outline, pins, pin order and supply mesh are release 1.3's, which the
sign-off's frozen check holds. The RTL, model and testbench changes are the
patches `eco/21` to `eco/24`, applied to a copy over change 3's, so the
sources of releases 1.1 to 1.4 are unchanged. The ECO stages of changes 1
and 3 (`flow/eco1*.tcl`, `flow/eco2*.tcl` and their make targets `eco1`,
`eco2`, `signoff-r12`, `signoff-r14`) are no longer run by `make signoff`
or CI. They stay in the tree, and they run at commit 2f173e8 (tag `v1.4`),
where release 1.4's release run rebuilt them; `make eco2` also rebuilt
release 1.4's layout in this checkout at commit 140945f.

Its release run, `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14` from
an empty build folder in a clean clone of commit 6d2edb0, rebuilt release
1.3's layout (byte for byte run 114's final DEF), the repaired copy, its
synthesis and run 130's layout and views, ran the whole sign-off of
`hanley_ref_repair` and `make repair-checks` beside it, and ended in 52.0
minutes with SIGNOFF PASS: 29 checks passed, frozen included, and antenna,
rebuilt, levels, faults and record not applicable (record because the run
wrote the figures to `runs/signoff.csv`). No sign-off item of release 1.5
is pending. One own check failed, so `make signoff` exited with status 2:

- The own overflow check finds two gcell edges one track over their
  adjusted capacity after the route stage's first global route (both with
  free tracks, on M3 at the west mouth of the ring channel) and none after
  its repairs, where release 1.4's layout had none at either step. Three
  trials (runs 131 to 133) moved the overflow elsewhere or to the repair
  step, so run 130 is kept with release 1.3's settings (run record 22,
  section 2). Detailed routing is clean and the sign-off's routing check
  passes.

After the run, `make repair-check-fails` refused all 16 bad inputs of the
own checks on the same layout, once its ring-entry case followed the
repaired ring (commit f1993e0). The interface specification now also gives
the ten statements that a reader had to guess (write latency of the
settings, the cycles of the ERRORS events, BUSY and PLAYING, the
transform's duration at each BUTTERFLIES, the first cycle of a reset, the
disarm of a draining symbol), with the figures of `make event-timing`.

## Release 2.0, not signed off

Release 2.0 is deferred while the faults of release 1.4's logic come
first, and it is not signed off. It is change 4 (specification section
16): release 1.4's logic, without the repairs of release 1.5, implemented
afresh in the SoC's cost-down slot, a die of 239.976 by 200.880 um (48,206 um2, 80.2% of
release 1.4's), with the same ports and the pins on the same edges in the
same order. Its layout is run 129, built by `make compact` at commit
de67114 (run record 21).

![Layout of the compact derivative, run 129](doc/layout_compact.png)

The picture is run 129's `build/compact/final/hanley_ref.png`. WB and R0
now stand back to back; the west column is 18 um wide and the east 26 um.

Against release 1.4:

- The columns keep their order. WB and R0 abut, the west and east logic
  columns lose 27 and 17 um, the centre 7.1 um (specification, sections
  16.3 and 16.4). The south pins move 29.760 um west in their order, and
  the west and east pins keep release 1.3's places.
- Each macro's clock branch aims at the arrivals of the registers that
  launch into it at SS and FF; R1A and R1B take 150 delay cells where
  release 1.3 had 394.
- The cells at the ring channel's west mouth are held below 30%, power
  recovery stops at 10 ps, and the ECO stage puts no delay cell on an
  endpoint short of setup, or puts it after the input buffer where the
  hold path comes from a port.
- DONE is an ordinary scan flop; chains 7 and 15 hold 898 flops
  (integration notes, section 15).

Its trial sign-off, then `make signoff SIGNOFF_JOBS=12` and now `make
signoff-compact`, in the checkout at commit de67114, passed 28 checks, with setup +13.7 ps at SS and hold +9.0
ps at FF. It ended SIGNOFF FAIL: the goals failed on the cell power, which
stands in `signoff/pending`, and the record check on the missing row of
`runs/signoff.csv`, since no release run has recorded it. Open, so release
2.0 is not signed off:

- Standard-cell power at full load is 15.279 mW at sign-off, 102.9% of
  release 1.4's 14.845 mW (own check 15.397 mW against 14.968 mW), over
  the 102% bound. The clock tree's buffers take 0.28 mW more and the
  logic's switching 0.13 mW more (run record 21, section 4). No attempt to
  bring it down has been made yet.
- The hand-off views differ from flat timing by up to 16.0 ps on the arcs
  of `scan_out[0]`, `scan_out[4]` and `scan_out[14]`, against 3 ps, so
  `make compact-checks` fails; their output cells stand 16 to 18 um from
  their pins, and the cause was not traced.
- No release run of `make signoff` from a clean clone has been made.

`make compact-check-fails` on run 129 refused all 16 bad inputs of the own
checks, the six of the derivative's floorplan check and the two of the
macro delay-cell count; change 1's frozen-exception case does not apply.
Its scan case was first not made, because its generator followed a flop's
output through one single-input cell only, and the derivative's first flop
of chain 3 fans out through three; it now follows all of them.

## Release 1.4

Release 1.4 is commit 2f173e8 (tag `v1.4`). It is change 3 (specification
section 15): ERRORS bit 4 DONE and ID revision 2 (0x48520102), made on
release 1.3's routed database in the metal layers alone (run records 19
and 20). Against release 1.3:

- DONE is set at the edge at which STATUS.PLAYING clears after a capture
  that delivered its last sample, and is cleared by writing 1 to it and by
  a core reset; an underrun, a refused trigger or a disarm leaves it clear
  (interface specification; firmware sequence in section 7 of the
  integration notes). A disarm in the cycle of the last sample or the
  cycle after also leaves it clear.
- The logic is one spare SDFHx1 and twelve spare gates of the `ctrl`
  cluster, with 35 nets routed anew; detailed routing ripped up and
  rerouted three other nets with the same pins. No cell was added,
  removed, moved or resized.
- The masks that differ are M2 to M7 and V1 to V6. The hand-off LEF is
  byte for byte release 1.3's; the Liberty views differ on the control
  port's arcs by at most 0.2 ps.
- Scan chain 14 holds 898 flops (897 before), with no inversion from
  `scan_in` to `scan_out` where release 1.3's inverted, so the SoC's
  patterns for chain 14 change; the longest chain stays at 898
  (integration notes, section 14).
- The RTL, model and testbench changes are the patches `eco/11` to
  `eco/13`, applied to a copy over change 1's, so the sources of releases
  1.1 to 1.3 are unchanged.

Its release run, `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14` from
an empty build folder in a clean clone of that commit, rebuilt change 2's
layout (byte for byte run 114's final DEF), the ECO (byte for byte run
117's final DEF) and its views, ran the whole sign-off of
`hanley_ref_eco2` and the own checks on the ECO's layout (`make
eco2-checks`) beside it, and ended in 49.1 minutes with SIGNOFF PASS: 29
checks passed, frozen included, and antenna, rebuilt, levels, faults and
record not applicable (record because the run wrote the figures to
`runs/signoff.csv`). Every own check passed and `make signoff` exited with
status 0. No sign-off item is pending. After the run, `make
eco2-check-fails` refused every bad input on the same layout, and the mask
comparison found only metal and via layers changed (run record 20).

## Release 1.3

Release 1.3 is commit 02da25d (tag `v1.3`). It implements release 1.2's
logic (change 1's patched sources, with release 1.2's testbench unchanged)
afresh at release 1.2's floorplan to recover power and area (change 2,
specification section 14; run records 17 and 18). Against release 1.2:

- Each leaf clock gate is an LVT ICGx3 that drives its registers itself,
  where release 1.2 put a SLVT BUFx16f behind 1,599 of its 1,650 leaf gates;
  the buffers of both trees and of the macro branches stay SLVT, a whole
  level, and the macros are clocked 35 ps ahead of the registers (40 ps).
- The repairs at detailed placement, the tree stage and the route stage aim
  at 0 ps of setup (10 ps), and the ECO stage swaps SLVT cells with over
  15 ps of setup slack to LVT in batches, keeping 5 ps.
- The ECO stage repairs hold at FF on OpenROAD's extraction of the routed
  layout, as the sign-off extracts, to 9 ps, and to 14 ps on paths from
  input ports.
- Scan groups are ordered by clock arrival within windows of eight leaf
  groups, with each chain's first and last groups kept where the port
  budgets and the `scan_out` pins need them; chains hold 897 or 898 flops.
- Placement under the R1 and R2 wall is kept at 35% of the rows while global
  placement runs, and the spare cells are placed before routing.
- The outline, pins, ports, supply pins, M8 and M9, macro places, power grid,
  clocks, modes, constraints and port budgets are release 1.2's, which the
  sign-off's frozen check compares.

Its release run, `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14` from
an empty build folder in a clean clone of that commit, rebuilt release 1.1's
layout, release 1.2's ECO and change 2's layout and views, ran the whole
sign-off of `hanley_ref_lp` and the project's own checks on its layout (run
record 18, figures in `runs/signoff.csv`). It ended SIGNOFF PASS with 29
checks passed and the rest not applicable, every own check passed, and
`make signoff` exited with status 0. Release 1.1's final DEF and release
1.2's ECO were rebuilt byte for byte. No sign-off item is pending.

Release 1.2 (commit f051c3c, tag `v1.2`, the ECO of run 68), release 1.1
(commit 3f1d0a1, tag `v1.1`, layout of run 63) and release 1.0 (commit
8282b11, tag `v1.0`) are recorded in run records 16, 14 and 12;
`make signoff-r12` runs release 1.2's sign-off again.

## Targets and results

The figures below come from release 1.5's release run of commit 6d2edb0 on
the layout of run 130 (run record 22): sign-off measures the sign-off rows,
and the project's own checks on the same layout (`make repair-checks`) the
rest. Release 1.4's figures come from its release run (run record 20).

| Target | Limit | Release 1.5 (run 130) | Release 1.4 (run 117) | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed | `make signoff` |
| Setup slack, SS, 5% OCV, 28 ps uncertainty | >= 0 | +4.0 ps | +8.1 ps | sign-off slack |
| Hold slack, SS and FF | >= 0; FF >= +6.7 ps | +26.7 ps SS, +9.1 ps FF | +15.7, +9.0 ps | sign-off slack, goals |
| Release 1.3's outline and pins kept | frozen table | ports, pins, pin order, outline, M8 and M9 unchanged | base layers too | sign-off frozen |
| Three faults of release 1.4 | each caught on release 1.4, passing on release 1.5 | 8 of 8 cases caught; twelve runs pass | - | `make repair-faults`, sign-off bench |
| Outline | die at most 60,139 um2 | 299.376 x 200.880 um, 56.5% placed | same | sign-off goals, frozen, placement |
| Cells | about 50,000 | 55,656 synthesized | 55,591 synthesized | sign-off size |
| Standard-cell area | recorded | 11,625 um2 | 11,525.8 um2 | sign-off figures |
| Wire | recorded | 1,029,989 um | 983,759 um | sign-off figures |
| Standard-cell power, full load, typical | <= 95% of 16.76 mW (change 2) | 15.515 mW, 92.6% (sign-off: 15.389 mW) | 14.968 mW (sign-off: 14.845 mW) | `make repair-checks`, sign-off power |
| Idle standard-cell power | <= 15% of full load | 10.0% | 10.1% | `make repair-checks` |
| Partial-load standard-cell power | <= 75% of full load | 67.9% | 67.1% | `make repair-checks` |
| Scan shift power | recorded | 12.971 mW | 12.681 mW | `make repair-checks` |
| Transform at two butterflies | <= 14,000 cycles | 12,493 cycles | same | sign-off goals (testbench) |
| Trigger to first sample | fixed, <= 10 cycles | 9 cycles, spread 0 | same | sign-off goals (testbench) |
| Static IR drop per rail | <= 3% | 1.17% | 1.17% | sign-off ir |
| Line and branch coverage; mutants | >= 90%; >= 85%, >= 70% control | 99.57%, 99.23%; 93.3%, 90% | 99.71%, 99.69%; 96.7%, 90% | sign-off coverage, mutants |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing pass | same | sign-off drc, lvs, routing |
| Final netlist equal to the RTL | proved | proved against the repaired RTL | proved | sign-off equiv and rtl, `make repair-checks` |
| SLVT share of cells | <= 28% | 3.10% | 2.93% | `make repair-checks` |
| Delay cells | recorded | 2,472 | 2,498 | `make repair-checks` (hold classes) |
| Core clock skew, SS / FF | <= 80 ps / recorded | 31.9 / 23.9 ps | 40.0 / 28.2 ps | `make repair-checks` |
| Core clock insertion delay, SS / FF | <= 350 ps / recorded | 281.7 / 179.9 ps | 263.0 / 170.1 ps | `make repair-checks` |
| Macro clock lead, least, SS / FF | recorded | 28.4 / 15.2 ps | 27.7 / 10.3 ps | `make repair-checks` |
| Flops behind clock gates | >= 90% | 97.45% | 97.4% | `make repair-checks` |
| Scan | 16 chains within 10 flops | 896 to 897 flops, spread 1 | 897 to 898 | `make repair-checks` |
| Control outputs after reset, four-state | none unknown | none | none | `make repair-checks` |
| Timing views against flat timing | within 3 ps | 2.19 ps | 1.30 ps | `make repair-checks` |
| Global-routing overflow, first route / after repair | none | 2 / 0 edges: fails | none | `make repair-checks` |
| Bad inputs of the own checks | all refused | 16 of 16 | 20 of 20 | `make repair-check-fails` (after the run) |

The table below gives release 2.0's layout (run 129) beside release 1.4
from its trial sign-off at commit de67114 and `make compact-checks`; it is
not a release run. Release 1.4's full table follows it.

| Target | Limit | Release 2.0 trial (run 129) | Release 1.4 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 28 passed, goals open (cell power), record failed | SIGNOFF PASS, 29 passed |
| Die | <= 240.000 x 200.880 um, <= 48,212 um2 | 239.976 x 200.880 um, 48,206 um2 | 299.376 x 200.880 um |
| Setup slack, SS | >= 0 | +13.7 ps | +8.1 ps |
| Hold slack, SS and FF | >= 0; FF >= +6.7 ps | +23.3 ps SS, +9.0 ps FF | +15.7, +9.0 ps |
| Standard-cell power, full load | <= 102% of release 1.4's | 15.279 mW at sign-off (102.9%), 15.397 mW own (102.9%): open | 14.845 mW, 14.968 mW |
| Idle and partial-load power | <= 15%, <= 75% of full load | 10.0%, 66.8% | 10.1%, 67.1% |
| Static IR drop per rail | <= 3% | 1.18% | 1.17% |
| SLVT share of cells | <= 28% | 3.01% | 2.93% |
| Core clock skew, SS / FF | <= 80 ps | 36.8 / 24.7 ps | 40.0 / 28.2 ps |
| Core clock insertion, SS / FF | <= 350 ps | 270.6 / 173.9 ps | 263.0 / 170.1 ps |
| Flops behind clock gates | >= 90% | 97.4% | 97.4% |
| Trigger to first sample | fixed, <= 10 cycles | 9 cycles, spread 0 | same |
| Scan | 16 chains within 10 flops | 897 to 898, spread 1 | same |
| Global-route overflow | none | none; fresh route 120%, 3.9% above 100% | none; 119%, 1.9% |
| Detailed routing, DRC, LVS | clean | clean | clean |
| Standard-cell area | recorded | 11,485.3 um2 | 11,525.8 um2 |
| Delay cells; at the macros | recorded | 2,502; 372 | 2,498; 619 (release 1.3) |
| Wire (sign-off) | recorded | 952,200 um | 983,759 um |
| Timing views against flat timing | within 3 ps | 16.0 ps: fails | 1.30 ps |
| Derivative floorplan check and its bad inputs | pass, 6 of 6 refused | pass, 6 of 6 | - |
| Bad inputs of the own checks | all refused | 16 of 16 (`make compact-check-fails`) | 20 of 20 |

The figures below come from release 1.4's release run of commit 2f173e8 on
the ECO's layout (run 117, run record 20): sign-off measures the sign-off rows, and the
project's own checks on the same layout (`make eco2-checks`) the rest.
Release 1.3's figures (run 114, run record 18) follow.

| Target | Limit | Release 1.4 | Release 1.3 | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed | `make signoff` |
| Setup slack, SS, 5% OCV, 28 ps uncertainty | >= 0 | +8.1 ps | +8.1 ps | sign-off slack |
| Hold slack, SS and FF | >= 0; FF >= +6.7 ps | +15.7 ps SS, +9.0 ps FF | +15.6, +9.0 ps | sign-off slack, goals |
| Release 1.3's layout kept | frozen table, no exception | base layers, ports, pins, pin order, outline, M8 and M9 unchanged | (against release 1.2) | sign-off frozen |
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | - | sign-off goals, `flow/eco2_compare.py` |
| Masks that differ | metal and via layers only | M2 to M7, V1 to V6 | - | `make eco2-masks` (after the run) |
| Hand-off LEF | equal to release 1.3's | byte for byte | - | run record 19 |
| Standard-cell power, full load, typical | <= 95% of 16.76 mW | 14.968 mW, 89.3% | 14.968 mW (sign-off: 14.845 mW) | `make eco2-checks` |
| Standard-cell area | equal to release 1.3's | 11,525.8 um2 | 11,525.8 um2 | sign-off figures |
| Cells | about 50,000 | 55,591 synthesized from the patched RTL; the layout keeps release 1.3's 55,445 and its spares | 55,445 synthesized | sign-off size and figures |
| Outline | die at most 60,139 um2 | 299.376 x 200.880 um, 56.4% placed | same | sign-off goals, frozen, placement |
| Transform at two butterflies | <= 14,000 cycles | 12,493 cycles | same | sign-off goals (testbench) |
| Trigger to first sample | fixed, <= 10 cycles | 9 cycles, spread 0 | same | sign-off goals (testbench) |
| Static IR drop per rail | <= 3% | 1.17% | 1.17% | sign-off ir |
| Line and branch coverage; mutants | >= 90%; >= 85%, >= 70% control | 99.71%, 99.69%; 96.7%, 90% | 99.71%, 99.69%; 96.7%, 90% | sign-off coverage, mutants |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing pass | same | sign-off drc, lvs, routing |
| Final netlist equal to the RTL | proved | proved against change 3's patched RTL in two steps | proved | sign-off equiv and rtl, `make eco2-equiv` |
| SLVT share of cells | < 16.1% (limit 28%) | 2.93% | 2.93% | `make eco2-checks` |
| Delay cells | recorded | 2,498 | 2,498 | `make eco2-checks` (hold classes) |
| Core clock skew, SS / FF | <= 80 ps / recorded | 40.0 / 28.2 ps | 40.0 / 28.2 ps | `make eco2-checks` |
| Core clock insertion delay, SS / FF | <= 350 ps / recorded | 263.0 / 170.1 ps | 262.9 / 170.1 ps | `make eco2-checks` |
| Macro clocks against their target, SS / FF | within 10 ps / recorded | 7.3 / 24.7 ps | 7.3 / 24.7 ps | `make eco2-checks` |
| Macro clock lead, least, SS / FF | recorded | 27.7 / 10.3 ps | 27.7 / 10.3 ps | `make eco2-checks` |
| Flops behind clock gates | >= 90% | 97.4% | 97.4% | `make eco2-checks` |
| Idle standard-cell power | <= 15% of full load | 10.1% | 10.1% | `make eco2-checks` |
| Partial-load standard-cell power | <= 75% of full load | 67.1% | 67.1% | `make eco2-checks` |
| Scan shift power | recorded | 12.681 mW | 12.680 mW | `make eco2-checks` |
| Scan | 16 chains within 10 flops, longest 898 | 897 to 898 flops, spread 1 (chain 14: 898) | 897 to 898 | `make eco2-checks` |
| Control outputs after reset, four-state | none unknown | none | none | `make eco2-checks` |
| Timing views against flat timing | within 3 ps | 1.30 ps | 1.30 ps | `make eco2-checks` |
| Global-routing overflow | none | none | none | `make eco2-checks` |
| Bad inputs of the own checks | all refused | 20 of 20 | 17 of 17 | `make eco2-check-fails` (after the run) |

Full-load power of the block is 65.8 mW at the typical corner in the
sign-off, as in release 1.3, of which the macro figures take about 51 mW.
The ECO's changed paths have at least +120 ps of setup at SS and +21 ps of
hold at FF (run record 19, section 3). The spare survey after the change is
in section 14.5 of the integration notes: the `ctrl` cluster has 3 SDFHx1
and 8 gates left, and the other four clusters all of theirs.

## Closed and open

The RTL of release 1.1 is frozen at commit a0c9f8d (runs/07-closure.rst),
and changes 1, 3 and 5 are the only changes since, as the patches in
`eco/` (`eco/0*`, `eco/1*` and `eco/2*`); changes 2 and 4 change no RTL. The outline is a core of 295.056 by 196.560 um in a die of
299.376 by 200.880 um (60,139 um2), derived in section 12.1 of the
specification. The layout settings hold it as fixed figures, and the
floorplan check fails on any other.

The derivative's outline is a core of 235.656 by 196.560 um in a die of
239.976 by 200.880 um, derived in section 16.1 of the specification, and
its own floorplan check holds the slot, release 1.3's west and east pins
and its core, aspect and utilization bounds.

Closed at release 1.5 (run record 22):

- The three faults are repaired at their causes, each with cases that fail
  on release 1.4's RTL (`make repair-faults`, 8 of 8) and pass on the
  repaired RTL, and the values that the core derives from other control
  registers were read for the same skew (specification, section 17.1).
- The sign-off's mutant draw on the repaired sources left the discard of
  accumulate entry 8 alive until two ingress_review cases reached the high
  entries; its survivor on the lookup-stage term of `open_valid_next` has
  the proof `drop_open`, with its bad input, in `make proofs`.
- Change 3's DONE faults run on the repaired copy (`make done-faults`, 10
  of 10).
- The interface specification's ten added or corrected statements, with
  the figures of `make event-timing`.

Closed for release 2.0 so far, on run 129 (run record 21):

- The floorplan budget, the review rows DV-1 to DV-4 with their fixes
  (doc/design_review.rst, section 7), and the derivative's floorplan check
  with six bad inputs, in `make ci`.
- Global routing leaves no edge over capacity after the first route and
  after repair, detailed routing is clean, and the sign-off passes timing,
  DRC, LVS, IR drop, gate-level simulation, equivalence and the frozen
  ports and pin order.
- The macros' clock targets follow their launching registers; R1A and R1B
  take 150 delay cells (394 in release 1.3).
- Release 1.3's final DEF rebuilds byte for byte as before with the flow
  of commit de67114, whose change 4 settings are off by default. Releases
  1.1, 1.2 and 1.4 were not rebuilt after the change.

Closed at release 1.4:

- Every target of change 3 is met in the release run, frozen table
  included, with the review rows MR-1 to MR-5 fixed and covered
  (doc/design_review.rst, section 6).
- The survey, trials and chosen ECO, the spares used, the rerouted nets,
  the changed paths' timing, the masks and the Liberty differences are in
  run record 19; the register, firmware sequence, masks, chains, timing and
  spares left in section 14 of the integration notes.
- The R1A and R1B hold cause is traced: their write data registers are
  clocked 10.6 and 6.2 ps earlier at FF, directly by ICGx3 leaf gates (run
  record 19, section 6).
- `make eco2-check-fails` refuses every bad input of the own checks on the
  ECO's layout (20 of 20), and `make done-faults-eco2` nine planted faults of
  the DONE logic.
- The untested trigger for which both not armed and playout running hold
  is now driven by the patched testbench, with the model giving code 1.
- Release 1.3's sign-off stays a make target (`make signoff-r13`).

Closed at release 1.3:

- Every target of change 2 is met in the release run, with the review
  findings PR-1 to PR-5 fixed and covered (doc/design_review.rst,
  section 5).
- The analyses of release 1.2 (power by group, region and flavour, delay
  cells by class, threshold changes by stage, the flow-to-sign-off gap) and
  the measures and margins that follow from them are in specification
  section 14.
- Release 1.1's database and release 1.2's ECO still rebuild byte for byte
  from the checkout, and `make signoff-r12` signs release 1.2 off again.
- `make check-fails` runs the own checks' bad inputs on release 1.1's layout
  and, through `make lp-check-fails`, on change 2's (17 of 17 refused after
  the release run); `make eco1-check-fails` on release 1.2's.
- The review items of release 1.2: the power report follows its tables, the
  reset mutant of `u_play.trigger_armed_q` has the proof armed_reset, and
  the untested trigger that is both not armed and during a playout has its
  decided outcome written down (doc/design_review.rst, section 6).

Open points, each written down where it is tracked:

- Release 1.5's own overflow check fails on the first global route (2
  edges one track over, none after repair), and its setup at SS is +4.0
  ps (run record 22, sections 2 and 6).
- Release 1.5's standard cells take 15.515 mW at full load in the own
  power check, 3.7% more than release 1.4's layout of nearly the same
  logic; the cause was not traced.
- The accumulate entries that the new ingress_review cases reach were read
  from a probe copy of the RTL, which the bench cannot see, and the model's
  N_RB rule assumes that a write's address and data arrive at the command's
  cycle.
- Release 2.0 is deferred and implements release 1.4's logic without the
  repairs; it would take release 1.5's patches before a release.

- Release 2.0's cell power (102.9% against 102%) and its views check
  (16.0 ps against 3 ps) are open, with no release run yet (above, and run
  record 21, sections 4 and 5). The fresh global route puts 3.9% of the die
  above 100%, against release 1.3's 1.9%, over the R1 and R2 wall.

- Release 1.3's and 1.4's setup at SS is +8.1 ps, where release 1.2 kept +90.6 ps: the repairs aim
  at 0 ps and the power recovery keeps 5 ps in the flow's own extraction,
  which reads the worst paths up to 12.8 ps under the sign-off (run record
  18). A top's flat timing can read paths inside a block a few ps worse.
- Hold at FF is +9.0 ps in releases 1.3 and 1.4 and +9.1 ps in release 1.5. The ECO stage repairs it on OpenROAD's extraction;
  paths from input ports read it up to 4.7 ps better in the flow than at
  sign-off because their budgets count from one register for both corners,
  and are repaired to 14 ps. The 9 ps margin rests on four layouts (runs 99
  to 114), not on a bound (run record 17).
- Delay cells grew from 2,189 to 2,498 in release 1.3: shift paths took 95
  fewer, but the inputs of R1A and R1B took 340 more. The cause is traced
  (above), but two points are not: the hold repair padded about 3.4 pins for
  each pin under its margin, and release 1.2's tree stage placed 54 cells
  where its saved database shows no pin under the margin (run record 19,
  section 6). The base layers are closed, so no fix is made.
- The saving is 10.7% of the standard cells' power, against the 16%
  estimated in specification section 14.2 from timer-only bounds.
- The rtl check rests 573 of 45,186 compare points on random cycles; the
  proofs of the three surviving mutants leave the other blocks and the
  macros free and join the ring proof to the engine proofs by an argument
  (tests/proofs/README.rst).
- Change 3's own points (doc/design_review.rst, section 7): a disarm in the
  cycle of a capture's last sample, or the cycle after, leaves DONE clear;
  the disarm sweep assumes equal write latency in both sweeps; the
  sign-off's mutant draw put no mutant in the DONE logic, for which `make
  done-faults` stands in.
- Hold at SS reads +15.7 ps against release 1.3's +15.6 ps on the same
  untouched path from `scan_in[8]`; the 0.1 ps was not traced (run record
  20).
- The `ctrl` spare cluster has no NAND2, NOR2 or OAI21 left, so a later
  metal-only fix near the control registers must use the `play` cluster,
  74 um to the north (integration notes, section 14.5).
- The equivalence of the ECO's netlist with the patched RTL is proved in
  two steps, through the patched synthesis; a single proof did not conclude
  (run record 19, section 5).
- The first `make eco2-check-fails` refused 18 of 19 bad inputs: its
  equivalence case was not made; it was fixed and the mask comparison's
  case added after the release run, so the release commit's
  `make eco2-checks` does not include the mask comparison.
- The kit has no antenna rules, so antennas are unchecked. The macros have
  typical timing views only, so paths through them are estimates at SS and
  FF, and the Liberty views say so. The kit has no LVS deck: sign-off traces
  the GDS's metal and vias to the cells' pins.
- The power figures leave out glitch power and are taken at the typical
  corner (doc/power.rst, section 7).

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off groups of the sources (lock, design, testbench,
coverage, mutants), synthesis and the layout through detailed placement,
the floorplan and clock-gating checks together with the inputs that they
must refuse, equivalence of the placed netlist with the RTL, the early
sign-off of the placed design, the proofs of the surviving mutants, the
later-trigger trials of the window run, the same sign-off groups of release
1.5's configuration on its patched copy of the sources, release 1.5's
synthesis and layout through detailed placement with its floorplan check
and early sign-off, the planted DONE faults and the cases of the three
faults of release 1.4 on its RTL, and the derivative's lock and design
groups and its layout through detailed placement with its floorplan check
and bad inputs. `.ci/run` runs the same targets in two lanes side by side
(`make ci-function` and `make ci-layout`), after the patched copies that
both read. From an empty build folder in a clean clone, with an empty HOME,
it took 12.5 minutes on this machine's 15 cores at commit c812f8b and
passed, alone on the machine (13.3 minutes at commit 1afccd0 while a
sign-off shared the cores). The sign-off
groups of releases 1.2 and 1.4's sources (`make signoff-function-eco1`,
`make signoff-function-eco2`) and release 1.3's placement (`make lp-place`)
are no longer in CI, since release 1.5's copy carries their patches.

The other targets are listed below.

| Target | Result |
|---|---|
| `make signoff` | release 1.5: change 5's layout and views, release 1.3's layout (the frozen check's reference), the whole sign-off of `signoff/hanley_ref_repair.toml` and `make repair-checks` beside it; fails when either fails (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make repair` | change 5: patched copy of the sources in `build/repair/src` (`eco/2*.patch` over change 3's), its synthesis and its layout in `build/repair` with release 1.3's settings, to GDS and picture |
| `make repair-checks`, `make repair-check-fails` | the own checks on release 1.5's layout, as `make lp-checks`, with the spare survey; their bad inputs, after `make repair-checks` |
| `make repair-faults` | the cases of the three faults of release 1.4, run on release 1.4's RTL, where each must fail |
| `make event-timing` | the repaired bench with a cycle log bound in, at one to four butterflies: the cycles of the interface specification's event table |
| `make signoff-function-repair`, `make repair-place`, `make repair-early` | release 1.5's sign-off groups of the sources, its placement with the floorplan check, and its early sign-off |
| `make signoff-compact` | release 2.0: change 4's layout and views, the sign-off of `signoff/hanley_ref_compact.toml` and `make compact-checks` |
| `make compact` | change 4: the derivative in `build/compact` from change 3's synthesis with `flow/settings_compact.tcl`, to GDS and picture |
| `make compact-checks` | the own checks on the derivative's layout, as `make lp-checks`, with its floorplan bounds, the delay cells at each macro (beside release 1.3's), the spare survey and the budget's figures |
| `make compact-check-fails` | the own checks' bad inputs on the derivative's layout, after `make compact-checks` |
| `make compact-check-floorplan`, `make compact-check-floorplan-fails` | the derivative's floorplan check on its placed layout: slot, west and east pins, core, aspect and utilization, and six bad inputs |
| `make compact-budget`, `make congestion-map` | the budget's figures of a DEF (units, connections, columns, wall crossings); a fresh global route of a database with its usage in tiles |
| `make macro-delay-cells` | hold delay cells in front of each macro input, by macro and pin group |
| `make signoff-r14` | release 1.4's sign-off: change 3's ECO on release 1.3's layout, `signoff/hanley_ref_eco2.toml` and `make eco2-checks` |
| `make eco2` | change 3: patched copy of the sources in `build/eco2/src`, its synthesis, and the metal-only ECO on release 1.3's final database, with GDS and pictures, in `build/eco2/` |
| `make views` | hand-off views of release 1.5's layout: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode; `make compact-views`, `make eco2-views`, `make lp-views` and `make eco1-views` build release 2.0's, 1.4's, 1.3's and 1.2's |
| `make eco2-checks` | the own checks on the ECO's layout: cell and wire comparison with release 1.3, floorplan, gating, the two-step equivalence, the mask comparison, and release 1.3's checks (`make lp-checks`) without their placed-netlist equivalence |
| `make eco2-check-fails` | the own checks' bad inputs on the ECO's layout, after `make eco2-checks` |
| `make eco2-equiv` | the ECO's netlist proved equal to the patched RTL in two steps, through the patched synthesis |
| `make eco2-masks` | the GDS layers that differ from release 1.3's; only metal and via layers may |
| `make eco2-survey`, `make eco2-spares` | the nets that change 3 taps with their slack, the spares of each cluster and a trial route of the changed nets on release 1.3's layout; the spares left and the tapped nets' slack on the ECO's |
| `make done-faults` | ten planted faults of the DONE logic, which release 1.5's patched testbench must fail (`make done-faults-eco2` on release 1.4's copy, `make refusal-faults` for change 1's REFUSAL) |
| `make macro-hold-paths` | hold paths into R1A's and R1B's inputs at FF on release 1.3's layout, with their clocks and delay cells |
| `make signoff-r13` | release 1.3's sign-off: change 2's layout and views, release 1.2's ECO (the frozen check's reference), the whole sign-off of `signoff/hanley_ref_lp.toml` and `make lp-checks` |
| `make lp` | change 2: its layout in `build/lp` from the patched copy's synthesis with `flow/settings_lp.tcl`, to GDS and picture |
| `make lp-checks` | the own checks on change 2's layout, as `make eco1-checks` lists them, with the clock check at FF as well and the delay cells by class |
| `make lp-check-fails` | the own checks' bad inputs on change 2's layout, after `make lp-checks` |
| `make lp-survey` | the spare clusters and the tightest gcells of a fresh global route of change 2's final placement |
| `make final picture` | release 1.1's clock tree, routing, ECO stage, fill, GDS merge and layout picture, in `build/` |
| `make eco1` | change 1: patched copy of the sources in `build/eco1/src`, its synthesis, and the ECO on release 1.1's final database, with GDS and pictures, in `build/eco1/` |
| `make power-breakdown stage-changes slack-gap` | analyses of a layout (`flow/analysis.mk`; `ANALYSIS_BUILD=build/lp FLOW_VARIANT=lp` for change 2's, `GAP_SIGNOFF=` its sign-off folder) |
| `make signoff-r12` | release 1.2's sign-off: release 1.1's layout and the ECO, both configurations (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) and `make eco1-checks` |
| `make eco1-checks` | the project's own checks on the ECO's layout: frozen exceptions against the patch, utilization, gating share, SLVT share, clock skew, insertion and macro clocks, scan shift and chain balance, four-state reset, global-routing overflow, equivalence with the patched RTL, power shares, hand-off views against flat timing |
| `make eco1-survey` | room, logic and global-route usage around the spare clusters, and the tightest gcells (`SURVEY_DB=` another database) |
| `make checks` | the same own checks on release 1.1's layout |
| `make hold-classes` | the delay cells of the newest layout by the class of endpoint that they serve |
| `make proofs` | proofs of the mutants that survive the sign-off's draw and that no test can catch (`make proofs-fail` runs their bad inputs) |
| `make power` | power of the full-load, idle and partial-load runs on the final netlist (18 to 32 minutes) |
| `make clock-regions` | clock-cell power below each root gate, from the last power run |
| `make shift-power` | power in scan shift at 100 MHz over 1,000 random-bit cycles (about 1.5 minutes) |
| `make scan-enable` | `scan_en` timed at the shift clock at SS and FF |
| `make power-report LAYOUT_RUN=N` | clock regions of each load and the generated tables of doc/power.rst and of the integration notes |
| `make pin-table LAYOUT_RUN=N` | pin, supply and chain tables of the integration notes |
| `make check-fails` | each own check, and each proof, on an input that it must refuse, on release 1.1's layout (after `make checks shift-power power-report`), on change 2's (after `make lp-checks`) and on change 3's (after `make eco2-checks`); `make eco1-check-fails` does the same on release 1.2's |
| `make window-trials` | window_late with later triggers, against a table of expected outcomes (about 40 s) |
| `bash tb/run_bench.sh` | the twelve testbench runs on the RTL in Verilator, with the ring's XFORM-entry check bound in (about 25 s) |

Every stage writes its database to `build/STAGE/`, and make rebuilds a stage
when one of its committed inputs changes. `build` may be a link to a folder
outside the checkout.

## Tools

The sign-off is the machine's `signoff` command, which the project needs
installed; only its verdict SIGNOFF PASS counts as signed off. The synthesis,
layout, simulation and equivalence tools, their versions and the step that
each runs are listed in `tools/README.rst`, which also holds the only files
that name them. Verilator, Yosys (cell models for gate-level runs), OpenROAD
(pictures, the extraction at FF of change 2's ECO stage and of change 3's survey) and KLayout
(GDS merge) are the open tools used.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | specification: function, formats, ring, transform, playout, clocks and resets, power plan, floorplan, sizes and margins, change 1 and its spare cells, change 2's analysis, measures and margins, change 3's function, method and budgets, change 4's floorplan budget and targets, change 5's faults, repairs and targets |
| `doc/interface.rst` | ports, registers, stream formats, the cycles of events and the outcome wherever requests meet |
| `doc/design_review.rst` | review cases, their fixes and the tests that cover them |
| `doc/integration.rst` | integration notes: clocks, resets, port timing, pins, trigger window, programming, power and IR drop, test, hand-off views, open points, change 3 (register, masks, chains, timing, spares left), change 4 (outline, pins, clock latencies, chains, spares, power), change 5 (function, layout, clock latencies, chains, spares, power) |
| `doc/power.rst` | power report: the three loads, clock by root gate, scan shift, what it leaves out, release 1.5's and the derivative's tables |
| `runs/README.rst` | table of runs and a record of each run that decided something |
| `tests/cases/README.rst` | testbench cases and the reference model |
