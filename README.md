# Hanley-REF

Hanley-REF is the transmit-monitor reference reconstructor of a 5G radio-unit
SoC. It takes the frequency-domain layers from a copy of the fronthaul stream,
weights them with the beam weights of the selected transmit chain, adds the
layers, runs a 4,096-point inverse FFT and plays the symbol out with its
cyclic prefix and phase compensation, from a capture trigger, as the reference
for the transmit-monitor correlator. It is one flat block, `hanley_ref`, on
ASAP7 at 1.0625 GHz, with nine SRAM macros and 55,533 synthesized cells.

![Layout of hanley_ref: SRAM columns and clock tree](doc/layout.png)

The picture is release 1.1's `build/final/hanley_ref.png` of `make picture`
(signal wires, supplies and fill hidden). From the west: the weight banks WB0 and WB1, ring
macros R0A and R0B, the transform's twiddle table TW against the north edge,
and the ring macros R1 and R2 back to back, with a channel between their
upper and lower macros that holds wires and no cells. Tap pins are on the west edge,
trigger and reference pins on the east, control, clocks and scan on the south.

## Release 1.2

Release 1.2 is commit f051c3c (tag `v1.2`). It adds the read-only register
REFUSAL at 0x038, which gives the cause and the symbol of the latest refused
trigger, and sets the ID revision to 1 (0x48520101). The change is an ECO on
the routed database of release 1.1: the RTL, testbench, model and flow of
release 1.1 stay as they are, the RTL, model and testbench changes are the
patches in `eco/`, and the ECO stage patches release 1.1's final database
(specification, section 13; run record 15). It copies 244 gates, 17 flops
and a clock gate of their own into the gaps beside their fan-in, removes the
110 gates of the replaced cones, moves and resizes no released cell, puts
the new flops on two core_clk scan chains (9 and 8), reroutes only the
touched nets, places 139 spare cells in five clusters for later metal-only
fixes, and leaves the M8 and M9 supply layers as they were.

Its release run, `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=14` from
an empty build folder in a clean clone of that commit, rebuilt release 1.1's
layout, the ECO and its views, ran the sign-off on both configurations and
the project's own checks on the ECO's layout (run record 16, figures in
`runs/signoff.csv`). Both configurations ended SIGNOFF PASS, with 28 and 29 checks passed and the rest not applicable, every own check on the ECO's layout passed, and `make signoff` exited with status 0. No sign-off item is pending.

Release 1.1 (commit 3f1d0a1, tag `v1.1`, layout of run 63) and release 1.0
(commit 8282b11, tag `v1.0`) are recorded in run records 14 and 12. `make`
still rebuilds release 1.1's database byte for byte, and its own sign-off
passed again in this release run with the figures of release 1.1.

## Change 2 (release 1.3), in progress

Change 2 implements release 1.2's logic afresh at its floorplan to recover
power and area (specification, section 14). Landed at commit 787adb1: the
analyses of release 1.2 (`flow/analysis.mk`), the implementation's settings
(`flow/settings_lp.tcl`), its build in `build/lp` (`make lp`, `make
lp-checks`), its sign-off configuration and `make lp-place lp-early` in
`make ci`. It is not signed off and not released: the last full trial layout
(run 95) ended with one gcell edge over capacity after the route stage's
repair, the layout with the fix for it (run 96) was not built, and neither
the whole sign-off nor the own checks have passed on a change 2 layout. The
figures below are release 1.2's. The run records of change 2 are not yet
written.

![Layout of release 1.2 with its spare clusters boxed](doc/layout_eco1.png)

The picture above is `build/eco1/final/hanley_ref_spares.png` of `make eco1`
at commit e3a0055: the ECO's layout, with the five spare clusters boxed.
The hand-off views are rebuilt from a checkout by `make views` from the
ECO's database (GDS, LEF, Liberty at SS and FF, netlist, SPEF, and the SDC
of each mode), and `make signoff` rebuilds everything that the figures below
come from.

## Targets and results

The figures below come from the release run on the ECO's layout (run 68).
Sign-off measures the first group, and the project's own checks on the same
layout (`make eco1-checks`) the targets that sign-off does not measure.
Release 1.1's figure follows where the change moved one.

