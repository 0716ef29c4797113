#!/usr/bin/env python3
"""Assign each cell of the mapped ECO 2 logic to a free spare of its type, near the nets that it joins, and the six
PEAK registers to spare flops on clk. Writes the ECO map: one row a used spare with its pin connections.
Rows of a file of fixed assignments (patch_cell,spare) are applied last, all together; the file names every cell
that they move, so that no spare ends up used twice.
Usage: eco2_map.py PATCH_NETLIST NETS_CSV SPARE_MAP ECO_MAP [FIXED]"""
import csv
import math
import re
import sys
from random import Random

REGISTERS = 6
GATE_BUDGET = 60
REGISTER_BUDGET = 8
ANNEAL_STEPS = 200000
ANNEAL_COOLING = 0.99995
ANNEAL_REACH = 40.0


def add_up(values):
    """Float sum from left to right, one rounding a term. The built-in sum rounds otherwise from Python 3.12 on
    (compensated summation), which changes the annealing's choices and with them the map; this gives the same map
    on every version."""
    total = 0.0
    for value in values:
        total += value
    return total


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for direction, msb, lsb, names in re.findall(r"\n\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        for name in [name.strip() for name in names.split(",") if name.strip()]:
            if msb:
                for bit in range(int(lsb), int(msb) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = []
    for master, name, body in re.findall(r"\n\s*(\w+_ASAP7_75t_L)\s+(\S+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        cells.append((name, master, pins))
    if re.search(r"\n\s*assign\s", text):
        raise SystemExit("eco2 map: the patch netlist joins nets by assign, which spares cannot make")
    return ports, cells


def main():
    netlist_path, nets_path, spares_path, map_path = sys.argv[1:5]
    fixed_path = sys.argv[5] if len(sys.argv) > 5 else None
    ports, cells = read_netlist(netlist_path)
    anchors = {}
    with open(nets_path) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            anchors[row["role"]] = (float(row["x_um"]), float(row["y_um"]))
    spares = {}
    with open(spares_path) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            spares[row["instance"]] = row
    types = {row["cell"]: row["type"] for row in spares.values()}
    if any(master not in types for _, master, _ in cells):
        raise SystemExit("eco2 map: the patch netlist holds a cell that is no spare type")

    # each patch port bit is an anchor of the layout or a PEAK register pin
    register_pins = {}
    for bit in range(REGISTERS):
        register_pins[f"peak_n[{bit}]"] = (f"peak{bit}", "QN")
        register_pins[f"peak_next[{bit}]"] = (f"peak{bit}", "D")
    port_anchor = {}
    for port in ports:
        if port in register_pins:
            continue
        role = port.replace("peak_rdata_next", "rdata_d")
        if role not in anchors:
            raise SystemExit(f"eco2 map: no net or register found for patch port {port}")
        port_anchor[port] = anchors[role]

    # nets: lists of (cell or None, position of a fixed pin)
    movable = [(name, types[master]) for name, master, _ in cells]
    movable += [(f"peak{bit}", "flop") for bit in range(REGISTERS)]
    nets = {}
    for name, master, pins in cells:
        for pin, net in pins.items():
            nets.setdefault(net, []).append(name)
    for port, (cell, pin) in register_pins.items():
        nets.setdefault(port, []).append(cell)
    fixed = {net: [port_anchor[net]] for net in nets if net in port_anchor}

    # Nets downstream of the slot count carry the late paths into the PEAK registers and the read-data register,
    # and count three times, more with more loads.
    readers = {}
    for name, master, pins in cells:
        for pin, net in pins.items():
            if pin != "Y":
                readers.setdefault(net, []).append(name)
    cell_pins = {name: pins for name, _, pins in cells}
    late = set(port for port in ports if port.startswith("slot_count"))
    pending = list(late)
    while pending:
        net = pending.pop()
        for reader in readers.get(net, []):
            out = cell_pins[reader]["Y"]
            if out not in late:
                late.add(out)
                pending.append(out)
    weight = {net: 3.0 * (1 + (len(nets[net]) - 1) / 3) if net in late else 1.0 for net in nets}
    cell_nets = {}
    for net, members in nets.items():
        for member in members:
            cell_nets.setdefault(member, set()).add(net)

    free = {}
    for name, row in sorted(spares.items()):
        if row["type"] == "tie" or (row["type"] == "flop" and row["clock"] != "clk"):
            continue
        free.setdefault(row["type"], []).append(name)
    position = {name: (float(row["x_um"]), float(row["y_um"])) for name, row in spares.items()}
    placed = {}

    def net_length(net):
        points = list(fixed.get(net, [])) + [position[placed[member]] for member in nets[net] if member in placed]
        if len(points) < 2:
            return 0.0
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return weight[net] * (max(xs) - min(xs) + max(ys) - min(ys))

    def cost(member):
        return add_up(net_length(net) for net in sorted(cell_nets[member]))

    # first the cells with fixed pins, then the others in netlist order, each on its best free spare
    order = sorted(movable, key=lambda item: -sum(1 for net in cell_nets[item[0]] if net in fixed))
    taken = set()
    for member, kind in order:
        best = None
        for spare in free[kind]:
            if spare in taken:
                continue
            placed[member] = spare
            value = (cost(member), spare)
            if best is None or value < best:
                best = value
        if best is None:
            raise SystemExit(f"eco2 map: no free spare of type {kind} left")
        placed[member] = best[1]
        taken.add(best[1])

    # annealing over moves to free spares of the same type within reach and swaps of like cells, from a fixed seed
    random = Random(1)
    by_kind = {}
    for member, kind in movable:
        by_kind.setdefault(kind, []).append(member)
    owner = {spare: member for member, spare in placed.items()}
    total = add_up(net_length(net) for net in sorted(nets))
    temperature = 20.0
    for step in range(ANNEAL_STEPS):
        member, kind = movable[random.randrange(len(movable))]
        current = placed[member]
        cx, cy = position[current]
        candidates = [spare for spare in free[kind]
                      if spare != current and abs(position[spare][0] - cx) + abs(position[spare][1] - cy) <= ANNEAL_REACH]
        if not candidates:
            continue
        spare = candidates[random.randrange(len(candidates))]
        other = owner.get(spare)
        # sorted, so that the sums and with them the annealing do not depend on the hash order of the names
        touched = sorted(set(cell_nets[member]) | (set(cell_nets[other]) if other else set()))
        before = add_up(net_length(net) for net in touched)
        placed[member] = spare
        if other:
            placed[other] = current
        after = add_up(net_length(net) for net in touched)
        delta = after - before
        if delta <= 0 or random.random() < math.exp(-delta / temperature):
            owner[spare] = member
            if other:
                owner[current] = other
            else:
                del owner[current]
            total += delta
        else:
            placed[member] = current
            if other:
                placed[other] = spare
        temperature = max(0.01, temperature * ANNEAL_COOLING)

    # fixed assignments, from the timing of the routed change
    if fixed_path:
        kinds = dict(movable)
        with open(fixed_path) as handle:
            for row in csv.DictReader(line for line in handle if not line.startswith("#")):
                member, spare = row["patch_cell"], row["spare"]
                if member not in placed or spare not in free.get(kinds[member], []):
                    raise SystemExit(f"eco2 map: fixed row {member},{spare} names no patch cell or no free spare of its type")
                placed[member] = spare
        used = [spare for spare in placed.values()]
        if len(set(used)) != len(used):
            raise SystemExit(f"eco2 map: the fixed rows of {fixed_path} leave a spare used twice")

    gates = [name for name, _, _ in cells]
    with open(map_path, "w") as handle:
        handle.write("# ECO 2 map, written by scripts/eco2_map.py from the mapped patch logic, the nets found in release "
                     "2.3 and its spare map\n")
        handle.write("spare,type,cell,x_um,y_um,patch_cell,pins\n")
        rows = []
        for name, master, pins in cells:
            spare = placed[name]
            connections = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
            rows.append((spare, types[master], master, name, connections))
        for bit in range(REGISTERS):
            spare = placed[f"peak{bit}"]
            rows.append((spare, "flop", spares[spare]["cell"], f"peak_q[{bit}]", f"D=peak_next[{bit}] QN=peak_n[{bit}]"))
        for spare, kind, master, name, connections in sorted(rows):
            x, y = position[spare]
            handle.write(f"{spare},{kind},{master},{x:.3f},{y:.3f},{name},{connections}\n")
    length = add_up(net_length(net) for net in sorted(nets))
    print(f"eco2 map: {len(gates)} gates and {REGISTERS} registers on spares, budget {GATE_BUDGET} and "
          f"{REGISTER_BUDGET}, weighted wire {length:.0f} um")
    counts = {}
    for name, master, _ in cells:
        counts[types[master]] = counts.get(types[master], 0) + 1
    print("eco2 map: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
