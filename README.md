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
upper and lower macros that holds wires and no cells. Tap pins are on the west edge,
trigger and reference pins on the east, control, clocks and scan on the south.

## Release 1.1

Release 1.1 is commit 3f1d0a1 (tag `v1.1`): RTL of commit a0c9f8d, the
testbench, constraints, flow and sign-off configuration of that commit, and
the layout of run 63. Its release run, `make signoff SIGNOFF_ARGS=--record
SIGNOFF_JOBS=14` from an empty build folder in a clean clone of that commit,
rebuilt synthesis and the layout to GDS, ended SIGNOFF PASS with 28 checks
passed and the rest not applicable, ran the project's own checks on the same
layout, all of which passed, and exited with status 0 (run record 14,
figures in `runs/signoff.csv`). No sign-off item is pending, and
`signoff/pending` has been removed.

Release 1.0 (commit 8282b11, tag `v1.0`, layout of run 52) also signed off,
but global routing left 2 gcell edges over capacity, and `make signoff`
ended with an error after SIGNOFF PASS (run record 12). Release 1.1 keeps
the channel between the A and B macros of R1 and R2 free of cells, keeps
more room beside R1's pin edge, halves the M6 straps and places at a
density of 0.50, and its global routes leave no edge over capacity (run
record 13).

The hand-off views are rebuilt from a checkout by `make views` (GDS, LEF,
Liberty at SS and FF, netlist, SPEF, and the SDC of each mode), and
`make signoff` rebuilds everything that the figures below come from.

## Targets and results

The figures below come from the release run on the layout of run 63. Sign-off
measures the first group, and the project's own checks (`make checks`) the
targets that sign-off does not measure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup slack, SS, 5% OCV, 28 ps uncertainty | >= 0 | +97.7 ps | sign-off slack |
| Hold slack, SS and FF | >= 0 | +22.2 ps SS, +6.8 ps FF | sign-off slack |
| Cells | about 50,000 | 55,533 synthesized, 67,274 placed | sign-off size, placement |
| Outline | die at most 60,139 um2 | 299.376 x 200.880 um (60,138.7 um2), 56.8% placed | sign-off goals, placement |
| Transform at two butterflies | <= 14,000 cycles | 12,493 cycles | sign-off goals (testbench) |
| Trigger to first sample | fixed, <= 10 cycles | 9 cycles, spread 0 | sign-off goals (testbench) |
| Static IR drop per rail | <= 3% | 1.17% | sign-off ir |
| Line and branch coverage | >= 90% | 99.7%, 99.7% | sign-off coverage |
| Mutants caught | >= 85%, >= 70% control | 96.7%, 90.0% | sign-off mutants |
| DRC, LVS, routing | clean | 0 judged markers, LVS and routing pass | sign-off drc, lvs, routing |
| Final netlist equal to the RTL | proved | proved | sign-off equiv and rtl, `make equiv-final` |
| SLVT share of cells | <= 28% | 16.1% | `make check-vt` |
| Core clock skew | <= 80 ps | 31.0 ps (sign-off: 31.5 ps) | `make check-clock`, sign-off clocks |
| Core clock insertion delay | <= 350 ps | 267.6 ps latest | `make check-clock` |
| Macro clocks against their target | within 10 ps | 8.3 ps | `make check-clock` |
| Flops behind clock gates | >= 90% | 97.5% (13,986 of 14,345) | `make check-gating` |
| Idle standard-cell power | <= 15% of full load | 10.4% | `make power` |
| Partial-load standard-cell power | <= 75% of full load | 67.6% | `make power` |
| Scan | 16 chains within 10 flops | 16 x 896 flops, spread 0 | `make check-scan` |
| Control outputs after reset, four-state | none unknown | none (RTL with its assertions, and netlist) | `make check-reset-x` |
| Timing views against flat timing | within 3 ps | 1.64 ps | `make check-views` |
| Global-routing overflow | none | none after the first route and after repair | `make check-overflow` |

Full-load power of the block is 67.5 mW at the typical corner, of which the
nine macros take 50.9 mW by their Liberty views and `[power.macro_mw]`
(doc/power.rst gives the three loads in full). The routed block holds 2,188
hold delay cells, against 5,489 in the layout of run 30, since each macro is
clocked by a buffered branch of its own and the route stage no longer
repairs hold against the global routes' pessimistic clock estimate (run
record 11).

## Closed and open

The RTL is frozen at commit a0c9f8d (runs/07-closure.rst): the last
reports, the power runs of run record 06 among them, call for no further RTL
change, and an RTL change now needs a reason from a report, a review or a
failing test, named in its commit. The outline that 52% starting
utilization gives is a core of 295.056 by 196.560 um (57,996 um2) in a die of
299.376 by 200.880 um (60,139 um2), derived in section 12.1 of the
specification. The layout settings hold it as fixed figures, and the
floorplan check fails on any other.

Closed at release 1.1:

- The whole sign-off passes at the frozen outline, with the outline among
  its goals, and every own check passes on the same layout, so `make
  signoff` ends without an error.
- Global routing leaves no gcell edge over its adjusted capacity after its
  first route or after the route stage's repairs. The edges of release 1.0
  were traced to the mouth of the channel between R1A and R1B, where R1's
  pin wires, the wires through the channel and those of cells placed in it
  met (run record 13).
- Each macro is clocked within 8.3 ps of the registers' mean arrival less
  40 ps, measured after routing, where R0A, R2A and TW were 30 to 48 ps late
  in run 30 (run record 11).
