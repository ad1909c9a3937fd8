#!/usr/bin/env python3
# ============================================================================
# power_shares.py    Idle and partial-load power as shares of full load
# ============================================================================

import argparse
import re
import sys

LOADS = ("full_load", "idle", "partial_load")
LIMITS_PCT = {"idle": 15.0, "partial_load": 75.0}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
MIN_ANNOTATED = 0.95

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="netlist that was simulated")
parser.add_argument("--database", required=True, help="layout that was analysed")
parser.add_argument("folders", nargs=3, metavar="FOLDER", help="results of full_load, idle and partial_load")
args = parser.parse_args()

faults = []


def read_run(load, folder):
    """Power groups, annotation and window of one load, or None"""
    run = {"groups": {}}
    try:
        with open(f"{folder}/sim.log") as log:
            text = log.read()
        with open(f"{folder}/power.txt") as report:
            power = report.read()
    except OSError as error:
        faults.append(f"{load}: {error}")
        return None

    figures = dict(re.findall(r"^FIGURE (power_\w+_ns) ([\d.]+)$", text, re.M))
    window = re.findall(r"^power window (?:from|to) (\d+) ps$", text, re.M)
    if len(figures) != 2 or len(window) != 2:
        faults.append(f"{load}: the netlist run gave no complete power window")
        return None
    run["from_ns"] = float(figures["power_from_ns"])
    run["to_ns"] = float(figures["power_to_ns"])
    if abs(int(window[0]) / 1000 - run["from_ns"]) > 0.001 or abs(int(window[1]) / 1000 - run["to_ns"]) > 0.001:
        faults.append(f"{load}: the activity window {window} ps is not the testbench's")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    run["verdict"] = verdicts[-1] if verdicts else "none"
    if run["verdict"] != "PASS":
        faults.append(f"{load}: the testbench run on the netlist ended with {run['verdict']}")

    annotated = re.search(r"^saif\s+(\d+)$", power, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", power, re.M)
    if not annotated or not unannotated:
        faults.append(f"{load}: no activity annotation in power.txt")
        return None
    run["annotated"] = int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    if run["annotated"] < MIN_ANNOTATED:
        faults.append(f"{load}: activity on {100 * run['annotated']:.1f}% of pins, under {100 * MIN_ANNOTATED:.0f}%")

    number = r"(-?\d+\.\d+e[-+]\d+)"
    for group in GROUPS:
        match = re.search(rf"^{group}\s+{number}\s+{number}\s+{number}\s+{number}\s", power, re.M)
        if not match:
            faults.append(f"{load}: no {group} line in power.txt")
            return None
        run["groups"][group] = [float(value) for value in match.groups()]
    return run


runs = {load: read_run(load, folder) for load, folder in zip(LOADS, args.folders)}

# Standard cells: every group but the macros and pads, in mW
print(f"Power of the standard cells at the typical corner, netlist {args.netlist}, layout {args.database}")
print("Each load over one symbol period of its testbench run. Macros are listed apart.")
print()
print(f"{'load':<13} {'window (ns)':>22} {'total':>8} {'internal':>8} {'switching':>9} {'leakage':>8} {'clock':>8} "
      f"{'macros':>8} {'share':>7} {'limit':>6} {'bench':>5}")
print(f"{'':<13} {'':>22} {'(mW)':>8} {'(mW)':>8} {'(mW)':>9} {'(mW)':>8} {'(mW)':>8} {'(mW)':>8}")
cells = {}
for load in LOADS:
    run = runs[load]
    if run is None:
        print(f"{load:<13} {'no result':>22}")
        continue
    groups = run["groups"]
    parts = [1000 * (groups["Total"][i] - groups["Macro"][i] - groups["Pad"][i]) for i in range(4)]
    internal, switching, leakage, total = parts
    cells[load] = total
    clock = 1000 * groups["Clock"][3]
    macros = 1000 * groups["Macro"][3]
    share = ""
    limit = ""
    if load in LIMITS_PCT and "full_load" in cells and cells["full_load"] > 0:
        share = f"{100 * total / cells['full_load']:.1f}%"
        limit = f"{LIMITS_PCT[load]:.0f}%"
    window = f"{run['from_ns']:.1f}-{run['to_ns']:.1f}"
    print(f"{load:<13} {window:>22} {total:>8.3f} {internal:>8.3f} {switching:>9.3f} {leakage:>8.3f} {clock:>8.3f} "
          f"{macros:>8.3f} {share:>7} {limit:>6} {run['verdict']:>5}")
print()

if "full_load" in cells and cells["full_load"] > 0:
    for load, limit in LIMITS_PCT.items():
        if load not in cells:
            continue
        share = 100 * cells[load] / cells["full_load"]
        print(f"FIGURE {load}_power_pct {share:.1f}")
        if share > limit:
            faults.append(f"{load} standard-cell power is {share:.1f}% of full load, above {limit:.0f}%")
    print(f"FIGURE full_load_cell_power_mw {cells['full_load']:.3f}")
else:
    faults.append("no full-load standard-cell power to compare with")

for fault in faults:
    print(f"FAIL: {fault}")
print("Power check: " + ("FAIL" if faults else "PASS"))
sys.exit(1 if faults else 0)
