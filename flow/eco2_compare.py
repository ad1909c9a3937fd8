# ============================================================================
# eco2_compare.py    Cells and wires of a metal-only change
# ============================================================================

import argparse
import re
import sys


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            sys.exit(f"eco2_compare: {path} has no {name} section")
        found[name] = match.group(1)
    header = text[: text.index("COMPONENTS")]
    found["HEADER"] = "\n".join(line for line in header.splitlines() if not line.startswith("#"))
    return found


def entries(section):
    items = {}
    for entry in section.split(";"):
        entry = " ".join(entry.split())
        if entry.startswith("- "):
            items[entry.split()[1]] = entry
    return items


def net_parts(entry):
    routed = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)", entry)
    head = entry[: routed.start()] if routed else entry
    wires = entry[routed.start():] if routed else ""
    pins = sorted(re.findall(r"\( (\S+ \S+) \)", head))
    return pins, wires


parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("--touched", required=True)
args = parser.parse_args()

start = sections(args.start)
final = sections(args.final)
touched = set(open(args.touched).read().split())
faults = []

# Cells, fill included
for name in ("HEADER", "PINS", "SPECIALNETS"):
    if start[name] != final[name]:
        faults.append(f"the {name.lower()} differ")
cells_start = entries(start["COMPONENTS"])
cells_final = entries(final["COMPONENTS"])
moved = [name for name in cells_start if cells_final.get(name) != cells_start[name]]
added = [name for name in cells_final if name not in cells_start]
print(f"Cells: {len(cells_start)} at the start, {len(moved)} changed or removed, {len(added)} added")
if moved or added:
    faults.append(f"{len(moved) + len(added)} cells differ, e.g. {(moved + added)[:3]}")

# Nets
nets_start = entries(start["NETS"])
nets_final = entries(final["NETS"])
new_nets = sorted(set(nets_final) - set(nets_start))
gone = sorted(set(nets_start) - set(nets_final))
pins_changed = []
rerouted = []
for name, entry in nets_final.items():
    if name not in nets_start:
        continue
    pins_start, wires_start = net_parts(nets_start[name])
    pins_final, wires_final = net_parts(entry)
    if pins_start != pins_final:
        pins_changed.append(name)
    elif wires_start != wires_final:
        rerouted.append(name)
print(f"Nets: {len(new_nets)} new, {len(gone)} removed, {len(pins_changed)} with moved pins, "
      f"{len(rerouted)} rerouted with the same pins")
for name in new_nets:
    print(f"  new net {name}")
for name in pins_changed:
    print(f"  pins moved {name}")
for name in rerouted:
    print(f"  rerouted {name}{'' if name in touched else ' (ripped up by detailed routing)'}")
if gone:
    faults.append(f"nets removed: {gone[:5]}")
untracked = [name for name in pins_changed + new_nets if name not in touched]
if untracked:
    faults.append(f"nets changed outside the patch: {untracked[:5]}")

if faults:
    for fault in faults:
        print(f"FAIL {fault}")
    sys.exit(1)
print("PASS no cell, pin or supply wire changed; wires changed only on the nets listed")
