#!/usr/bin/env python3
# ============================================================================
# check_views.py    Hand-off views against the block and flat timing
# ============================================================================

import argparse
import bisect
import re
import sys
from pathlib import Path

DESIGN = "hanley_ref"


class ViewError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokenize(text, name):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{name}: unparsed line {line}: {text[position:].splitlines()[0][:60]}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def parse_liberty(path):
    name = Path(path).name
    tokens = tokenize(Path(path).read_text(), name)
    index = 0

    def peek():
        if index >= len(tokens):
            raise ViewError(f"{name}: ends inside a group")
        return tokens[index][0]

    def take(expected=None):
        nonlocal index
        peek()
        token, line = tokens[index]
        if expected is not None and token != expected:
            raise ViewError(f"{name}: unparsed line {line}: expected '{expected}', found '{token}'")
        index += 1
        return token, line

    def arguments():
        values = []
        take("(")
        while peek() != ")":
            token, _ = take()
            if token != ",":
                values.append(token.strip('"'))
        take(")")
        return values

    def body(group):
        while True:
            token, line = take()
            if token == "}":
                return
            if peek() == ":":
                take(":")
                value, _ = take()
                take(";")
                group.attributes[token] = value.strip('"')
            elif peek() == "(":
                values = arguments()
                following, _ = take()
                if following == "{":
                    child = Group(token, values, line)
                    body(child)
                    group.groups.append(child)
                elif following == ";":
                    group.complex.append((token, values))
                else:
                    raise ViewError(f"{name}: unparsed line {line}: '{token}' followed by '{following}'")
            else:
                raise ViewError(f"{name}: unparsed line {line}: '{token}'")

    token, line = take()
    if token != "library":
        raise ViewError(f"{name}: unparsed line {line}: no library group")
    library = Group("library", arguments(), line)
    take("{")
    body(library)
    if index != len(tokens):
        raise ViewError(f"{name}: unparsed line {tokens[index][1]}: text after the library")
    return library


def numbers(values, where):
    try:
        return [float(value) for text in values for value in text.split(",")]
    except ValueError:
        raise ViewError(f"{where}: a table holds a value that is not a number")


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.args[0]) if group.args else None
        if template is None and group.args and group.args[0] != "scalar":
            raise ViewError(f"{where}: template {group.args[0]} is not defined")
        indices = dict(template or {})
        for key, values in group.complex:
            if key.startswith("index_"):
                indices[key] = values
        self.axes = [numbers(indices[key], where) for key in ("index_1", "index_2") if key in indices]
        self.variables = [(template or {}).get(key) for key in ("variable_1", "variable_2")][:len(self.axes)]
        rows = [values for key, values in group.complex if key == "values"]
        if len(rows) != 1:
            raise ViewError(f"{where}: table without one values list")
        self.values = numbers(rows[0], where)
        size = 1
        for axis in self.axes:
            size *= len(axis)
        if size != len(self.values):
            raise ViewError(f"{where}: {len(self.values)} values for a table of {size}")

    def at(self, point):
        # Linear between index points and beyond the ends, as timers read it
        for variable in self.variables:
            if variable not in point:
                raise ViewError(f"table variable {variable} is not one that this check sets")
        if not self.axes:
            return self.values[0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values, point[self.variables[0]])
        first, second = self.axes
        rows = [self.values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
        column = [interpolate(second, row, point[self.variables[1]]) for row in rows]
        return interpolate(first, column, point[self.variables[0]])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def liberty_arcs(library, name):
    templates = {}
    for group in library.groups:
        if group.kind.endswith("_template") and group.args:
            template = dict(group.attributes)
            for key, values in group.complex:
                template[key] = values
            templates[group.args[0]] = template
    cells = [cell for cell in library.children("cell") if cell.args == [DESIGN]]
    if len(cells) != 1:
        raise ViewError(f"{name}: no cell {DESIGN}")
    cell = cells[0]
    pins = {}
    for holder in [cell] + cell.children("bus"):
        for pin in holder.children("pin"):
            direction = pin.attributes.get("direction", holder.attributes.get("direction"))
            if direction is None:
                raise ViewError(f"{name}: pin {pin.args[0]} has no direction")
            pins[pin.args[0]] = (direction, pin)
    arcs = {}
    for pin_name, (direction, pin) in pins.items():
        for timing in pin.children("timing"):
            where = f"{name} line {timing.line}"
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            if kind is None:
                raise ViewError(f"{where}: timing group without timing_type")
            tables = {group.kind: Table(group, templates, where) for group in timing.groups}
            if kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
                check, capture = kind.split("_")
                capture = "rise" if capture == "rising" else "fall"
                for data_edge in ("rise", "fall"):
                    table = tables.get(f"{data_edge}_constraint")
                    if table:
                        add_arc(arcs, ("check", pin_name, related, capture, check, data_edge), table, where)
            elif kind in ("rising_edge", "falling_edge"):
                launch = "rise" if kind == "rising_edge" else "fall"
                bound = "early" if "sdf_cond" in timing.attributes else "late"
                for data_edge in ("rise", "fall"):
                    table = tables.get(f"cell_{data_edge}")
                    if table:
                        add_arc(arcs, ("delay", pin_name, related, launch, bound, data_edge), table, where)
    return cell, pins, arcs


def add_arc(arcs, key, table, where):
    if key in arcs:
        raise ViewError(f"{where}: a second arc {' '.join(key)}")
    arcs[key] = table


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "SIZE", "ORIGIN",
                  "SYMMETRY", "SITE", "DIRECTION", "USE", "SHAPE", "DATABASE"}


