#!/usr/bin/env python3
# ============================================================================
# eco1_patch.py    Functional patch of change 1 from two netlists
# ============================================================================
"""Compares the released layout with the resynthesized patched RTL and writes
the edits that make the layout's logic equal to the patched netlist.

Registers and macros match by name. A gate of the patched netlist matches a
gate of the layout with the same function on the same inputs, seen through
buffers, delay cells, sizes and threshold voltages, so the cones of the
changed registers are copied only where they differ. The gates that then
drive nothing are removed.
"""

import argparse
import collections
import math
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)")
TRANSPARENT = re.compile(r"^(BUF|HB[0-9])")
TIE = re.compile(r"^TIE")
INVERTER = re.compile(r"^(INV|CKINV)")
FUNCTION = re.compile(r"^([A-Za-z0-9]+?)x[p0-9]+f?_ASAP7_75t_(L|SL|R)$")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)[2-5]$")
KEEP = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def odb_name(name):
    """Instance or net name as the database holds it."""
    return name.replace("[", "\\[").replace("]", "\\]")


def read_layout(path):
    pins = collections.defaultdict(dict)
    ports = {}
    insts = {}
    conns = collections.defaultdict(dict)
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields[0] == "M":
                pins[fields[1]][fields[2]] = fields[3]
            elif fields[0] == "P":
                ports[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "I":
                insts[fields[1]] = (fields[2], int(fields[3]), int(fields[4]), fields[5])
            elif fields[0] == "C":
                conns[fields[1]][fields[2]] = fields[3]
            else:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
    return pins, ports, insts, conns


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", pins, re.S):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit and not bit.startswith(("1'", "0'")):
                        connections[f"{pin}[{index}]"] = odb_name(bit.lstrip("\\").strip())
            elif net:
                connections[pin] = odb_name(net.lstrip("\\").strip())
        cells[odb_name(name.lstrip("\\"))] = (master, connections)
    if "endmodule" not in text:
        raise ValueError(f"{path} has no endmodule")
    return cells


# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

def function_of(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


def gate_key(master, inputs):
    """Function and inputs, with like pins in any order."""
    function = function_of(master)
    if SYMMETRIC.match(function):
        return (function, tuple(sorted(inputs.values())))
    groups = collections.defaultdict(list)
    for pin, net in inputs.items():
        groups[pin.rstrip("0123456789")].append(net)
    return (function, tuple((group, tuple(sorted(nets))) for group, nets in sorted(groups.items())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="dump of the released database")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--chains", required=True, help="scan chain report of the release")
    parser.add_argument("--scan-master", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--changed", action="append", default=[],
                        help="pattern of released registers whose next state the patch changes")
    parser.add_argument("--max-per-chain", type=int, default=10)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    pins, ports, insts, conns = read_layout(args.layout)
    patched = read_netlist(args.patched)

    def direction(master, pin):
        try:
            return pins[master][pin]
        except KeyError:
            raise SystemExit(f"eco1_patch: no pin {pin} on {master}")

    # Layout drivers, loads and the source of each net through buffers
    driver = {}
    loads = collections.defaultdict(list)
    for inst, pinmap in conns.items():
        master = insts[inst][0]
        for pin, net in pinmap.items():
            if direction(master, pin) == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    port_nets = {net: port for port, (net, io) in ports.items()}

    def strip(net):
        """Net before any buffers and delay cells."""
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            inst, pin = driver[net]
            if not TRANSPARENT.match(insts[inst][0]):
                break
            net = conns[inst]["A"]
        return net

    def inverter_input(net):
        if net in driver:
            inst, pin = driver[net]
            if INVERTER.match(insts[inst][0]):
                return strip(conns[inst]["A"])
        return None

    # Canonical net of each layout net: buffers and inverter pairs are seen
    # through, and gates of one function on the same inputs are one net.
    gate_index = {}
    canonical = {}

    def source(net):
        net = strip(net)
        if net in canonical:
            return canonical[net]
        first = inverter_input(net)
        second = inverter_input(first) if first is not None else None
        if second is not None:
            result = source(second)
        elif net in driver:
            inst, pin = driver[net]
            master = insts[inst][0]
            if TIE.match(master):
                result = gate_index.setdefault(((function_of(master), ()), pin), net)
            elif SEQUENTIAL.match(master) or KEEP.match(master):
                result = net
            else:
                inputs = {p: source(n) for p, n in conns[inst].items() if direction(master, p) != "OUTPUT"}
                result = gate_index.setdefault((gate_key(master, inputs), pin), net)
        else:
            result = net
        canonical[net] = result
        return result

    sys.setrecursionlimit(1000000)
    for net in list(driver):
        source(net)

    family = collections.defaultdict(list)
    for net in set(driver) | set(port_nets):
        family[source(net)].append(net)

    # Patched netlist drivers
    p_driver = {}
    for name, (master, pinmap) in patched.items():
        for pin, net in pinmap.items():
            if direction(master, pin) == "OUTPUT":
                p_driver[net] = (name, pin)

    def layout_register(name):
        return name if name in insts else None

    # Match of each patched net to a layout source net, or None where new
    matched = {}

    def match(net):
        if net in matched:
            return matched[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in matched:
                stack.pop()
                continue
            if current not in p_driver:
                if current in ports and ports[current][1] == "INPUT":
                    matched[current] = source(ports[current][0])
                else:
                    matched[current] = None
                stack.pop()
                continue
            name, pin = p_driver[current]
            master, pinmap = patched[name]
            if SEQUENTIAL.match(master):
                other = layout_register(name)
                matched[current] = conns[other].get(pin) if other else None
                if matched[current] is not None:
                    matched[current] = source(matched[current])
                stack.pop()
                continue
            if TIE.match(master):
                matched[current] = gate_index.get(((function_of(master), ()), pin))
                stack.pop()
                continue
            inputs = {p: n for p, n in pinmap.items() if direction(master, p) != "OUTPUT"}
            pending = [n for n in inputs.values() if n not in matched]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if TRANSPARENT.match(master):
                matched[current] = matched[inputs["A"]]
                continue
            if INVERTER.match(master) and inputs["A"] in p_driver:
                before = p_driver[inputs["A"]][0]
                if INVERTER.match(patched[before][0]):
                    inner = patched[before][1]["A"]
                    if inner not in matched:
                        stack.append(current)
                        stack.append(inner)
                        continue
                    matched[current] = matched[inner]
                    continue
            if any(matched[n] is None for n in inputs.values()):
                matched[current] = None
                continue
            key = gate_key(master, {p: matched[n] for p, n in inputs.items()})
            matched[current] = gate_index.get((key, pin))
        return matched[net]

    # Registers whose data or enable differs, and new registers
    changed = []
    new_registers = []
    for name, (master, pinmap) in sorted(patched.items()):
        if not SEQUENTIAL.match(master):
            continue
        other = layout_register(name)
        if other is None:
            new_registers.append(name)
            continue
        if not any(re.fullmatch(pattern, name) for pattern in args.changed):
            continue
        for pin in ("D", "ENA"):
            if pin not in pinmap:
                continue
            want = match(pinmap[pin])
            have = conns[other].get(pin)
            if want is None or have is None or want != source(have):
                changed.append((name, pin))
    for name, (master, pinmap) in patched.items():
        if SEQUENTIAL.match(master) and layout_register(name) is None:
            if not master.startswith(("DFF", "ICG")):
                raise SystemExit(f"eco1_patch: new register {name} is a {master}")

    # Gates to copy: the unmatched part of each changed or new register's cone
    copied = []
    copied_set = set()
    ties = []

    def collect(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if match(current) is not None or current not in p_driver:
                continue
            name, pin = p_driver[current]
            master, pinmap = patched[name]
            if SEQUENTIAL.match(master):
                continue
            if name in copied_set:
                continue
            copied_set.add(name)
            copied.append(name)
            if TIE.match(master):
                continue
            for p, n in pinmap.items():
                if direction(master, p) != "OUTPUT":
                    stack.append(n)

    for name, pin in changed:
        collect(patched[name][1][pin])
    for name in new_registers:
        master, pinmap = patched[name]
        for pin, net in pinmap.items():
            if direction(master, pin) != "OUTPUT" and pin != "CLK":
                collect(net)

    # Clock of each new register or gate: a leaf net of the same root
    def clock_root(net):
        """Port or new gate output that clocks a patched register."""
        while net in p_driver:
            name, pin = p_driver[net]
            master = patched[name][0]
            if master.startswith("ICG"):
                if layout_register(name) is None:
                    return ("new", net)
                return ("gate", name)
            if not TRANSPARENT.match(master):
                break
            net = patched[name][1]["A"]
        return ("port", net)

    leaves = collections.defaultdict(list)
    for name, (master, pinmap) in patched.items():
        if not master.startswith("DFF") or "CLK" not in pinmap:
            continue
        other = layout_register(name)
        if other is None:
            continue
        root = clock_root(pinmap["CLK"])
        if root[0] == "port":
            leaves[root[1]].append((insts[other][1], insts[other][2], conns[other]["CLK"]))

    # Places: a new register sits at the median place of the released cells
    # that drive its cone, and each copied gate beside the registers that
    # it feeds, so that the cone's long wires are its inputs alone.
    new_cells = copied + new_registers
    place = {}

    def cone_of(nets):
        gates, spots, seen = [], [], set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            m = match(net)
            if m is not None:
                if m in driver:
                    spots.append(insts[driver[m][0]][1:3])
                continue
            if net not in p_driver:
                continue
            name = p_driver[net][0]
            master, pinmap = patched[name]
            if name in seen or SEQUENTIAL.match(master):
                continue
            seen.add(name)
            gates.append(name)
            if TIE.match(master):
                continue
            stack.extend(n for p, n in pinmap.items() if direction(master, p) != "OUTPUT")
        return gates, spots

    def median(values):
        values = sorted(values)
        return values[len(values) // 2]

    destinations = collections.defaultdict(list)
    for name, pin in changed:
        gates, spots = cone_of([patched[name][1][pin]])
        for gate in gates:
            destinations[gate].append(insts[name][1:3])
    for name in new_registers:
        master, pinmap = patched[name]
        inputs = [n for p, n in pinmap.items() if direction(master, p) != "OUTPUT" and p != "CLK"]
        gates, spots = cone_of(inputs)
        if not spots:
            raise SystemExit(f"eco1_patch: the cone of {name} has no released driver")
        place[name] = (median(x for x, y in spots), median(y for x, y in spots))
        for gate in gates:
            destinations[gate].append(place[name])
    for gate, spots in destinations.items():
        place[gate] = (sum(x for x, y in spots) // len(spots), sum(y for x, y in spots) // len(spots))

    # Tie cells sit beside their first load.
    for name in new_cells:
        if name not in place and TIE.match(patched[name][0]):
            net = next(iter(patched[name][1].values()))
            for other in new_cells:
                if other in place and net in patched[other][1].values():
                    place[name] = place[other]
                    break
    for name in new_cells:
        if name not in place:
            raise SystemExit(f"eco1_patch: no place for {name}")

    def nearest(nets, spot):
        """Member of a net family whose driver lies nearest to spot."""
        best = None
        for net in nets:
            if net in driver:
                x, y = insts[driver[net][0]][1:3]
            else:
                x, y = spot[0] + 10 ** 9, spot[1]
            distance = abs(x - spot[0]) + abs(y - spot[1])
            if best is None or distance < best[0]:
                best = (distance, net)
        return best[1]

    def layout_net(net, spot):
        m = match(net)
        if m is None:
            return args.prefix + net
        return nearest(family[m], spot)

    # ------------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------------

    tcl = []
    new_nets = set()
    connected = collections.defaultdict(dict)
    added_loads = []

    def new_net(net):
        name = args.prefix + net
        if name not in new_nets:
            new_nets.add(name)
            tcl.append(f"eco_net {{{name}}}")
        return name

    for name in new_cells:
        master, pinmap = patched[name]
        if name in new_registers and master.startswith("DFF"):
            master = args.scan_master
        x, y = place[name]
        cell = name if name in new_registers else args.prefix + name
        tcl.append(f"eco_cell {{{cell}}} {master} {x} {y}")
        for pin, net in pinmap.items():
            if direction(master, pin) == "OUTPUT":
                target = new_net(net)
            elif pin == "CLK" and name in new_registers:
                kind, root = clock_root(net)
                if kind == "new":
                    target = new_net(root)
                elif kind == "port":
                    candidates = leaves.get(root)
                    if not candidates:
                        raise SystemExit(f"eco1_patch: no leaf net of {root} for {name}")
                    best = min(candidates, key=lambda c: abs(c[0] - x) + abs(c[1] - y))
                    target = best[2]
                    # A new clock gate takes the net above the leaf buffer,
                    # so that its registers arrive with the leaf's.
                    if master.startswith("ICG") and target in driver:
                        buffer = driver[target][0]
                        if re.match(r"^(BUF|CKBUF)", insts[buffer][0]) and "A" in conns[buffer]:
                            target = conns[buffer]["A"]
                else:
                    raise SystemExit(f"eco1_patch: {name} is clocked by the released gate {root}")
            else:
                target = layout_net(net, (x, y))
                if target.startswith(args.prefix):
                    new_net(net)
            tcl.append(f"eco_connect {{{cell}}} {pin} {{{target}}}")
            connected[cell][pin] = target
            if direction(master, pin) != "OUTPUT":
                added_loads.append(target)

    # Scan pins of the new flops
    scan_en_family = family[source(ports["scan_en"][0])]
    for name in new_registers:
        master = patched[name][0]
        if master.startswith("DFF"):
            target = nearest(scan_en_family, place[name])
            tcl.append(f"eco_connect {{{name}}} SE {{{target}}}")
            added_loads.append(target)

    # Changed registers take their new data or enable
    rewired = []
    for name, pin in changed:
        net = patched[name][1][pin]
        target = layout_net(net, insts[name][1:3])
        if target.startswith(args.prefix):
            new_net(net)
        old = conns[name].get(pin)
        tcl.append(f"eco_connect {{{name}}} {pin} {{{target}}}")
        rewired.append((name, pin, old, target))

    # Scan chains: each module's new flops join one core_clk chain as a run,
    # after the chain flop nearest to them on the same leaf net.
    chains = collections.defaultdict(list)
    lockups = {}
    with open(args.chains) as source_file:
        for line in source_file:
            chain, index, name, *rest = line.split()
            if index == "lockup":
                lockups[chain] = name
                chains[chain].append(("lockup", name, None))
            else:
                chains[chain].append((int(index), name, rest[0]))
    groups = collections.defaultdict(list)
    for name in new_registers:
        if patched[name][0].startswith("DFF"):
            groups[name.split(".")[0]].append(name)
    used = set()
    insertions = []
    for module, members in sorted(groups.items()):
        if len(members) > args.max_per_chain:
            raise SystemExit(f"eco1_patch: {len(members)} new flops in {module}, over {args.max_per_chain} for a chain")
        cx = sum(place[m][0] for m in members) // len(members)
        cy = sum(place[m][1] for m in members) // len(members)
        leaf = connected[members[0]]["CLK"]
        best = None
        for chain, flops in chains.items():
            if chain in used:
                continue
            for position, (index, name, clock) in enumerate(flops[:-1]):
                if clock != "core_clk" or flops[position + 1][2] != "core_clk":
                    continue
                x, y = insts[name][1:3]
                distance = abs(x - cx) + abs(y - cy) + (0 if conns[name]["CLK"] == leaf else 10 ** 7)
                if best is None or distance < best[0]:
                    best = (distance, chain, position)
        if best is None:
            raise SystemExit(f"eco1_patch: no core_clk chain for {module}")
        _, chain, position = best
        used.add(chain)
        after = chains[chain][position][1]
        following = chains[chain][position + 1][1]
        order = []
        here = insts[after][1:3]
        rest = list(members)
        while rest:
            nxt = min(rest, key=lambda m: abs(place[m][0] - here[0]) + abs(place[m][1] - here[1]))
            order.append(nxt)
            here = place[nxt]
            rest.remove(nxt)
        feed = conns[following]["SI"]
        for member in order:
            tcl.append(f"eco_connect {{{member}}} SI {{{feed}}}")
            feed = connected[member]["QN"]
        tcl.append(f"eco_connect {{{following}}} SI {{{feed}}}")
        chains[chain][position + 1:position + 1] = [(None, m, "core_clk") for m in order]
        insertions.append((chain, after, following, order))

    with open(args.chains_out, "w") as out:
        for chain in sorted(chains, key=int):
            position = 0
            for index, name, clock in chains[chain]:
                if index == "lockup":
                    out.write(f"{chain} lockup {name}\n")
                else:
                    out.write(f"{chain} {position} {name} {clock}\n")
                    position += 1

    # Gates left driving nothing are removed, repeatedly.
    load_count = collections.Counter()
    for net, members in loads.items():
        load_count[net] = len(members)
    for name, pin, old, target in rewired:
        if old is not None:
            load_count[old] -= 1
        load_count[target] += 1
    for net in added_loads:
        load_count[net] += 1
    removed = []
    owner = {}
    frontier = [(old, name) for name, _, old, _ in rewired if old is not None]
    while frontier:
        net, register = frontier.pop()
        if load_count[net] > 0 or net in port_nets or net not in driver:
            continue
        inst, pin = driver[net]
        master = insts[inst][0]
        if SEQUENTIAL.match(master) or KEEP.match(master) or inst in removed:
            continue
        outputs = [n for p, n in conns[inst].items() if direction(master, p) == "OUTPUT"]
        if any(load_count[n] > 0 or n in port_nets for n in outputs):
            continue
        removed.append(inst)
        owner[inst] = register
        for p, n in conns[inst].items():
            if direction(master, p) != "OUTPUT":
                load_count[n] -= 1
                frontier.append((n, register))
    for inst in removed:
        tcl.append(f"eco_remove {{{inst}}}")

    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/eco1_patch.py\n")
        out.write("\n".join(tcl) + "\n")

    with open(args.report, "w") as out:
        out.write(f"changed registers {len(changed)}\n")
        for name, pin in changed:
            out.write(f"  changed {name} {pin}\n")
        out.write(f"new registers {len(new_registers)}\n")
        for name in new_registers:
            out.write(f"  new {name} {patched[name][0]}\n")
        out.write(f"copied gates {len(copied)}\n")
        kinds = collections.Counter(function_of(patched[name][0]) for name in copied)
        out.write("  " + ", ".join(f"{k} {v}" for k, v in kinds.most_common()) + "\n")
        out.write(f"removed cells {len(removed)}\n")
        for inst in removed:
            out.write(f"  removed {inst} {insts[inst][0]} {owner[inst]}\n")
        for chain, after, following, order in insertions:
            out.write(f"chain {chain}: {len(order)} new flops between {after} and {following}\n")
        out.write(f"new nets {len(new_nets)}\n")
    print(open(args.report).read().split("  changed")[0].strip())
    print(f"copied gates {len(copied)}, new registers {len(new_registers)}, removed cells {len(removed)}")


if __name__ == "__main__":
    main()
