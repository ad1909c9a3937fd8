#!/usr/bin/env python3
# ============================================================================
# shift_power.py    Power of the scan shift window
# ============================================================================

import argparse
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
MIN_ANNOTATED = 0.95
CHAINS = 16

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="results of the shift power run")
parser.add_argument("--netlist", required=True, help="netlist that was simulated")
args = parser.parse_args()

faults = []

try:
    with open(f"{args.folder}/sim.log") as log:
        text = log.read()
    with open(f"{args.folder}/power.txt") as report:
        power = report.read()
except OSError as error:
    print(f"FAIL: {error}")
    print("Shift power: FAIL")
    sys.exit(1)

# Window and shift
figures = dict(re.findall(r"^FIGURE (shift_(?:from|to)_ns) ([\d.]+)$", text, re.M))
window = re.findall(r"^power window (?:from|to) (\d+) ps$", text, re.M)
if len(figures) != 2 or len(window) != 2:
    print("FAIL: the shift run gave no complete power window")
    print("Shift power: FAIL")
    sys.exit(1)
from_ns = float(figures["shift_from_ns"])
to_ns = float(figures["shift_to_ns"])
if abs(int(window[0]) / 1000 - from_ns) > 0.001 or abs(int(window[1]) / 1000 - to_ns) > 0.001:
    faults.append(f"the activity window {window} ps is not the testbench's")

lengths = {int(chain): int(length) for chain, length in re.findall(r"^chain (\d+) length (\d+)$", text, re.M)}
summary = re.search(r"^scan shift: (\d+) cycles, (\d+) chains without a clean shift$", text, re.M)
if not summary:
    faults.append("the shift testbench gave no summary line")
elif int(summary.group(2)) != 0 or len(lengths) != CHAINS:
    faults.append(f"{summary.group(2)} chains without a clean shift, {len(lengths)} lengths found")

# Power groups
annotated = re.search(r"^saif\s+(\d+)$", power, re.M)
unannotated = re.search(r"^unannotated\s+(\d+)$", power, re.M)
if not annotated or not unannotated:
    faults.append("no activity annotation in power.txt")
    share = 0.0
else:
    share = int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    if share < MIN_ANNOTATED:
        faults.append(f"activity on {100 * share:.1f}% of pins, under {100 * MIN_ANNOTATED:.0f}%")

number = r"(-?\d+\.\d+e[-+]\d+)"
groups = {}
for group in GROUPS:
    match = re.search(rf"^{group}\s+{number}\s+{number}\s+{number}\s+{number}\s", power, re.M)
    if not match:
        faults.append(f"no {group} line in power.txt")
        continue
    groups[group] = [1000 * float(value) for value in match.groups()]

# Report
print(f"Power in scan shift at the typical corner, netlist {args.netlist}")
print(f"Window {from_ns:.1f}-{to_ns:.1f} ns of the shift testbench, activity on {100 * share:.1f}% of pins")
print()
print(f"{'group':<14} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
print(f"{'':<14} {'(mW)':>9} {'(mW)':>9} {'(mW)':>9} {'(mW)':>9}")
for group in GROUPS:
    if group in groups:
        internal, switching, leakage, total = groups[group]
        print(f"{group:<14} {internal:>9.3f} {switching:>9.3f} {leakage:>9.3f} {total:>9.3f}")
print()

if "Total" in groups and "Macro" in groups:
    cells = groups["Total"][3] - groups["Macro"][3] - groups.get("Pad", [0.0] * 4)[3]
    print(f"FIGURE shift_power_mw {groups['Total'][3]:.3f}")
    print(f"FIGURE shift_cell_power_mw {cells:.3f}")
    print(f"FIGURE shift_window_ns {to_ns - from_ns:.1f}")
    if lengths:
        print(f"FIGURE shift_longest_chain {max(lengths.values())}")

for fault in faults:
    print(f"FAIL: {fault}")
print("Shift power: " + ("FAIL" if faults else "PASS"))
sys.exit(1 if faults else 0)