def parse_lef(path):
    name = Path(path).name
    macro = None
    pin = None
    layer = None
    stack = []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if line == "END LIBRARY" and not stack:
            continue
        if keyword == "END":
            if not stack:
                raise ViewError(f"{name}: unparsed line {number}: END outside a section")
            opened = stack.pop()
            if opened == "PORT" or opened == "OBS":
                layer = None
            if opened.startswith("PIN "):
                pin = None
            continue
        if keyword in ("UNITS", "PORT", "OBS") and len(words) == 1:
            stack.append(keyword)
            if keyword == "OBS":
                if macro is None:
                    raise ViewError(f"{name}: unparsed line {number}: OBS outside the macro")
                macro["obstructions"] = {}
            continue
        if keyword == "MACRO" and len(words) == 2:
            stack.append("MACRO")
            macro = {"name": words[1], "pins": {}, "obstructions": None, "size": None}
            continue
        if keyword == "PIN" and len(words) == 2 and macro is not None:
            stack.append("PIN " + words[1])
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            continue
        if keyword == "LAYER" and len(words) == 2 and stack and stack[-1] in ("PORT", "OBS"):
            layer = words[1]
            continue
        if keyword == "RECT" and len(words) == 5 and layer is not None:
            try:
                box = tuple(float(word) for word in words[1:])
            except ValueError:
                raise ViewError(f"{name}: unparsed line {number}: {line}")
            if stack[-1] == "PORT":
                pin["shapes"].append((layer, box))
            else:
                macro["obstructions"].setdefault(layer, []).append(box)
            continue
        if keyword in LEF_STATEMENTS and line.endswith(";"):
            if keyword == "SIZE" and macro is not None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            continue
        raise ViewError(f"{name}: unparsed line {number}: {line}")
    if stack:
        raise ViewError(f"{name}: {stack[-1]} is never closed")
    if macro is None:
        raise ViewError(f"{name}: no MACRO")
    return macro


# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------

def netlist_ports(path):
    text = Path(path).read_text()
    header = re.search(rf"module\s+{DESIGN}\s*\((.*?)\);", text, re.S)
    if not header:
        raise ViewError(f"{Path(path).name}: no module {DESIGN}")
    names = [name.strip() for name in header.group(1).split(",")]
    declared = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                text[header.end():header.end() + 20000], re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                declared[f"{name}[{bit}]"] = direction
        else:
            declared[name] = direction
    bases = {re.sub(r"\[\d+\]$", "", name) for name in declared}
    missing = [name for name in names if name not in bases]
    if missing:
        raise ViewError(f"{Path(path).name}: ports without a declaration: {' '.join(missing[:5])}")
    return declared


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

