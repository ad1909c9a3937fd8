#!/usr/bin/env python3
# ============================================================================
# compact_budget.py    Figures of a routed layout for the compact floorplan
# ============================================================================
#
# Reads a routed DEF (release 1.4's final DEF) and the LEFs, and prints the
# figures from which section 16 of the specification budgets the compact
# derivative's floorplan:
#   - the standard-cell area of each unit, with the cells that synthesis and
#     repair left unnamed given to the unit of most of their neighbours;
#   - the nets between each unit and each macro and pin group;
#   - the cell area in each column of the layout;
#   - the nets that cross the R1 and R2 wall, and where their routes cross
#     it (over the macros on M6, through the channel, or in the south strip),
#     against the tracks of each.
#
# usage: compact_budget.py DEF LEF...

import collections
import re
import sys

MACRO_TAGS = ["WB0", "WB1", "TW", "R0A", "R0B", "R1A", "R1B", "R2A", "R2B"]
SKIP_PREFIX = ("FILLER", "TAP", "PHY_EDGE", "DECAP")
# Nets with more pins than this carry no attribution (resets, enables)
FANOUT_LIMIT = 24
ROW_HEIGHT = 0.27


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "RECT" and macro and pin and pin not in pins[macro]:
                    x1, y1, x2, y2 = map(float, words[1:5])
                    pins[macro][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pins


def read_def(path):
    units = 1000
    die = None
    comps = {}
    ports = {}
    nets = {}
    tracks = {}
    rows = []
    section = None
    current = None
    port = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = (int(words[6]) / units, int(words[7]) / units)
                elif words[0] == "ROW":
                    # ROW name site x y orient DO count BY 1 STEP step 0
                    rows.append((int(words[3]) / units, int(words[4]) / units, int(words[7]), int(words[11]) / units))
                elif words[0] == "TRACKS":
                    tracks.setdefault((words[1], words[8]), []).append(int(words[6]) / units)
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                name, master = words[1], words[2]
                if "(" in words:
                    at = words.index("(")
                    x, y = int(words[at + 1]) / units, int(words[at + 2]) / units
                    orient = words[at + 4]
                else:
                    x = y = None
                    orient = "N"
                comps[name] = (master, x, y, orient)
            elif section == "PINS":
                if words[0] == "-":
                    port = words[1]
                    ports[port] = None
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("(", words.index("PLACED" if "PLACED" in words else "FIXED"))
                    ports[port] = (int(words[at + 1]) / units, int(words[at + 2]) / units)
            elif section == "NETS":
                if words[0] == "-":
                    current = {"name": words[1], "pins": [], "h": []}
                    nets[words[1]] = current
                    rest = words[2:]
                else:
                    rest = words
                parse_net_words(current, rest, units)
    return units, die, comps, ports, nets, tracks, rows


def parse_net_words(net, words, units):
    # Connections ( inst pin ) come before the routing. A route is a layer
    # and points; a point is ( x y [ext] ) with * for the previous value.
    i = 0
    layer = None
    last = None
    routed = net.get("routed", False)
    while i < len(words):
        word = words[i]
        if word in ("+", ";"):
            i += 1
            continue
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            if word != "NEW":
                routed = True
            layer = words[i + 1]
            last = None
            i += 2
            continue
        if word == "(" and not routed:
            net["pins"].append((words[i + 1], words[i + 2]))
            i += 4
            continue
        if word == "(" and routed:
            end = words.index(")", i)
            xs, ys = words[i + 1], words[i + 2]
            x = last[0] if xs == "*" else int(xs) / units
            y = last[1] if ys == "*" else int(ys) / units
            if last is not None and y == last[1] and x != last[0]:
                net["h"].append((layer, min(x, last[0]), max(x, last[0]), y))
            last = (x, y)
            i = end + 1
            continue
        i += 1
    net["routed"] = routed


def unit_of(name):
    if name.startswith(SKIP_PREFIX):
        return "skip"
    if name.startswith(("clkbuf", "macro_clock", "clockgate", "clk_")):
        return "clock tree"
    if name.startswith("spare"):
        return "spare cells"
    match = re.match(r"(u_[a-z0-9]+)[.\\]", name)
    if match:
        return match.group(1)
    return None


def main():
    def_path, lef_paths = sys.argv[1], sys.argv[2:]
    sizes, lef_pins = read_lef_sizes(lef_paths)
    units, die, comps, ports, nets, tracks, rows = read_def(def_path)

    macros = {}
    for name, (master, x, y, orient) in comps.items():
        w, h = sizes[master]
        if h > 10:
            tag = [t for t in MACRO_TAGS if t.lower() in name.lower()]
            macros[tag[0]] = (name, x, y, x + w, y + h, orient)
    macro_names = {v[0]: t for t, v in macros.items()}

    # ---- units -----------------------------------------------------------
    label = {}
    area = {}
    for name, (master, x, y, orient) in comps.items():
        if name in macro_names:
            continue
        w, h = sizes[master]
        area[name] = w * h
        label[name] = unit_of(name)
    neighbours = collections.defaultdict(list)
    for net in nets.values():
        cells = [p[0] for p in net["pins"] if p[0] in label]
        if len(net["pins"]) > FANOUT_LIMIT or any(label.get(c) == "clock tree" for c in cells):
            continue
        for cell in cells:
            neighbours[cell].extend(c for c in cells if c != cell)
    for _ in range(60):
        changes = 0
        for cell in label:
            if label[cell] is not None:
                continue
            votes = collections.Counter(label[n] for n in neighbours[cell]
                                        if label[n] not in (None, "skip", "clock tree", "spare cells"))
            if votes:
                label[cell] = votes.most_common(1)[0][0]
                changes += 1
        if not changes:
            break
    for cell in label:
        if label[cell] is None:
            label[cell] = "unattributed"

    print("Layout: %s, die %.3f x %.3f um" % (def_path, die[0], die[1]))
    print()
    print("Standard-cell area by unit (taps, end caps and fill left out)")
    totals = collections.Counter()
    counts = collections.Counter()
    for cell, unit in label.items():
        if unit != "skip":
            totals[unit] += area[cell]
            counts[unit] += 1
    whole = sum(totals.values())
    for unit, value in sorted(totals.items(), key=lambda kv: -kv[1]):
        print("  %-14s %7d cells %9.1f um2 %5.1f%%" % (unit, counts[unit], value, 100 * value / whole))
    print("  %-14s %7d cells %9.1f um2" % ("total", sum(counts.values()), whole))

    # ---- connections -----------------------------------------------------
    def group_of_port(port):
        for prefix, group in (("tap_", "tap pins"), ("trig_", "trigger pins"), ("ref_", "reference pins"),
                              ("axil_", "control pins"), ("scan_", "scan pins")):
            if port.startswith(prefix):
                return group
        return "clock and reset pins"

    links = collections.Counter()
    for net in nets.values():
        if len(net["pins"]) > FANOUT_LIMIT:
            continue
        ends = set()
        cell_units = set()
        for inst, pin in net["pins"]:
            if inst == "PIN":
                ends.add(group_of_port(pin))
            elif inst in macro_names:
                ends.add(macro_names[inst])
            elif label.get(inst) not in (None, "skip", "clock tree", "spare cells"):
                cell_units.add(label[inst])
        for unit in cell_units:
            for end in ends:
                links[(unit, end)] += 1
        macro_ends = sorted(e for e in ends if e in macros)
        for a in macro_ends:
            for b in macro_ends:
                if a < b:
                    links[(a, b)] += 1
    print()
    print("Nets between a unit and a macro or pin group (nets of up to %d pins)" % FANOUT_LIMIT)
    ends = MACRO_TAGS + ["tap pins", "trigger pins", "reference pins", "control pins", "scan pins"]
    unit_list = [u for u, _ in sorted(totals.items(), key=lambda kv: -kv[1])
                 if u not in ("clock tree", "spare cells", "unattributed")]
    print("  %-10s" % "" + "".join("%6s" % e.split()[0][:5] for e in ends))
    for unit in unit_list:
        print("  %-10s" % unit + "".join("%6d" % links[(unit, e)] for e in ends))

    # ---- columns ---------------------------------------------------------
    wb = macros["WB0"]
    r0 = macros["R0A"]
    r1a, r1b = macros["R1A"], macros["R1B"]
    r2a = macros["R2A"]
    columns = [
        ("west of WB", 0, wb[1], 0, die[1]),
        ("WB to R0", wb[3], r0[1], 0, die[1]),
        ("R0 to R1", r0[3], r1a[1], 0, die[1]),
        ("south of R1 and R2", r1a[1], r2a[3], 0, r1b[2]),
        ("east of R2", r2a[3], die[0], 0, die[1]),
        ("south of WB and R0", wb[1], r0[3], 0, macros["R0B"][2]),
    ]
    print()
    print("Standard-cell area and rows by column of the layout (units of most area in each)")
    for name, x1, x2, y1, y2 in columns:
        value = 0.0
        by_unit = collections.Counter()
        for cell, unit in label.items():
            if unit == "skip":
                continue
            master, x, y, orient = comps[cell]
            if x is None:
                continue
            w, h = sizes[master]
            cx, cy = x + w / 2, y + h / 2
            if x1 <= cx < x2 and y1 <= cy < y2:
                value += area[cell]
                by_unit[unit] += area[cell]
        # Rows of the column: the sites of each row between its edges
        room = 0.0
        for rx, ry, count, step in rows:
            if not y1 <= ry < y2:
                continue
            lo = max(rx, x1)
            hi = min(rx + count * step, x2)
            if hi > lo:
                room += (hi - lo) * ROW_HEIGHT
        top = ", ".join("%s %.0f" % kv for kv in by_unit.most_common(4))
        share = "%5.1f%%" % (100 * value / room) if room else "   - "
        print("  %-20s x %6.1f to %6.1f, y %6.1f to %6.1f: %8.1f um2 of cells in %8.1f um2 of rows, %s (%s)"
              % (name, x1, x2, y1, y2, value, room, share, top))

    # ---- wall crossings --------------------------------------------------
    wall_w = r1a[1]
    wall_e = r2a[3]
    wall_mid = (wall_w + wall_e) / 2
    def pin_x(inst, pin):
        if inst == "PIN":
            return ports[pin][0] if ports.get(pin) else None
        master, x, y, orient = comps[inst]
        w, h = sizes[master]
        px, py = lef_pins.get(master, {}).get(pin, (w / 2, h / 2))
        if orient in ("FN", "MY", "S", "R180"):
            px = w - px
        return x + px
    crossing = 0
    where = collections.Counter()
    for net in nets.values():
        xs = [pin_x(i, p) for i, p in net["pins"]]
        xs = [x for x in xs if x is not None]
        if not xs or min(xs) >= wall_w - 0.5 or max(xs) <= wall_e + 0.5:
            continue
        if net["name"] in ("VDD", "VSS"):
            continue
        crossing += 1
        kinds = set()
        for layer, x1, x2, y in net["h"]:
            if x1 <= wall_mid <= x2:
                if y < r1b[2]:
                    kinds.add("south strip")
                elif y < r1b[4]:
                    kinds.add("over B (%s)" % layer)
                elif y < r1a[2]:
                    kinds.add("channel (%s)" % layer)
                else:
                    kinds.add("over A (%s)" % layer)
        for kind in kinds or {"unrouted"}:
            where[kind] += 1
    print()
    print("Nets with pins on both sides of the R1 and R2 wall (x %.3f to %.3f): %d" % (wall_w, wall_e, crossing))
    for kind, value in sorted(where.items()):
        print("  crossing %-18s %5d nets" % (kind, value))
    step = {}
    for (axis, layer), values in tracks.items():
        if axis == "Y":
            # A layer with several patterns of tracks per row has one
            # track for each
            step[layer] = values[0] / len(values)
    print("  track steps (um): " + ", ".join("%s %.3f" % (l, step[l]) for l in ("M2", "M4", "M6") if l in step))
    wall_height = (r1a[4] - r1a[2]) + (r1b[4] - r1b[2])
    channel = r1a[2] - r1b[4]
    south = r1b[2]
    print("  M6 over the macros: %.2f um, %d tracks" % (wall_height, wall_height / step["M6"]))
    print("  channel: %.2f um, %d M2, %d M4, %d M6 tracks" % (channel, channel / step["M2"], channel / step["M4"],
                                                            channel / step["M6"]))
    print("  south strip: %.2f um, %d M2, %d M4, %d M6 tracks" % (south, south / step["M2"], south / step["M4"],
                                                                south / step["M6"]))


if __name__ == "__main__":
    main()
