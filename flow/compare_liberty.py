# ============================================================================
# compare_liberty.py    Arc differences between two timing models
# ============================================================================

import argparse
import re
import sys


def tables(path):
    found = {}
    pin = related = kind = ""
    depth_of_pin = None
    depth = 0
    text = open(path).read()
    for match in re.finditer(r'(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{|\}|(\w+)\s*:\s*"?([^;"]*)"?\s*;'
                             r'|values\s*\(([^;]*)\)\s*;', text):
        if match.group(0) == "}":
            depth -= 1
            if depth_of_pin is not None and depth < depth_of_pin:
                depth_of_pin = None
            continue
        if match.group(1):
            group, name = match.group(1), match.group(2).strip()
            depth += 1
            if group in ("pin", "bus"):
                pin, depth_of_pin = name, depth
            elif group == "timing":
                related = kind = ""
            elif group not in ("cell", "library") and depth_of_pin is not None:
                table = group
                key = (pin, related, kind, table)
                found.setdefault(key, [])
                found["_open"] = key
            continue
        if match.group(3):
            if match.group(3) == "related_pin":
                related = match.group(4).strip()
            elif match.group(3) == "timing_type":
                kind = match.group(4).strip()
            continue
        if match.group(5) is not None and "_open" in found:
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", match.group(5))]
            found[found["_open"]].extend(numbers)
    found.pop("_open", None)
    return {key: values for key, values in found.items() if values}


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--top", type=int, default=10)
args = parser.parse_args()

before = tables(args.before)
after = tables(args.after)
if not before or not after:
    sys.exit("compare_liberty: no tables read")
if set(before) != set(after):
    print(f"FAIL arcs differ: {sorted(set(before) ^ set(after))[:5]}")
    sys.exit(1)

changes = []
for key in before:
    if len(before[key]) != len(after[key]):
        print(f"FAIL table sizes differ at {key}")
        sys.exit(1)
    worst = max(abs(a - b) for a, b in zip(before[key], after[key]))
    if worst > 0:
        changes.append((worst, key))
changes.sort(reverse=True)
pins = sorted({key[0] for _, key in changes})
print(f"Tables: {len(before)}, {len(changes)} changed, on {len(pins)} pins")
print("Largest change  Pin                  Related pin  Type                 Table")
for worst, (pin, related, kind, table) in changes[:args.top]:
    print(f"{worst:>14.4f}  {pin:<20} {related:<12} {kind or '-':<20} {table}")
print(f"Changed pins: {', '.join(pins[:40])}{' and more' if len(pins) > 40 else ''}")