def parse_flat(path):
    name = Path(path).name
    flat = {"ports": {}, "arcs": {}}
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if ended:
            raise ViewError(f"{name}: unparsed line {number}: text after the end")
        try:
            if words[0] == "corner" and len(words) == 2:
                flat[words[0]] = words[1]
            elif words[0] in ("input_transition_ps", "output_load_ff") and len(words) == 2:
                flat[words[0]] = float(words[1])
            elif words[0] == "cell_derate" and len(words) == 3 and words[1] in ("early", "late"):
                flat.setdefault("derate", {})[words[1]] = float(words[2])
            elif words[0] == "port" and len(words) == 3:
                flat["ports"][words[2]] = words[1]
            elif words[0] in ("check", "delay") and len(words) == 7:
                flat["arcs"][(words[0], *words[1:6])] = float(words[6])
            elif words == ["end"]:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise ViewError(f"{name}: unparsed line {number}: {line[:60]}")
    for key in ("corner", "input_transition_ps", "output_load_ff", "derate"):
        if key not in flat:
            raise ViewError(f"{name}: no {key} line")
    if set(flat["derate"]) != {"early", "late"}:
        raise ViewError(f"{name}: no early and late cell derate")
    if not ended:
        raise ViewError(f"{name}: no end line, the flat timing run stopped early")
    return flat


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The models are read at the port edges and load of flat timing, between
# the points of their tables, and their clock-to-output arcs carry no
# derate, which the top applies to the whole arc where flat timing applies
# it cell by cell. A deviation within 3 ps, under half of the 8 ps hold
# uncertainty, is covered by the uncertainty that the top times with.
MARGIN_PS = 3.0

CLOCKS = ("core_clk", "ctrl_clk")
SIDES = (("west", ("tap_",)),
         ("east", ("trig_", "ref_")),
         ("south", ("axil_", "scan_") + CLOCKS + ("core_rst_n", "ctrl_rst_n")))
BLOCKED_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
MODES = {"func": "0", "shift": "1"}
COMPARED = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "rising_edge", "falling_edge"}
NOT_COMPARED = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class Report:
    def __init__(self):
        self.failures = 0

    def fail(self, text):
        self.failures += 1
        print(f"FAIL: {text}")

    def passed(self, text):
        print(f"PASS: {text}")


def side_of(port):
    for side, prefixes in SIDES:
        if port.startswith(prefixes):
            return side
    return None


def settings_value(path, name):
    match = re.search(rf"^set\s+{name}\s+(\S+)", Path(path).read_text(), re.M)
    if not match:
        raise ViewError(f"{path}: no {name}")
    return match.group(1)


def die_area(path):
    units = None
    with open(path) as layout:
        for line in layout:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x1 - x0, y1 - y0
            if line.startswith("COMPONENTS"):
                break
    raise ViewError(f"{Path(path).name}: no DIEAREA")


def check_files(views, report):
    expected = {
        "GDS": f"{DESIGN}.gds", "LEF": f"{DESIGN}.lef", "Liberty SS": f"{DESIGN}_ss.lib",
        "Liberty FF": f"{DESIGN}_ff.lib", "netlist": f"{DESIGN}.v", "SPEF": f"{DESIGN}.spef",
        "SDC func": f"{DESIGN}.func.sdc", "SDC shift": f"{DESIGN}.shift.sdc",
    }
    present = True
    for view, name in expected.items():
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            report.fail(f"{view} view {path} is missing or empty")
            present = False
    if not present:
        raise ViewError("views are missing")
    with open(views / f"{DESIGN}.gds", "rb") as stream:
        if stream.read(4) != b"\x00\x06\x00\x02":
            report.fail("the GDS view does not open with a HEADER record")
    with open(views / f"{DESIGN}.spef") as parasitics:
        if not parasitics.readline().startswith("*SPEF"):
            report.fail("the SPEF view does not open with *SPEF")
    for mode, value in MODES.items():
        text = (views / f"{DESIGN}.{mode}.sdc").read_text()
        for clock in CLOCKS:
            if not re.search(rf"^create_clock -name {clock} .*\[get_ports {{{clock}}}\]", text, re.M):
                report.fail(f"SDC {mode} creates no clock {clock} on its port")
        if not re.search(rf"^set_case_analysis {value} \[get_ports {{scan_en}}\]", text, re.M):
            report.fail(f"SDC {mode} does not hold scan_en at {value}")
    report.passed("views present: " + ", ".join(expected))