| Target | Limit | Release 1.2 | Release 1.1 | Source |
|---|---|---|---|---|
| Setup slack, SS, 5% OCV, 28 ps uncertainty | >= 0 | +90.6 ps | +97.7 ps | sign-off slack |
| Hold slack, SS and FF | >= 0 | +22.0 ps SS, +6.7 ps FF | +22.2, +6.8 ps | sign-off slack |
| Cells | about 50,000 | 55,445 synthesized, 67,568 placed | 55,533, 67,274 | sign-off size, placement |
| Outline | die at most 60,139 um2 | 299.376 x 200.880 um (60,138.7 um2), 56.9% placed | same, 56.8% | sign-off goals, frozen, placement |
| Transform at two butterflies | <= 14,000 cycles | 12,493 cycles | same | sign-off goals (testbench) |
| Trigger to first sample | fixed, <= 10 cycles | 9 cycles, spread 0 | same | sign-off goals (testbench) |
| Static IR drop per rail | <= 3% | 1.17% | same | sign-off ir |
| Line and branch coverage | >= 90% | 99.7%, 99.7% | same | sign-off coverage |
| Mutants caught | >= 85%, >= 70% control | 96.7%, 90.0% | same | sign-off mutants |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing pass | same | sign-off drc, lvs, routing |
| Final netlist equal to the RTL | proved | proved against the patched RTL | proved | sign-off equiv and rtl, `make eco1-checks` |
| Released layout kept (change 1) | frozen table | ports, pins, pin order, outline, placement, clock tree, M8 and M9 unchanged but as listed | - | sign-off frozen |
| ECO cells added, removed, moved, resized | 420, 110, 0, 0 | 404, 110, 0, 0 | - | sign-off frozen and goals |
| ECO nets rerouted | <= 1,000 | 982 | - | sign-off frozen and goals |
| SLVT share of cells | <= 28% | 16.1% | 16.1% | `make eco1-checks` |
| Core clock skew | <= 80 ps | 29.9 ps (sign-off: 28.9 ps) | 31.0 (31.5) ps | `make eco1-checks`, sign-off clocks |
| Core clock insertion delay | <= 350 ps | 267.6 ps latest | 267.6 ps | `make eco1-checks` |
| Macro clocks against their target | within 10 ps | 8.1 ps | 8.3 ps | `make eco1-checks` |
| Flops behind clock gates | >= 90% | 97.3% (13,994 of 14,376) | 97.5% | `make eco1-checks` |
| Idle standard-cell power | <= 15% of full load | 10.6% | 10.4% | `make eco1-checks` |
| Partial-load standard-cell power | <= 75% of full load | 67.7% | 67.6% | `make eco1-checks` |
| Scan | 16 chains within 10 flops | 896 to 905 flops, spread 9 | 16 x 896 | `make eco1-checks` |
| Control outputs after reset, four-state | none unknown | none (patched RTL with its assertions, and ECO netlist) | none | `make eco1-checks` |
| Timing views against flat timing | within 3 ps | 1.64 ps | 1.64 ps | `make eco1-checks` |
| Global-routing overflow | none | none after the ECO's routes | none | `make eco1-checks` |

Full-load power of the block is 67.5 mW at the typical corner, of which
the nine macros take 50.9 mW (67.5 and 50.9 mW in release 1.1).

## Closed and open

The RTL of release 1.1 is frozen at commit a0c9f8d (runs/07-closure.rst),
and change 1 is the only change since, as the patches in `eco/`. The outline
is a core of 295.056 by 196.560 um in a die of 299.376 by 200.880 um
(60,139 um2), derived in section 12.1 of the specification. The layout
settings hold it as fixed figures, and the floorplan check fails on any
other.

Closed at release 1.2:

- REFUSAL and the revision, with the review findings CR-1 to CR-5 fixed and
  covered (doc/design_review.rst, section 4). The twelve testbench runs hold
  the new cases, pass on the patched RTL and fail on release 1.1's. Coverage
  of the patched copy is 99.7% of lines and branches, and 29 of 30 drawn
  mutants and 18 of 20 in control logic are caught.
- The ECO's netlist is proved equal to the patched RTL (`make eco1-checks`,
  and the sign-off's equiv and rtl checks).
- The ECO's sign-off passes with its frozen table against release 1.1's
  final DEF: ports, pins, pin order, outline, placement of every released
  cell, the clock tree and the M8 and M9 layers, with the removed cells and
  the new clock sinks listed by name and reason, and its own targets on
  cells added, removed, moved and resized and nets rerouted.
- Every own check passes on the ECO's layout.

Open points, each written down where it is tracked:

- Setup at SS fell from +97.7 to +90.6 ps. The ECO isolates the patch's
  loads only on released paths below 80 ps of its own timing, and the
  sign-off's worst paths of the two layouts were not compared path by path
  (run records 15 and 16).
