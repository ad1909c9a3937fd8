# Hanley-REF

Hanley-REF is the transmit-monitor reference reconstructor of a 5G radio-unit
SoC. It takes the frequency-domain layers from a copy of the fronthaul stream,
weights them with the beam weights of the selected transmit chain, adds the
layers, runs a 4,096-point inverse FFT and plays the symbol out with its
cyclic prefix and phase compensation, from a capture trigger, as the reference
for the transmit-monitor correlator. It is one flat block, `hanley_ref`, on
ASAP7 at 1.0625 GHz, with nine SRAM macros and 55,533 synthesized cells.

![Layout of hanley_ref: SRAM columns and clock tree](doc/layout.png)

The picture is `build/final/hanley_ref.png` of `make picture` (signal wires,
supplies and fill hidden). From the west: the weight banks WB0 and WB1, ring
macros R0A and R0B, the transform's twiddle table TW against the north edge,
and the ring macros R1 and R2 back to back, with a channel between their
upper and lower macros. Tap pins are on the west edge,
trigger and reference pins on the east, control, clocks and scan on the south.

## Targets and results

The figures below come from the layout of run 30 (RTL of commit a0c9f8d,
flow of commit f076039, testbench of commit 6dfd7e0), measured by the whole
sign-off run of runs/09-wall-channel.rst (`make signoff SIGNOFF_ARGS=--record`,
SIGNOFF PASS, figures in `runs/signoff.csv`) or by the project's own checks
on the same layout where sign-off does not measure the target (`make checks`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, SS, 5% OCV, 28 ps uncertainty | >= 0 | +54.9 ps | sign-off slack |
| Hold slack, SS and FF | >= 0 | +23.6 ps SS, +8.8 ps FF | sign-off slack |
| Cells | about 50,000 | 55,533 synthesized, 69,961 placed | sign-off size, placement |
| Transform at two butterflies | <= 14,000 cycles | 12,493 cycles | sign-off goals (testbench) |
| Trigger to first sample | fixed, <= 10 cycles | 9 cycles, spread 0 | sign-off goals (testbench) |
| SLVT share of cells | <= 28% | 11.4% | `make check-vt` |
| Core clock skew | <= 80 ps | 55.6 ps (sign-off: 54.0 ps) | `make check-clock`, sign-off clocks |
| Core clock insertion delay | <= 350 ps | 271.2 ps max, 239.4 ps mean | `make check-clock` |
| Flops behind clock gates | >= 90% | 97.5% (13,986 of 14,345) | `make check-gating` |
| Idle standard-cell power | <= 15% of full load | 10.1% | `make power` |
| Partial-load standard-cell power | <= 75% of full load | 66.9% | `make power` |
| Static IR drop per rail | <= 3% | 1.06% | sign-off ir |
| Scan | 16 chains within 10 flops | 16 x 896 flops, spread 0 | `make check-scan` |
| Control outputs after reset, four-state | none unknown | none (RTL and netlist) | `make check-reset-x` |
| Line and branch coverage | >= 90% | 99.7%, 99.7% | sign-off coverage |
| Mutants caught | >= 85%, >= 70% control | 96.7%, 90.0% | sign-off mutants |
| Outline at 52% starting utilization | 1.5:1 | 295.056 x 196.560 um core, 57.0% placed | sign-off placement |
| Global-routing overflow | none | 0 gcell edges, before and after the route stage's repairs | `make check-overflow` |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing pass | sign-off drc, lvs, routing |
| Final netlist equal to the RTL | proved | proved | `make equiv-final`, sign-off equiv and rtl |

Full-load power of the block is 66.9 mW at the typical corner, of which the
nine macros take 51.0 mW by their Liberty views and `[power.macro_mw]`. The
routed block holds 5,466 hold delay cells, against 9,877 before the scan
chains were regrouped by clock leaf net (runs/08-scan-order.rst) and 6,115
before the upper macros got clock taps within reach (runs/09-wall-channel.rst).

## Closed and open

The RTL is frozen at commit a0c9f8d (runs/07-closure.rst): the last
reports, the power runs of run record 06 among them, call for no further RTL
change, and an RTL change now needs a reason from a report, a review or a
failing test, named in its commit. The outline that 52% starting
utilization gives is a core of 295.056 by 196.560 um (57,996 um2) in a die of
299.376 by 200.880 um (60,139 um2), derived in section 12.1 of the
specification.

Sign-off: the whole run on the layout of run 30 (RTL a0c9f8d, commit
f076039) ends SIGNOFF PASS, with every check passed or not applicable
(runs/09-wall-channel.rst, figures in `runs/signoff.csv`). The same run from
an empty build folder in a clean clone of that commit gave the same layout
and the same verdict, with its lock check not applicable because the locked
limits were not found beside that clone. The rtl check pairs the transform's schedule and
retire pipelines only through `[[retimed]]`, and rests 578 of 45,296 compare
points on random cycles. Global routing ends with no overflow, before and
after the route stage's repairs, and `signoff/pending` is empty. The
project's own checks all pass (`make checks`, `make check-fails`), and the
three mutants that survive the sign-off's draw are proved unable to change
an output (`make proofs`, tests/proofs/README.rst).

Open points, each written down where it is tracked:

- The layout routes with no overflow, but with no spare tracks at its
  tightest gcells, over the control pins of R1B, where global routing
  foresees 121% of what detailed routing can fill. The same settings without
  the channel through the R1 and R2 columns left nine edges over (run record
  09).
- R0A, R2A and TW are clocked 30 to 48 ps after their target, because no
  earlier net of the tree lies within reach of their clock pins, and hold
  253 and 263 delay cells in front of the inputs of R2A and TW (run record
  09).
- The proofs of the three surviving mutants leave the other blocks and the
  macros free, model the root clock gates as register enables, and join
  the ring proof to the engine proofs by an argument (tests/proofs/README.rst).
- Packing the schedule pipelines so that the rtl check pairs them by name
  made that check report differences that the equivalence job and the
  testbench do not show, so they stay under `[[retimed]]` (run record 08).
- The 37,906-cycle end of the trigger window holds with one cycle to spare
  in the five-symbol captures, and a first beat exactly at the window's
  opening is not run; the reference model does not refuse such open cases
  (open points of doc/design_review.rst). `make window-trials` reruns
  window_late with later triggers: one cycle later both captures pass, two
  cycles later each underruns, and the model refuses those variants as open
  (tests/cases/README.rst, section 5).
- The kit has no antenna rules, so antennas are unchecked. The macros have
  typical timing views only, so paths through them are estimates at SS and
  FF. The kit has no LVS deck: sign-off traces the GDS's metal and vias to
  the cells' pins.
- The four-state reset check runs without the RTL's assertions, which fire
  on unknown state before the reset synchronizers act (tools/README.rst).

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off groups of the sources (lock, design, testbench,
coverage, mutants), synthesis and the layout through detailed placement,
the floorplan and clock-gating checks together with the inputs that they
must refuse, equivalence of the placed netlist with the RTL, the early
sign-off of the placed design, the proofs of the surviving mutants and the
later-trigger trials of the window run.
From an empty build folder in a clean clone it took 7 minutes on eight
threads at commit 75eaac1.

The other targets are listed below.

| Target | Result |
|---|---|
| `make final picture` | clock tree, routing, fill, GDS merge and layout picture, in `build/` |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make signoff` | the whole sign-off on the final layout (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |
| `make checks` | the project's own checks: SLVT share, clock skew and insertion, scan shift, four-state reset, utilization, global-routing overflow, equivalence of the final layout, power shares |
| `make proofs` | proofs of the three mutants that survive the sign-off's draw (`make proofs-fail` runs their bad inputs) |
| `make power` | power of the full-load, idle and partial-load runs on the final netlist (about 32 minutes) |
| `make clock-regions` | clock-cell power below each root gate, from the last power run |
| `make check-fails` | each own check, and each proof, on an input that it must refuse |
| `make window-trials` | window_late with later triggers, against a table of expected outcomes (about 40 s) |
| `bash tb/run_bench.sh` | the twelve testbench runs on the RTL in Verilator (about 25 s) |

Every stage writes its database to `build/STAGE/`, and make rebuilds a stage
when one of its committed inputs changes. `build` may be a link to a folder
outside the checkout.

## Tools

The sign-off is the machine's `signoff` command, which the project needs
installed; only its verdict SIGNOFF PASS counts as signed off. The synthesis,
layout, simulation and equivalence tools, their versions and the step that
each runs are listed in `tools/README.rst`, which also holds the only files
that name them. Verilator, Yosys (cell models for gate-level runs), OpenROAD
(pictures) and KLayout (GDS merge) are the open tools used.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | specification: function, formats, ring, transform, playout, clocks and resets, power plan, floorplan, sizes and margins |
| `doc/interface.rst` | ports, registers, stream formats and the outcome wherever requests meet |
| `doc/design_review.rst` | review cases, their fixes and the tests that cover them |
| `doc/integration.rst` | integration notes: clocks, resets, timing views, floorplan |
| `runs/README.rst` | table of runs and a record of each run that decided something |
| `tests/cases/README.rst` | testbench cases and the reference model |
| `signoff/pending` | sign-off items that are open, with their figures |