def check_lef(path, ports, settings, layout, report):
    macro = parse_lef(path)
    if macro["name"] != DESIGN:
        report.fail(f"LEF macro is {macro['name']}, not {DESIGN}")
    width, height = die_area(layout)
    if macro["size"] is None or any(abs(a - b) > 0.001 for a, b in zip(macro["size"], (width, height))):
        report.fail(f"LEF size {macro['size']} is not the die, {width} by {height} um")
    layers = {"west": settings_value(settings, "pin_layer_h"), "east": settings_value(settings, "pin_layer_h"),
              "south": settings_value(settings, "pin_layer_v")}

    pins = macro["pins"]
    signal_pins = {name for name in pins if name not in SUPPLIES}
    for name in sorted(set(ports) - signal_pins):
        report.fail(f"port {name} has no LEF pin")
    for name in sorted(signal_pins - set(ports)):
        report.fail(f"LEF pin {name} is no port of the block")

    counts = {side: 0 for side in layers}
    for name in sorted(signal_pins & set(ports)):
        pin = pins[name]
        if pin["direction"] != ports[name].upper():
            report.fail(f"LEF pin {name} is {pin['direction']}, the port is {ports[name]}")
        side = side_of(name)
        if side is None:
            report.fail(f"port {name} belongs to no edge of the specification")
            continue
        if not pin["shapes"]:
            report.fail(f"LEF pin {name} has no shape")
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            touches = {"west": abs(x0) < 0.001, "east": abs(x1 - width) < 0.001, "south": abs(y0) < 0.001}
            if layer != layers[side] or not touches[side]:
                report.fail(f"LEF pin {name} is on {layer} at ({x0}, {y0}), not on {layers[side]} at the {side} edge")
        counts[side] += 1
    for side, count in counts.items():
        print(f"FIGURE lef_pins_{side} {count}")

    supply_shapes = []
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            report.fail(f"LEF has no supply pin {name}")
            continue
        if pin["use"] != use:
            report.fail(f"LEF pin {name} is USE {pin['use']}, not {use}")
        off_layer = [layer for layer, _ in pin["shapes"] if layer != SUPPLY_LAYER]
        if not pin["shapes"] or off_layer:
            report.fail(f"LEF pin {name} has shapes off {SUPPLY_LAYER} or none")
        supply_shapes += [box for layer, box in pin["shapes"] if layer == SUPPLY_LAYER]
        print(f"FIGURE lef_{name.lower()}_shapes {len(pin['shapes'])}")

    obstructions = macro["obstructions"]
    if obstructions is None:
        raise ViewError(f"{Path(path).name}: no OBS section")
    for layer in BLOCKED_LAYERS:
        whole = any(x0 <= 0.001 and y0 <= 0.001 and x1 >= width - 0.001 and y1 >= height - 0.001
                    for x0, y0, x1, y1 in obstructions.get(layer, []))
        if not whole:
            report.fail(f"LEF does not obstruct {layer} over the whole block")
    for x0, y0, x1, y1 in obstructions.get(SUPPLY_LAYER, []):
        for a0, b0, a1, b1 in supply_shapes:
            if x0 < a1 and a0 < x1 and y0 < b1 and b0 < y1:
                report.fail(f"LEF obstruction on {SUPPLY_LAYER} covers a supply pin at ({a0}, {b0})")
                break
    print(f"FIGURE lef_obstructed_layers {' '.join(sorted(obstructions))}")
    report.passed(f"LEF read: {len(signal_pins)} signal pins, {len(supply_shapes)} supply shapes on {SUPPLY_LAYER}")


