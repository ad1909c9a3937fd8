#!/usr/bin/env python3
# ============================================================================
# slack_gap.py    Own timing of sign-off's worst endpoints, and the gap
# ============================================================================

import argparse
import os
import statistics
import sys

# Sign-off corner, check and own corner of each comparison
VIEWS = (("setup", "SS", "max", "slow"), ("hold", "FF", "min", "fast"))
CHECK_TYPES = {"max": ("setup", "output setup", "latch setup"), "min": ("hold", "output hold", "latch hold")}

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
select = commands.add_parser("endpoints", help="list the worst endpoints of the sign-off")
select.add_argument("--signoff", required=True, help="sign-off folder of the configuration")
select.add_argument("--count", type=int, default=100)
select.add_argument("--out", required=True, help="folder of the lists")
compare = commands.add_parser("report", help="compare the own timing with the sign-off's")
compare.add_argument("--out", required=True, help="folder of the lists and the own timing")
args = parser.parse_args()


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_signoff(path, check):
    """Worst slack in ps, check type and startpoint of each endpoint of one check"""
    if not os.path.isfile(path):
        fail(f"no sign-off timing {path}")
    ends = {}
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path}:{number}: {len(fields)} fields in a slack line, not 7")
            _, bound, kind, _, slack, endpoint, startpoint = fields
            if bound != check or kind not in CHECK_TYPES[check]:
                continue
            try:
                value = float(slack) * 1000.0
            except ValueError:
                fail(f"{path}:{number}: slack {slack} is no number")
            if endpoint not in ends or value < ends[endpoint][0]:
                ends[endpoint] = (value, kind, startpoint)
    if not ends:
        fail(f"{path} has no {check} slack line of types {', '.join(CHECK_TYPES[check])}")
    return ends


def correlation(xs, ys):
    if len(xs) < 3 or statistics.pstdev(xs) == 0 or statistics.pstdev(ys) == 0:
        return float("nan")
    return statistics.correlation(xs, ys)


# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

if args.command == "endpoints":
    os.makedirs(args.out, exist_ok=True)
    for check_name, signoff_corner, check, _ in VIEWS:
        path = os.path.join(args.signoff, "timing", "func", signoff_corner, "sta.tsv")
        ends = read_signoff(path, check)
        worst = sorted(ends.items(), key=lambda item: (item[1][0], item[0]))[:args.count]
        with open(os.path.join(args.out, f"{check_name}_{signoff_corner}.txt"), "w") as listing:
            for endpoint, (slack, kind, startpoint) in worst:
                listing.write(f"{endpoint}\t{slack:.3f}\t{kind}\t{startpoint}\n")
        print(f"{check_name} at {signoff_corner}: {len(worst)} worst of {len(ends)} endpoints of {path}")
    sys.exit(0)

# ----------------------------------------------------------------------------
# Gap
# ----------------------------------------------------------------------------

print("Slack of the sign-off's worst endpoints by the flow's own timing, against the sign-off's")
print("Own timing: the flow's Liberty of one corner alone, the layout's SPEF, the func constraints")
print("and propagated clocks. Gap is the own slack less the sign-off's, in ps, so a positive gap")
print("is own timing that is more optimistic. The path columns are of the own worst path: cells")
print("driving along it, and wire capacitance and routed length of the nets that they drive.")
print()

figures = []
for check_name, signoff_corner, check, own_corner in VIEWS:
    rows = []
    with open(os.path.join(args.out, f"{check_name}_{signoff_corner}.txt")) as listing:
        signoff = [line.rstrip("\n").split("\t") for line in listing if line.strip()]
    own_path = os.path.join(args.out, f"{check_name}_{own_corner}.tsv")
    if not os.path.isfile(own_path):
        fail(f"no own timing {own_path}")
    with open(own_path) as table:
        header = table.readline().rstrip("\n").split("\t")
        own = {}
        for line in table:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            own[fields["endpoint"]] = fields
    for endpoint, slack, kind, startpoint in signoff:
        if endpoint not in own:
            fail(f"{check_name}: no own timing of {endpoint}")
        entry = own[endpoint]
        own_slack = float(entry["slack_ps"])
        rows.append({
            "endpoint": endpoint, "kind": kind, "signoff": float(slack), "own": own_slack,
            "gap": own_slack - float(slack), "same_start": entry["startpoint"] == startpoint,
            "cells": int(entry["cells"]), "wire_cap": float(entry["wire_cap_ff"]),
            "wire_um": float(entry["wire_um"]),
        })

    gaps = [row["gap"] for row in rows]
    print(f"{check_name.capitalize()}: {len(rows)} worst endpoints at sign-off corner {signoff_corner}, "
          f"own timing at the {own_corner} corner")
    width = max(len(row["endpoint"]) for row in rows)
    print(f"%-{width}s %9s %9s %8s %5s %5s %8s %8s" % ("endpoint", "sign-off", "own", "gap", "start", "cells",
                                                     "wire_fF", "wire_um"))
    for row in rows:
        print(f"%-{width}s %9.1f %9.1f %8.1f %5s %5d %8.2f %8.1f" % (
            row["endpoint"], row["signoff"], row["own"], row["gap"],
            "same" if row["same_start"] else "other", row["cells"], row["wire_cap"], row["wire_um"]))
    same = sum(row["same_start"] for row in rows)
    print(f"Gap in ps: min {min(gaps):.1f}, median {statistics.median(gaps):.1f}, max {max(gaps):.1f}, "
          f"mean {statistics.mean(gaps):.1f}")
    print(f"The own worst path starts where the sign-off's does at {same} of {len(rows)} endpoints.")

    # Gap against the data path's wire, by thirds of wire capacitance
    caps = [row["wire_cap"] for row in rows]
    lengths = [row["wire_um"] for row in rows]
    print(f"Correlation of the gap with path wire capacitance {correlation(caps, gaps):+.2f}, "
          f"with routed wire length {correlation(lengths, gaps):+.2f}")
    ordered = sorted(rows, key=lambda row: row["wire_cap"])
    third = max(1, len(ordered) // 3)
    for part, label in ((ordered[:third], "lowest"), (ordered[third:-third], "middle"), (ordered[-third:], "highest")):
        if part:
            print(f"  {label:<7} third of wire capacitance ({min(r['wire_cap'] for r in part):.1f} to "
                  f"{max(r['wire_cap'] for r in part):.1f} fF): median gap "
                  f"{statistics.median(r['gap'] for r in part):.1f} ps")
    print()

    key = f"slack_gap_{check_name}_{signoff_corner.lower()}"
    figures += [f"FIGURE {key}_endpoints {len(rows)}",
                f"FIGURE {key}_min_ps {min(gaps):.1f}",
                f"FIGURE {key}_median_ps {statistics.median(gaps):.1f}",
                f"FIGURE {key}_max_ps {max(gaps):.1f}",
                f"FIGURE {key}_worst_signoff_ps {min(row['signoff'] for row in rows):.1f}",
                f"FIGURE {key}_worst_own_ps {min(row['own'] for row in rows):.1f}"]

for line in figures:
    print(line)
print("PASS: own timing of every listed endpoint compared")