- A fresh global route of the ECO's placement finds the same tightest
  gcells, 119% of what detailed routing can fill, now at (248.5, 30.8) um,
  and 2.2% of the die above 100%, against 1.5% on release 1.1's placement by
  the same method. The ECO's incremental routes leave no gcell edge over
  capacity (run record 16).
- The SLVT share (16.1%), the 813 scan-shift delay cells, the `scan_en` tree
  of 1.40 ns and the flow's extraction, about 10% over the sign-off's, are as
  in release 1.1 (run record 13).
- Hold at FF is +6.7 ps at sign-off, inside the 8 ps hold uncertainty of
  the constraints. A top's flat timing can read hold inside a block a few
  ps worse than the block alone.
- The testbench has no trigger for which both not armed and playout running
  hold, since the specification leaves the cycle at which a disarm stops a
  playout open; the reset of `u_play.trigger_armed_q` can be removed with no
  run failing, by reasoning unobservable but not proved; and the power runs
  of the ECO's checks use release 1.1's cases, whose loads are the same
  (doc/design_review.rst, section 5).
- A metal-only fix with the spare cells is described in the integration
  notes (section 11.2) but was not tried.
- The proofs of the three surviving mutants leave the other blocks and the
  macros free, model the root clock gates as register enables, and join
  the ring proof to the engine proofs by an argument (tests/proofs/README.rst).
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
later-trigger trials of the window run, and the same sign-off groups of
change 1's configuration on the patched copy of the sources.
From an empty build folder in a clean clone it took 10.6 minutes on eight
threads at commit a5a3ece; later commits change only documents and log
excerpts.

The other targets are listed below.

| Target | Result |
|---|---|
| `make final picture` | release 1.1's clock tree, routing, ECO stage, fill, GDS merge and layout picture, in `build/` |
| `make eco1` | change 1: patched copy of the sources in `build/eco1/src`, its synthesis, and the ECO on release 1.1's final database, with GDS and pictures, in `build/eco1/` |
| `make views` | hand-off views of change 2's layout (`build/lp`): GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode; `make eco1-views` builds release 1.2's |
| `make signoff` | change 2's layout, its whole sign-off (`signoff/hanley_ref_lp.toml`) and `make lp-checks`; fails when either fails. Change 2 is not yet signed off (see Change 2 below) |
| `make signoff-r12` | release 1.2's sign-off: release 1.1's layout and the ECO, both configurations (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) and `make eco1-checks` |
| `make eco1-checks` | the project's own checks on the ECO's layout: frozen exceptions against the patch, utilization, gating share, SLVT share, clock skew, insertion and macro clocks, scan shift and chain balance, four-state reset, global-routing overflow, equivalence with the patched RTL, power shares, hand-off views against flat timing |
| `make eco1-survey` | room, logic and global-route usage around the spare clusters, and the tightest gcells (`SURVEY_DB=` another database) |
| `make checks` | the same own checks on release 1.1's layout |
| `make hold-classes` | the delay cells of the newest layout by the class of endpoint that they serve |
| `make proofs` | proofs of the three mutants that survive the sign-off's draw (`make proofs-fail` runs their bad inputs) |
| `make power` | power of the full-load, idle and partial-load runs on the final netlist (18 to 32 minutes) |
| `make clock-regions` | clock-cell power below each root gate, from the last power run |
| `make shift-power` | power in scan shift at 100 MHz over 1,000 random-bit cycles (about 1.5 minutes) |
| `make scan-enable` | `scan_en` timed at the shift clock at SS and FF |
| `make power-report LAYOUT_RUN=N` | clock regions of each load and the generated tables of doc/power.rst and of the integration notes |
| `make pin-table LAYOUT_RUN=N` | pin, supply and chain tables of the integration notes |
| `make check-fails` | each own check, and each proof, on an input that it must refuse, on release 1.1's layout (after `make checks shift-power power-report`) and on change 2's (after `make lp-checks`); `make eco1-check-fails` does the same on release 1.2's |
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
(pictures) and KLayout (GDS merge) are the open tools used.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | specification: function, formats, ring, transform, playout, clocks and resets, power plan, floorplan, sizes and margins, change 1 and its spare cells |
| `doc/interface.rst` | ports, registers, stream formats and the outcome wherever requests meet |
| `doc/design_review.rst` | review cases, their fixes and the tests that cover them |
| `doc/integration.rst` | integration notes: clocks, resets, port timing, pins, trigger window, programming, power and IR drop, test, hand-off views, open points |
| `doc/power.rst` | power report: the three loads, clock by root gate, scan shift, what it leaves out |
| `runs/README.rst` | table of runs and a record of each run that decided something |
| `tests/cases/README.rst` | testbench cases and the reference model |