def check_liberty(path, ports, flats, report):
    name = Path(path).name
    library = parse_liberty(path)
    comment = library.attributes.get("comment", "")
    if not re.search(r"estimate", comment, re.I) or not re.search(r"macro", comment, re.I):
        report.fail(f"{name}: the library comment does not mark the macro paths as estimates")
    cell, pins, arcs = liberty_arcs(library, name)
    for pin_name in sorted(set(ports) - set(pins)):
        report.fail(f"{name}: port {pin_name} has no pin")
    for pin_name in sorted(set(pins) - set(ports)):
        report.fail(f"{name}: pin {pin_name} is no port of the block")
    for pin_name in sorted(set(pins) & set(ports)):
        if pins[pin_name][0] != ports[pin_name]:
            report.fail(f"{name}: pin {pin_name} is {pins[pin_name][0]}, the port is {ports[pin_name]}")
    supplies = {group.args[0] for group in cell.children("pg_pin")}
    if supplies != set(SUPPLIES):
        report.fail(f"{name}: supply pins {sorted(supplies)}, not {sorted(SUPPLIES)}")
    for _, pin in pins.values():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            if kind not in COMPARED | NOT_COMPARED:
                report.fail(f"{name} line {timing.line}: timing type {kind} is not compared with flat timing")
    for kind in ("setup", "hold"):
        if not any(key[0] == "check" and key[4] == kind for key in arcs):
            report.fail(f"{name}: no {kind} arc")
    if not any(key[0] == "delay" for key in arcs):
        report.fail(f"{name}: no clock-to-output arc")

    deviations = []
    for flat in flats:
        slew = flat["input_transition_ps"]
        point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                 "input_net_transition": slew, "total_output_net_capacitance": flat["output_load_ff"]}
        expected = {port for port in ports if port not in CLOCKS}
        if set(flat["ports"]) != expected:
            missing = sorted(expected - set(flat["ports"]))[:5]
            report.fail(f"flat timing at {flat['corner']}, {slew} ps, lacks ports {missing}")
        for key in sorted(set(arcs) - set(flat["arcs"])):
            report.fail(f"{name}: arc {' '.join(key)} has no path in flat timing at {slew:g} ps")
        for key in sorted(set(flat["arcs"]) - set(arcs)):
            report.fail(f"{name}: flat path {' '.join(key)} at {slew:g} ps has no arc")
        worst = {}
        misses = 0
        for key in sorted(set(arcs) & set(flat["arcs"])):
            value = arcs[key].at(point)
            if key[0] == "delay":
                value *= flat["derate"][key[4]]
            deviation = value - flat["arcs"][key]
            kind = key[4] if key[0] == "check" else f"clock-to-output {key[4]}"
            if abs(deviation) > abs(worst.get(kind, 0.0)):
                worst[kind] = deviation
            if abs(deviation) > MARGIN_PS:
                misses += 1
                if misses <= 10:
                    report.fail(f"{name}: {' '.join(key)} at {slew:g} ps is {value:.2f} ps, "
                                f"flat timing {flat['arcs'][key]:.2f} ps")
        if misses > 10:
            report.fail(f"{name}: {misses - 10} more arcs at {slew:g} ps outside {MARGIN_PS} ps")
        for kind, deviation in sorted(worst.items()):
            deviations.append((name, slew, kind, deviation))
    return len(arcs), deviations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--flat", nargs="+", required=True, help="flat port timing reports")
    parser.add_argument("--layout", required=True, help="final DEF, for the die area")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings, for the pin layers")
    args = parser.parse_args()

    report = Report()
    views = Path(args.views)
    print(f"Views check of {views}, margin {MARGIN_PS} ps against flat timing")
    try:
        check_files(views, report)
        ports = netlist_ports(views / f"{DESIGN}.v")
        check_lef(views / f"{DESIGN}.lef", ports, args.settings, args.layout, report)

        flats = [parse_flat(path) for path in args.flat]
        libraries = [views / f"{DESIGN}_ss.lib", views / f"{DESIGN}_ff.lib"]
        table = []
        for library, corner in zip(libraries, ("slow", "fast")):
            corner_flats = [flat for flat in flats if flat["corner"] == corner]
            if not corner_flats:
                raise ViewError(f"no flat timing at the {corner} corner")
            count, deviations = check_liberty(library, ports, corner_flats, report)
            report.passed(f"{Path(library).name} read: {count} arcs compared at "
                          + ", ".join(f"{flat['input_transition_ps']:g}" for flat in corner_flats) + " ps edges")
            table += deviations
    except (ViewError, OSError) as error:
        report.fail(str(error))
        print("Views check: FAIL")
        return 1

    print(f"{'Liberty':<18} {'Edge':>6}  {'Arc':<24} {'Deviation':>10}")
    for name, slew, kind, deviation in table:
        print(f"{name:<18} {slew:>4g} ps  {kind:<24} {deviation:>+7.2f} ps")
    print("Not compared with flat timing: " + ", ".join(sorted(NOT_COMPARED)))
    worst = max((abs(row[3]) for row in table), default=None)
    if worst is None:
        report.fail("no arc was compared")
    else:
        print(f"FIGURE views_deviation_ps {worst:.2f}")
    print(f"Views check: {'FAIL' if report.failures else 'PASS'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
