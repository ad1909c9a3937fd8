#!/usr/bin/env python3
# ============================================================================
# check_vt.py    SLVT share of the standard cells in a DEF
# ============================================================================

import re
import sys
from collections import Counter

LIMIT_PCT = 28.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")

if len(sys.argv) != 2:
    sys.exit("usage: check_vt.py DESIGN.def")
def_file = sys.argv[1]

# COMPONENTS: "- NAME MASTER ..." and the lines that continue it
masters = Counter()
declared = None
inside = False
with open(def_file) as layout:
    for number, line in enumerate(layout, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            declared = int(words[1])
            inside = True
            continue
        if inside and words[:2] == ["END", "COMPONENTS"]:
            break
        if inside and words[0] == "-":
            if len(words) < 3:
                sys.exit(f"{def_file}:{number}: unreadable component: {line.strip()}")
            masters[words[2]] += 1

components = sum(masters.values())
if declared is None or components != declared:
    sys.exit(f"{def_file}: read {components} components, the DEF declares {declared}")

# Threshold voltage by the kit's suffix, physical-only cells and macros apart
by_vt = Counter()
physical = 0
macros = 0
for master, count in masters.items():
    if PHYSICAL.match(master):
        physical += count
    elif MACRO.match(master):
        macros += count
    else:
        match = CELL.match(master)
        if not match:
            sys.exit(f"{def_file}: no threshold voltage known for cell {master}")
        by_vt[match.group(1)] += count

cells = sum(by_vt.values())
if cells == 0:
    sys.exit(f"{def_file}: no standard cell")
share = 100.0 * by_vt["SL"] / cells
print(f"VT check of {def_file}: {cells} standard cells, not counting {physical} taps and fillers and {macros} macros")
print(f"  LVT {by_vt['L']}  SLVT {by_vt['SL']}  RVT {by_vt['R']}  SRAM {by_vt['SRAM']}")
print(f"FIGURE slvt_cells_pct {share:.2f}")
if share > LIMIT_PCT:
    print(f"FAIL: SLVT is {share:.2f}% of cells, above {LIMIT_PCT:.0f}%")
    sys.exit(1)
print(f"PASS: SLVT {share:.2f}% of cells, limit {LIMIT_PCT:.0f}%")
