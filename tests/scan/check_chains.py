#!/usr/bin/env python3
# ============================================================================
# check_chains.py    Shifted chain lengths against the stitch report
# ============================================================================

import argparse
import re
import sys
from collections import Counter

CHAINS = 16
BALANCE = 10
SYNCHRONIZERS = ("u_core_reset_sync.", "u_ctrl_reset_sync.")

parser = argparse.ArgumentParser()
parser.add_argument("log", help="log of the shift simulation")
parser.add_argument("report", help="chain report of the scan stitch")
parser.add_argument("netlist", help="netlist that was simulated")
args = parser.parse_args()

faults = []

# Stitch report: "CHAIN INDEX NAME CLOCK" a flop, "CHAIN lockup NAME" a latch
reported = Counter()
chained = []
with open(args.report) as report:
    for number, line in enumerate(report, 1):
        fields = line.split()
        if len(fields) == 3 and fields[1] == "lockup":
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            sys.exit(f"{args.report}:{number}: unreadable line: {line.strip()}")
        reported[int(fields[0])] += 1
        chained.append(fields[2].replace("\\", ""))

# Simulation log
measured = {}
summary = None
with open(args.log) as log:
    for line in log:
        match = re.match(r"chain (\d+) length (\d+)$", line.strip())
        if match:
            measured[int(match.group(1))] = int(match.group(2))
        elif re.match(r"chain (\d+): ", line):
            faults.append(line.strip())
        elif line.startswith("scan shift:"):
            summary = line.strip()
if summary is None:
    faults.append(f"{args.log} has no summary line, so the simulation did not finish")

# Lengths and balance
print(f"{'chain':>5} {'stitched':>8} {'shifted':>8}")
for chain in range(CHAINS):
    stitched = reported.get(chain, 0)
    shifted = measured.get(chain)
    print(f"{chain:>5} {stitched:>8} {'-' if shifted is None else shifted:>8}")
    if stitched == 0:
        faults.append(f"chain {chain} is missing from the stitch report")
    if shifted is not None and shifted != stitched:
        faults.append(f"chain {chain} shifts through {shifted} flops, the stitch reported {stitched}")
extra = sorted(set(reported) - set(range(CHAINS)))
if extra:
    faults.append(f"the stitch reported chains {extra} beyond {CHAINS}")
if reported:
    spread = max(reported.values()) - min(reported.values())
    print(f"FIGURE scan_chain_spread {spread}")
    if spread > BALANCE:
        faults.append(f"chain lengths differ by {spread} flops, more than {BALANCE}")

# Reset synchronizers stay plain flops, off every chain
synchronizer_cells = []
with open(args.netlist) as netlist:
    for line in netlist:
        match = re.match(r"\s*(\w+)\s+\\?(u_c\w+_reset_sync\.\S+)\s*\(", line)
        if match and match.group(2).startswith(SYNCHRONIZERS) and match.group(1).startswith(("DFF", "SDF")):
            synchronizer_cells.append((match.group(1), match.group(2)))
if not synchronizer_cells:
    faults.append("no reset synchronizer flop found in the netlist")
for cell, name in synchronizer_cells:
    if cell.startswith("SDF"):
        faults.append(f"reset synchronizer flop {name} is a scan flop ({cell})")
for name in chained:
    if name.startswith(SYNCHRONIZERS):
        faults.append(f"reset synchronizer flop {name} is on a chain")
print(f"reset synchronizer flops off the chains: {len(synchronizer_cells)}")

print(f"FIGURE scan_flops {sum(reported.values())}")
for fault in faults:
    print(f"FAIL: {fault}")
print("Scan shift check: " + ("FAIL" if faults else "PASS"))
sys.exit(1 if faults else 0)