- The delay cells are sorted by the class of endpoint that they serve
  (`make hold-classes`), and the route stage no longer pads hold against
  the global routes' clock estimate (run record 11).
- The flow's timing was compared path by path with the sign-off's on the
  layout of release 1.0. The layout tool's extraction gives about 10% more
  wire capacitance than the sign-off's, which made the flow's setup 7.2 ps
  pessimistic and its FF hold 2.7 ps optimistic on the worst paths, and the
  scan inputs' reference register, chosen with both corners loaded, accounts
  for 1.9 ps more (run record 13).
- The rtl check pairs every register by name. Synthesis gives the
  transform's schedule and retire pipelines the names of the check's RTL
  reader, and the `[[retimed]]` entry is gone. 574 of 45,132 compare points
  rest on random cycles, 568 of them multiplier products.
- A first beat of symbol X+4 exactly at A(X+3) passes at T = 37,906 for
  X = 13 and 27, and the same case at T = 37,907 underruns, so the window
  bound of the specification holds with no cycle to spare. The reference
  model refuses captures whose outcome the specification leaves open, and
  `make window-trials` fails if it accepts one (tests/cases/README.rst).
- An assertion holds that a ring slot enters XFORM no sooner after its last
  fill write than the transform's first map query allows
  (`tb/ring_entry_check.sv`), and a bad input fires it.
- The four-state reset check runs with the RTL's assertions, and fails on an
  unknown control output (`make check-fails`).

Open points, each written down where it is tracked:

- Global routing's tightest gcells, over R2B just below the ring channel,
  still reach 119% of what detailed routing can fill, and 1.5% of the die
  lies above 100%, no better than release 1.0 (119% over TW, 1.3%). The
  margin for a metal-only ECO over the R1 and R2 wall stays small (run
  record 13).
- The SLVT share rose from 12.7% to 16.1% with the placement density of
  0.50, within the 28% limit. The repairs at detailed placement and after
  the tree changed more cells' threshold voltage in the wider placement, for
  a reason not traced, and the route stage's repair, which sizes
  all cells together, took setup to +97.7 ps at sign-off, far past what the
  period needs. A repair of the failing paths alone, which gave less setup
  on release 1.0's layout (run record 11), was not tried on this one (run
  record 13).
- Static IR drop rose from 0.75% to 1.17% with the M6 straps at twice the
  pitch, within the 3% limit.
- 2,472 scan shift paths join flops on different leaf nets and take 813
  delay cells, and short register paths between leaves take 861 more. An
  order of the chains by clock arrival cut 440 cells in release 1.0's flow
  but raised the routing demand, and was not kept (run record 11).
- Hold at FF is +6.8 ps at sign-off, inside the 8 ps hold uncertainty that
  the constraints already carry. The flow's own timing reads FF hold a few
  ps better than the sign-off's (run record 13), and the ECO stage's 8 ps
  margin is what covers that. A top's flat timing can read hold inside a
  block a few ps worse than the block alone.
- `scan_en`'s buffer tree reaches its last sink 1.40 ns after the pin at
  SS, against 0.93 ns in release 1.0; at the 100 MHz shift clock it must
  settle 1.32 ns before a rising edge (integration notes, section 9.2).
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
sign-off of the placed design, the proofs of the surviving mutants and the
later-trigger trials of the window run.
From an empty build folder in a clean clone it took 7.4 minutes on eight
threads at commit 349cdf1.

The other targets are listed below.

| Target | Result |
|---|---|
| `make final picture` | clock tree, routing, ECO, fill, GDS merge and layout picture, in `build/` |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of each mode |
| `make signoff` | the whole sign-off on the final layout (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`), then `make checks`; fails when either fails |
| `make checks` | the project's own checks: SLVT share, clock skew, insertion and macro clocks, scan shift, four-state reset, utilization, global-routing overflow, equivalence of the final layout, power shares, hand-off views against flat timing |
| `make hold-classes` | the delay cells of the newest layout by the class of endpoint that they serve |
| `make proofs` | proofs of the three mutants that survive the sign-off's draw (`make proofs-fail` runs their bad inputs) |
| `make power` | power of the full-load, idle and partial-load runs on the final netlist (18 to 32 minutes) |
| `make clock-regions` | clock-cell power below each root gate, from the last power run |
| `make shift-power` | power in scan shift at 100 MHz over 1,000 random-bit cycles (about 1.5 minutes) |
| `make scan-enable` | `scan_en` timed at the shift clock at SS and FF |
| `make power-report LAYOUT_RUN=N` | clock regions of each load and the generated tables of doc/power.rst and of the integration notes |
| `make pin-table LAYOUT_RUN=N` | pin, supply and chain tables of the integration notes |
| `make check-fails` | each own check, and each proof, on an input that it must refuse (after `make checks shift-power power-report`) |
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
| `doc/plan.rst` | specification: function, formats, ring, transform, playout, clocks and resets, power plan, floorplan, sizes and margins |
| `doc/interface.rst` | ports, registers, stream formats and the outcome wherever requests meet |
| `doc/design_review.rst` | review cases, their fixes and the tests that cover them |
| `doc/integration.rst` | integration notes: clocks, resets, port timing, pins, trigger window, programming, power and IR drop, test, hand-off views, open points |
| `doc/power.rst` | power report: the three loads, clock by root gate, scan shift, what it leaves out |
| `runs/README.rst` | table of runs and a record of each run that decided something |
| `tests/cases/README.rst` | testbench cases and the reference model |
