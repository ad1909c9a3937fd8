#!/usr/bin/env python3
# ============================================================================
# ungate.py    Root clock gates as register enables, on RTLIL
# ============================================================================

import sys

ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$dffe": "$dffe", "$adffe": "$adffe"}


def cells(lines):
    start = None
    for number, line in enumerate(lines):
        if line.strip().startswith("cell "):
            start = number
        elif line.strip() == "end" and start is not None:
            yield start, number
            start = None


def port(lines, first, last, name):
    for line in lines[first:last]:
        words = line.split(None, 2)
        if len(words) == 3 and words[0] == "connect" and words[1] == name:
            return words[2].strip()
    return None


def main(source, target, gate_type):
    lines = open(source).read().split("\n")

    # Gates: their output clock, input clock and enable
    gates = {}
    dropped = set()
    for first, last in cells(lines):
        words = lines[first].split()
        if words[1].lstrip("\\") == gate_type:
            if port(lines, first, last, "\\SE") != "1'0":
                sys.exit(f"ungate: {words[2]} has its test enable not tied low")
            gates[port(lines, first, last, "\\GCLK")] = (port(lines, first, last, "\\CLK"),
                                                         port(lines, first, last, "\\ENA"))
            dropped.update(range(first, last + 1))
    if not gates:
        sys.exit(f"ungate: no cell of type {gate_type}")

    # Wires joined to a gate output are that gated clock too
    joined = True
    while joined:
        joined = False
        for line in lines:
            words = line.split()
            if len(words) == 3 and words[0] == "connect" and not line.startswith("    "):
                for near, far in ((words[1], words[2]), (words[2], words[1])):
                    if near in gates and far not in gates:
                        gates[far] = gates[near]
                        joined = True

    # Registers on a gated clock take the gate enable
    moved = 0
    edits = {}
    for first, last in cells(lines):
        words = lines[first].split()
        clock = port(lines, first, last, "\\CLK")
        if clock not in gates:
            continue
        if words[1] not in ENABLED:
            sys.exit(f"ungate: {words[2]} of type {words[1]} sits on a gated clock")
        root, enable = gates[clock]
        if port(lines, first, last, "\\EN") is not None:
            sys.exit(f"ungate: {words[2]} already has an enable")
        indent = lines[first][:len(lines[first]) - len(lines[first].lstrip())]
        edits[first] = f"{indent}cell {ENABLED[words[1]]} {words[2]}"
        for number in range(first + 1, last):
            if lines[number].split(None, 2)[:2] == ["connect", "\\CLK"]:
                edits[number] = f"{indent}  connect \\CLK {root}\n{indent}  connect \\EN {enable}"
        edits[last] = f"{indent}  parameter \\EN_POLARITY 1'1\n{indent}end"
        moved += 1

    # Any other cell pin on a gated clock is refused
    for first, last in cells(lines):
        if first in dropped or first in edits:
            continue
        for number in range(first + 1, last):
            words = lines[number].split(None, 2)
            if len(words) == 3 and words[0] == "connect" and words[2].strip() in gates:
                sys.exit(f"ungate: line {number + 1} reads a gated clock: {lines[number].strip()}")

    output = []
    for number, line in enumerate(lines):
        if number in dropped:
            continue
        output.append(edits.get(number, line))
    open(target, "w").write("\n".join(output))
    print(f"ungate: {len(gates)} gates, {moved} registers moved to enables")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: ungate.py SOURCE.il TARGET.il GATE_CELL")
    main(*sys.argv[1:])
