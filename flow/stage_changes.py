#!/usr/bin/env python3
# ============================================================================
# stage_changes.py    Cells added, removed and swapped at each stage
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from collections import Counter

CELL = re.compile(r"^(?P<stem>\w+?)_ASAP7_75t_(?P<vt>L|SL|R|SRAM)$")
SIZE = re.compile(r"^(?P<function>\w+?)x(?P<size>p\d+|\d+p\d+|\d+f?)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DLL|DHL)")
CLASSES = ("buffers", "delay", "clock", "registers", "logic", "tie", "physical", "macros")
CHANGES = ("size", "vt L>SL", "vt SL>L", "size+vt", "function")
# Inverters of both families do the same, and so do buffers and delay cells.
FUNCTION_FAMILY = {"CKINVDC": "INV", "HB1": "BUF", "HB2": "BUF", "HB3": "BUF", "HB4": "BUF"}

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="synthesized netlist, the first stage")
parser.add_argument("--hold-cells", required=True, help="delay cells of the last stage with their class")
parser.add_argument("--check-vt", default="flow/check_vt.py", help="the project's SLVT check")
parser.add_argument("stages", nargs="+", metavar="DEF", help="layout stages in order, as NAME=DEF")
args = parser.parse_args()


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_netlist(path):
    """Instance name to master of a flat netlist"""
    cells = {}
    instance = re.compile(r"^\s+(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master, name = match.groups()
            if not (CELL.match(master) or MACRO.match(master) or PHYSICAL.match(master)):
                fail(f"{path}: unknown master {master} of {name}")
            cells[name.lstrip("\\")] = master
    if not cells:
        fail(f"{path}: no cell instance")
    report = os.path.join(os.path.dirname(path), "cells.rpt")
    if os.path.isfile(report):
        with open(report) as text:
            total = re.search(r"^\s+(\d+)\s+[\d.]+\s+cells$", text.read(), re.M)
        if total and int(total.group(1)) != len(cells):
            fail(f"{path}: read {len(cells)} cells, {report} counts {total.group(1)}")
    return cells, set()


def read_def(path):
    """Instance name to master, and the buffers and inverters that drive clock nets"""
    cells = {}
    declared = None
    clock_drivers = set()
    section = None
    connections = []
    in_connections = False
    clock_net = False
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                section = "components"
                continue
            if words[0] == "NETS":
                section = "nets"
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "components" and words[0] == "-":
                if len(words) < 3:
                    fail(f"{path}:{number}: unreadable component: {line.strip()}")
                cells[words[1].replace("\\", "")] = words[2]
            elif section == "nets":
                if words[0] == "-":
                    connections = []
                    in_connections = True
                    clock_net = False
                    line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
                if in_connections:
                    head, plus, _ = line.partition("+")
                    connections.extend(pair.findall(head))
                    if plus:
                        in_connections = False
                if "+ USE CLOCK" in line:
                    clock_net = True
                if line.rstrip().endswith(";") and clock_net:
                    for name, pin in connections:
                        if pin in ("Y", "GCLK"):
                            clock_drivers.add(name.replace("\\", ""))
                    clock_net = False
    if declared is None or declared != len(cells):
        fail(f"{path}: read {len(cells)} components, the DEF declares {declared}")
    return cells, clock_drivers


def check_vt_share(path):
    """SLVT share that the project's own check gives for a DEF"""
    result = subprocess.run([sys.executable, args.check_vt, path], capture_output=True, text=True)
    match = re.search(r"^FIGURE slvt_cells_pct ([\d.]+)$", result.stdout, re.M)
    if not match:
        fail(f"{args.check_vt} gave no SLVT share for {path}: {(result.stdout + result.stderr).strip()[-200:]}")
    return float(match.group(1))


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

def split_master(master):
    """Function, size and flavour of a kit cell, or None"""
    cell = CELL.match(master)
    if not cell:
        return None
    size = SIZE.match(cell.group("stem"))
    if not size:
        return cell.group("stem"), "", cell.group("vt")
    function = FUNCTION_FAMILY.get(size.group("function"), size.group("function"))
    return function, cell.group("stem"), cell.group("vt")


def cell_class(name, master, clock_drivers):
    if PHYSICAL.match(master):
        return "physical"
    if MACRO.match(master):
        return "macros"
    if master.startswith("HB"):
        return "delay"
    if master.startswith("ICG") or name in clock_drivers:
        return "clock"
    if re.match(r"^(BUF|INV|CKINV)", master):
        return "buffers"
    if REGISTER.match(master):
        return "registers"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


def master_change(before, after):
    old, new = split_master(before), split_master(after)
    if not old or not new or old[0] != new[0]:
        return "function"
    sized = old[1] != new[1]
    swapped = old[2] != new[2]
    if sized and swapped:
        return "size+vt"
    if swapped:
        return f"vt {old[2]}>{new[2]}"
    return "size"


def slvt_share(cells):
    """check_vt.py's share: SLVT standard cells of all standard cells, taps, fill and macros apart"""
    flavours = Counter()
    for master in cells.values():
        if PHYSICAL.match(master) or MACRO.match(master):
            continue
        cell = CELL.match(master)
        if not cell:
            fail(f"no threshold voltage known for cell {master}")
        flavours[cell.group("vt")] += 1
    return 100.0 * flavours["SL"] / sum(flavours.values()), flavours


# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

stages = [("synth", args.netlist, *read_netlist(args.netlist))]
for entry in args.stages:
    name, _, path = entry.partition("=")
    if not path or not os.path.isfile(path):
        fail(f"no DEF for stage {entry}")
    stages.append((name, path, *read_def(path)))

rows = []
for (before_name, _, before, before_clock), (name, path, after, after_clock) in zip(stages, stages[1:]):
    added = Counter(cell_class(cell, after[cell], after_clock) for cell in after.keys() - before.keys())
    removed = Counter(cell_class(cell, before[cell], before_clock) for cell in before.keys() - after.keys())
    # Fill cells are named by their place, so a new fill reuses old names.
    changes = Counter(master_change(before[cell], after[cell])
                      for cell in after.keys() & before.keys()
                      if before[cell] != after[cell]
                      and not (PHYSICAL.match(before[cell]) or PHYSICAL.match(after[cell])))
    unknown = [key for key in changes if key not in CHANGES]
    if unknown:
        fail(f"{before_name} to {name}: master changes of kind {unknown}")
    rows.append((f"{before_name}>{name}", added, removed, changes))

shares = []
for name, path, cells, _ in stages:
    share, flavours = slvt_share(cells)
    if path.endswith(".def"):
        own = check_vt_share(path)
        if abs(own - share) > 0.006:
            fail(f"{name}: SLVT share {share:.2f}% here, {own:.2f}% by {args.check_vt}")
    shares.append((name, flavours, share))

# ----------------------------------------------------------------------------
# Delay cells by stage and endpoint class
# ----------------------------------------------------------------------------

final_name, _, final_cells, _ = stages[-1]
final_delay = {cell for cell, master in final_cells.items() if master.startswith("HB")}
hold_class = {}
with open(args.hold_cells) as listing:
    for number, line in enumerate(listing, 1):
        words = line.split()
        if len(words) != 3:
            fail(f"{args.hold_cells}:{number}: unreadable line: {line.strip()}")
        hold_class[words[0]] = words[2]
if set(hold_class) != final_delay:
    fail(f"{args.hold_cells} classes {len(hold_class)} delay cells, the {final_name} layout holds {len(final_delay)}"
         f" ({len(set(hold_class) - final_delay)} not in it, {len(final_delay - set(hold_class))} unclassed)")

origin = {}
for cell in final_delay:
    for name, _, cells, _ in stages:
        if cell in cells:
            origin[cell] = name
            break
origin_stages = [name for name, *_ in stages if name in origin.values()]
classes_seen = sorted(set(hold_class.values()), key=lambda key: (-sum(1 for c in hold_class.values() if c == key), key))
by_origin = Counter((origin[cell], hold_class[cell]) for cell in final_delay)
late_swaps = Counter(cell for cell in final_delay for name, _, cells, _ in stages
                     if cell in cells and not cells[cell].startswith("HB"))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

print("Cell changes from synthesis through each layout stage, by instance name")
for name, path, cells, _ in stages:
    print(f"  {name:<13} {path} ({len(cells)} instances)")
print()
print("Classes: buffers and inverters off the clock, hold delay cells (HB), clock cells (clock")
print("gates, and buffers and inverters that drive a net the DEF marks USE CLOCK), registers")
print("(flops and latches), other logic, tie cells, fill, tap and decap cells, and macros.")
print()

width = max(len(row[0]) for row in rows)
header = f"%-{width}s" + " %9s" * len(CLASSES)
print("Cells added")
print(header % ("stage", *CLASSES))
for transition, added, _, _ in rows:
    print(header % (transition, *(added[key] for key in CLASSES)))
print()
print("Cells removed")
print(header % ("stage", *CLASSES))
for transition, _, removed, _ in rows:
    print(header % (transition, *(removed[key] for key in CLASSES)))
print()
print("Cells kept whose master changed: by size alone, by flavour alone in either direction,")
print("by both, or to another function (such as a flop swapped for a scan flop). Fill, tap and")
print("decap cells are left out, since the fill is laid anew under names of its places.")
header = f"%-{width}s" + " %9s" * len(CHANGES)
print(header % ("stage", *CHANGES))
for transition, _, _, changes in rows:
    print(header % (transition, *(changes[key] for key in CHANGES)))
print()

print("Threshold voltage of the standard cells after each stage, as flow/check_vt.py counts them")
print("%-13s %8s %8s %8s" % ("stage", "LVT", "SLVT", "SLVT %"))
for name, flavours, share in shares:
    print("%-13s %8d %8d %8.2f" % (name, flavours["L"], flavours["SL"], share))
print()

print(f"Hold delay cells of the {final_name} layout by the stage that placed them (the first stage")
print("whose layout holds the instance) and by the class of endpoint that flow/hold_classes.tcl gives")
header = "%-11s" + " %9s" * (len(origin_stages) + 1)
print(header % ("class", *origin_stages, "all"))
for key in classes_seen:
    print(header % (key, *(by_origin[(stage, key)] for stage in origin_stages),
                    sum(by_origin[(stage, key)] for stage in origin_stages)))
print(header % ("all", *(sum(by_origin[(stage, key)] for key in classes_seen) for stage in origin_stages),
                len(final_delay)))
if late_swaps:
    print(f"{len(late_swaps)} of them took an HB master only after their first stage.")
print()

for transition, added, removed, changes in rows:
    key = transition.replace(">", "_to_")
    print(f"FIGURE changes_{key}_added {sum(added.values())}")
    print(f"FIGURE changes_{key}_removed {sum(removed.values())}")
    for change in CHANGES:
        print(f"FIGURE changes_{key}_{change.replace(' ', '_').replace('>', '_to_').replace('+', '_')} {changes[change]}")
for name, _, share in shares:
    print(f"FIGURE changes_{name}_slvt_pct {share:.2f}")
for stage in origin_stages:
    print(f"FIGURE changes_delay_cells_from_{stage} {sum(by_origin[(stage, key)] for key in classes_seen)}")
print(f"PASS: {len(rows)} stage changes, {len(final_delay)} delay cells classed")
