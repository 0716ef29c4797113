#!/usr/bin/env python3
"""Assign each cell of the mapped ECO 3 logic to a spare of its type that release 2.4 leaves free, near the nets that
it joins, and the two fifth-bit registers of the in-flight counts to free spare flops on clk. Writes the ECO map:
one row a used spare with its pin connections. Rows of a file of fixed assignments (patch_cell,spare) are applied
last, all together.
Usage: eco3_map.py PATCH_NETLIST NETS_CSV SPARE_MAP USED_MAP ECO_MAP [FIXED]"""
import csv
import math
import sys
from random import Random

from eco2_map import add_up, read_netlist

REGISTERS = {f"inflight_top_q[{context}]": (f"top_next[{context}]", f"top_n[{context}]") for context in range(2)}
GATE_BUDGET = 48
REGISTER_BUDGET = 2
ANNEAL_STEPS = 100000
ANNEAL_COOLING = 0.9999
ANNEAL_REACH = 30.0


def rows_of(path):
    with open(path) as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def main():
    netlist_path, nets_path, spares_path, used_path, map_path = sys.argv[1:6]
    fixed_path = sys.argv[6] if len(sys.argv) > 6 else None
    ports, cells = read_netlist(netlist_path)
    anchors = {row["role"]: (float(row["x_um"]), float(row["y_um"])) for row in rows_of(nets_path)}
    spares = {row["instance"]: row for row in rows_of(spares_path)}
    used_before = {row["spare"] for row in rows_of(used_path)}
    types = {row["cell"]: row["type"] for row in spares.values()}
    if any(master not in types for _, master, _ in cells):
        raise SystemExit("eco3 map: the patch netlist holds a cell that is no spare type")
    if len(cells) > GATE_BUDGET:
        raise SystemExit(f"eco3 map: {len(cells)} gates, more than the budget of {GATE_BUDGET}")

    # each patch port is a net of the layout or a pin of a fifth-bit register
    register_pins = {}
    for register, (d_net, qn_net) in REGISTERS.items():
        register_pins[d_net] = (register, "D")
        register_pins[qn_net] = (register, "QN")
    for port in ports:
        if port not in register_pins and port not in anchors:
            raise SystemExit(f"eco3 map: no net or register found for patch port {port}")

    # nets: the cells on them, and the place of the layout's pins on them
    movable = [(name, types[master]) for name, master, _ in cells] + [(register, "flop") for register in REGISTERS]
    nets = {}
    for name, master, pins in cells:
        for pin, net in pins.items():
            nets.setdefault(net, []).append(name)
    for port, (register, pin) in register_pins.items():
        nets.setdefault(port, []).append(register)
    fixed = {net: [anchors[net]] for net in nets if net in anchors}
    cell_nets = {}
    for net, members in nets.items():
        for member in members:
            cell_nets.setdefault(member, set()).add(net)

    free = {}
    for name, row in sorted(spares.items()):
        if name in used_before or row["type"] == "tie" or (row["type"] == "flop" and row["clock"] != "clk"):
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
        return max(xs) - min(xs) + max(ys) - min(ys)

    def cost(member):
        return add_up(net_length(net) for net in sorted(cell_nets[member]))

    # first the cells with pins on the layout's nets, then the others in netlist order, each on its best free spare
    order = sorted(movable, key=lambda item: -sum(1 for net in cell_nets[item[0]] if net in fixed))
    taken = set()
    for member, kind in order:
        best = None
        for spare in free.get(kind, []):
            if spare in taken:
                continue
            placed[member] = spare
            value = (cost(member), spare)
            if best is None or value < best:
                best = value
        if best is None:
            raise SystemExit(f"eco3 map: no free spare of type {kind} left")
        placed[member] = best[1]
        taken.add(best[1])

    # annealing over moves to free spares of the same type within reach and swaps of like cells, from a fixed seed
    random = Random(1)
    owner = {spare: member for member, spare in placed.items()}
    temperature = 10.0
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
        touched = sorted(set(cell_nets[member]) | (set(cell_nets[other]) if other else set()))
        before = add_up(net_length(net) for net in touched)
        placed[member] = spare
        if other:
            placed[other] = current
        delta = add_up(net_length(net) for net in touched) - before
        if delta <= 0 or random.random() < math.exp(-delta / temperature):
            owner[spare] = member
            if other:
                owner[current] = other
            else:
                del owner[current]
        else:
            placed[member] = current
            if other:
                placed[other] = spare
        temperature = max(0.01, temperature * ANNEAL_COOLING)

    # fixed assignments, from the timing of the routed change
    if fixed_path:
        kinds = dict(movable)
        for row in rows_of(fixed_path):
            member, spare = row["patch_cell"], row["spare"]
            if member not in placed or spare not in free.get(kinds[member], []):
                raise SystemExit(f"eco3 map: fixed row {member},{spare} names no patch cell or no free spare of its type")
            placed[member] = spare
    used = list(placed.values())
    if len(set(used)) != len(used):
        raise SystemExit("eco3 map: a spare is used twice")

    with open(map_path, "w") as handle:
        handle.write("# ECO 3 map, written by scripts/eco3_map.py from the mapped patch logic, the nets found in release "
                     "2.4 and the spares that it leaves free\n")
        handle.write("spare,type,cell,x_um,y_um,patch_cell,pins\n")
        rows = []
        for name, master, pins in cells:
            connections = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
            rows.append((placed[name], types[master], master, name, connections))
        for register, (d_net, qn_net) in REGISTERS.items():
            spare = placed[register]
            rows.append((spare, "flop", spares[spare]["cell"], register, f"D={d_net} QN={qn_net}"))
        for spare, kind, master, name, connections in sorted(rows):
            x, y = position[spare]
            handle.write(f"{spare},{kind},{master},{x:.3f},{y:.3f},{name},{connections}\n")
    length = add_up(net_length(net) for net in sorted(nets))
    longest = max(sorted(nets), key=net_length)
    print(f"eco3 map: {len(cells)} gates and {len(REGISTERS)} registers on spares, budget {GATE_BUDGET} and "
          f"{REGISTER_BUDGET}, wire {length:.0f} um, longest net {longest} {net_length(longest):.1f} um")
    counts = {}
    for name, master, _ in cells:
        counts[types[master]] = counts.get(types[master], 0) + 1
    print("eco3 map: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
