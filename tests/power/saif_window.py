#!/usr/bin/env python3
# ============================================================================
# saif_window.py    Activity of a window from two activity files
# ============================================================================

import argparse
import re
import sys

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")

parser = argparse.ArgumentParser()
parser.add_argument("start", help="activity file closed at the window's start")
parser.add_argument("end", help="activity file closed at the window's end")
parser.add_argument("out", help="activity file of the window")
args = parser.parse_args()

nets = 0
with open(args.start) as start, open(args.end) as end, open(args.out, "w") as out:
    for number, (first, last) in enumerate(zip(start, end), 1):
        first = first.rstrip("\n")
        last = last.rstrip("\n")
        before = NET.match(first) or DURATION.match(first)
        after = NET.match(last) or DURATION.match(last)
        if not before and not after:
            if first != last or "(T0 " in first or "(TC " in first:
                sys.exit(f"line {number}: the files differ or the line is unreadable: {last}")
            out.write(last + "\n")
            continue
        if not before or not after or before.re is not after.re:
            sys.exit(f"line {number}: the files differ in structure: {first} / {last}")
        if after.re is DURATION:
            duration = int(after.group(1)) - int(before.group(1))
            if duration <= 0:
                sys.exit(f"window of {duration} time units")
            out.write(f"(DURATION {duration})\n")
            continue
        if before.group(2) != after.group(2):
            sys.exit(f"line {number}: net {before.group(2)} against {after.group(2)}")
        counts = [int(b) - int(a) for a, b in zip(before.groups()[2:], after.groups()[2:])]
        if min(counts) < 0:
            sys.exit(f"line {number}: negative count for net {after.group(2)}")
        t0, t1, tz, tx, tb, tc = counts
        out.write(f"{after.group(1)}({after.group(2)} (T0 {t0}) (T1 {t1}) (TZ {tz}) (TX {tx}) (TB {tb}) (TC {tc}))\n")
        nets += 1
    if start.readline() or end.readline():
        sys.exit("the files differ in length")

if nets == 0:
    sys.exit("no net in the activity files")
print(f"window activity of {nets} nets written to {args.out}")
