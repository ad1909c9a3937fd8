#!/usr/bin/env python3
# ============================================================================
# collect_figures.py    Table of the project checks' figures
# ============================================================================

import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("checks", help="folder of the check results")
parser.add_argument("--power", help="folder of the power results, default CHECKS/power")
parser.add_argument("--floorplan", default="build/check_floorplan/report.txt", help="floorplan check report")
args = parser.parse_args()

power = args.power or os.path.join(args.checks, "power")


def read(path):
    try:
        with open(path) as report:
            return report.read()
    except OSError:
        return None


def figure(text, name):
    match = re.search(rf"^FIGURE {name} ([-\d.]+)", text or "", re.M)
    return match.group(1) if match else None


def verdict(text, passed, failed):
    if text is None:
        return "not run"
    if re.search(failed, text, re.M):
        return "FAIL"
    if re.search(passed, text, re.M):
        return "pass"
    return "unread"


def listed_netlist(path):
    text = read(path) or ""
    names = [line for line in text.split() if line.endswith(".v") and not line.startswith(("tests/", "tb/"))]
    return names[-1] if names else "-"


def source(text, pattern):
    match = re.search(pattern, text or "", re.M)
    return match.group(1) if match else "-"


rows = []

text = read(os.path.join(power, "report.txt"))
run = source(text, r"^Power of .* netlist (\S+),")
state = verdict(text, r"^Power check: PASS", r"^Power check: FAIL")
rows.append(("Idle standard-cell power", "15% of full load", figure(text, "idle_power_pct"), "%", state, run))
rows.append(("Partial-load standard-cell power", "75% of full load", figure(text, "partial_load_power_pct"), "%", state, run))

text = read(os.path.join(args.checks, "vt.txt"))
rows.append(("SLVT cells", "28%", figure(text, "slvt_cells_pct"), "%", verdict(text, r"^PASS", r"^FAIL"),
             source(text, r"^VT check of (\S+):")))

text = read(os.path.join(args.checks, "clock", "report.txt"))
state = verdict(text, r"^PASS", r"^FAIL")
run = source(text, r"^Clock check of (\S+):")
rows.append(("core_clk skew", "80 ps", figure(text, "core_clk_skew_ps"), " ps", state, run))
rows.append(("core_clk insertion delay", "350 ps", figure(text, "core_clk_insertion_ps"), " ps", state, run))
rows.append(("ctrl_clk insertion delay", "reported", figure(text, "ctrl_clk_insertion_ps"), " ps", state, run))

text = read(os.path.join(args.checks, "scan", "report.txt"))
rows.append(("Scan chain length spread", "10 flops", figure(text, "scan_chain_spread"), " flops",
             verdict(text, r"^Scan shift check: PASS", r"^Scan shift check: FAIL"),
             listed_netlist(os.path.join(args.checks, "scan", "files.f"))))

for view in ("rtl", "netlist"):
    text = read(os.path.join(args.checks, "reset_x", f"{view}.log"))
    match = re.search(r"^reset check: \d+ samples of \d+ control outputs, (\d+) unknown", text or "", re.M)
    state = "not run" if text is None else ("unread" if not match else ("pass" if match.group(1) == "0" else "FAIL"))
    rows.append((f"Unknown control outputs after reset ({view})", "0", match.group(1) if match else None, "",
                 state, "RTL" if view == "rtl" else listed_netlist(os.path.join(args.checks, "reset_x", "netlist.f"))))

text = read(args.floorplan)
match = re.search(r"utilization ([\d.]+)%", text or "")
rows.append(("Placed utilization", "floorplan check", match.group(1) if match else None, "%",
             verdict(text, r"^PASS", r"^FAIL"), source(text, r"^Floorplan check of (\S+):")))

text = read(os.path.join(args.checks, "views", "report.txt"))
rows.append(("Timing views against flat timing", "3 ps", figure(text, "views_deviation_ps"), " ps",
             verdict(text, r"^Views check: PASS", r"^Views check: FAIL"), source(text, r"^Views check of (\S+),")))

width = max(len(row[0]) for row in rows)
print(f"{'Target':<{width}}  {'Limit':<17} {'Measured':>12}  {'Check':<8} Run")
for name, limit, value, unit, state, run in rows:
    shown = f"{value}{unit}" if value is not None else "-"
    print(f"{name:<{width}}  {limit:<17} {shown:>12}  {state:<8} {run}")
