#!/usr/bin/env python3
"""Find the nets that ECO 3 connects to in a dump of release 2.4's routed database (scripts/netlist_dump.tcl): the
walker's commit and finish of each context, the clear of each context's counters, the level decode of the finishing
node and each context's release term, whose loads the change takes over. Each net is found by evaluating the cells
downstream of the register outputs that it depends on, over every value of those outputs.
Usage: eco3_trace.py DUMP NETS_CSV REPORT LIBERTY..."""
import sys

from eco2_trace import evaluator, read_functions, register_name

WALKER = "u_tree_walker."
STORE = "u_state_store."


def read_dump(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] != "cell":
                continue
            pins = {}
            outputs = {}
            for pin in fields[6:]:
                key, net = pin.split("=", 1)
                if key.startswith(">"):
                    outputs[key[1:]] = net
                else:
                    pins[key] = net
            cells[fields[1]] = (fields[2], float(fields[3]), float(fields[4]), pins, outputs)
    return cells


def main():
    dump, nets_csv, report_path = sys.argv[1:4]
    cells = read_dump(dump)
    functions = read_functions(sys.argv[4:], {cell[0] for cell in cells.values()})
    drivers = {}
    loads = {}
    for name, (master, x, y, pins, outputs) in cells.items():
        for pin, net in outputs.items():
            drivers[net] = (name, pin)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    registers = {}
    for name, cell in cells.items():
        if "QN" in cell[4] and cell[0].startswith(("SDF", "DFF")):
            registers[register_name(name)] = name

    def register_output(register):
        if register not in registers:
            raise SystemExit(f"eco3 trace: no register {register}")
        return cells[registers[register]][4]["QN"]

    # truth tables over the inverted outputs of the given registers, as integers of 2^n bits, forward through every
    # cell whose inputs are known
    def evaluate(names):
        size = 1 << len(names)
        mask = (1 << size) - 1
        tables = {}
        for index, name in enumerate(names):
            table = 0
            for row in range(size):
                if (row >> index) & 1:
                    table |= 1 << row
            tables[register_output(name)] = table ^ mask
        for name, cell in cells.items():
            if cell[0].startswith("TIELO"):
                tables[cell[4]["L"]] = 0
            elif cell[0].startswith("TIEHI"):
                tables[cell[4]["H"]] = mask
        pending = list(tables)
        seen = set()
        while pending:
            net = pending.pop()
            for name, pin in loads.get(net, []):
                master, x, y, pins, outputs = cells[name]
                if name in seen or master not in functions or not functions[master]:
                    continue
                if not all(input_net in tables for input_net in pins.values()):
                    continue
                seen.add(name)
                values = {pin: tables[input_net] for pin, input_net in pins.items()}
                for pin, output_net in outputs.items():
                    if pin in functions[master]:
                        tables[output_net] = eval(evaluator(functions[master][pin]), {"v": values}) & mask
                        pending.append(output_net)
        return tables, mask

    def table_of(names, function):
        target = 0
        for row in range(1 << len(names)):
            if function([(row >> index) & 1 for index in range(len(names))]):
                target |= 1 << row
        return target

    rows = []
    lines = []

    # a net of true polarity, driven by a cell; the first by name among equals
    def take(role, names, function, single=False):
        tables, mask = evaluate(names)
        target = table_of(names, function)
        found = sorted((net, "true" if table == target else "inverted") for net, table in tables.items()
                       if net in drivers and table in (target, target ^ mask))
        lines.append(f"{role}: " + (" ".join(f"{net} ({polarity})" for net, polarity in found) or "not found"))
        true_nets = [net for net, polarity in found if polarity == "true"]
        if not true_nets:
            raise SystemExit(f"eco3 trace: no net of true polarity for {role}")
        # A term whose loads the change takes over must be one net, and every other net of the same function must
        # be formed from it, or a copy would keep the old function.
        if single:
            roots = [net for net, _ in found if not any(other != net and formed_from(net, other) for other, _ in found)]
            if len(roots) != 1 or roots[0] not in true_nets:
                raise SystemExit(f"eco3 trace: {role} is carried by {len(roots)} nets formed independently: {roots}")
            rows.append((role, roots[0], "true"))
            return roots[0]
        rows.append((role, true_nets[0], "true"))
        return true_nets[0]

    # whether a net lies downstream of another through gates alone
    def formed_from(net, source):
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current == source:
                return True
            if current in seen or current not in drivers:
                continue
            seen.add(current)
            name = drivers[current][0]
            if cells[name][0].startswith(("SDF", "DFF")):
                continue
            pending.extend(cells[name][3].values())
        return False

    for bit in range(8):
        rows.append((f"inflight_n[{bit}]", register_output(f"{WALKER}inflight_q[{bit}]"), "true"))

    commit = [f"{WALKER}commit_q", f"{WALKER}admit_context_q"]
    finish = [f"{STORE}finish_q", f"{STORE}finish_node_q[11]"]
    level = [f"{STORE}finish_node_q[{bit}]" for bit in range(7, 11)]
    allocation = [f"{WALKER}receiving_q", f"{WALKER}dropping_q", f"{WALKER}allocated_q[0]", f"{WALKER}allocated_q[1]",
                  f"{WALKER}next_number_q[0]", "u_clock_reset.core_reset_q"]

    def allocate(values, context):
        receiving, dropping, allocated0, allocated1, number, reset = values
        free = not (allocated1 if number else allocated0)
        return not receiving and not dropping and free and number == context

    for context in range(2):
        take(f"increment[{context}]", commit, lambda v, c=context: v[0] and v[1] == c)
        take(f"decrement[{context}]", finish, lambda v, c=context: v[0] and v[1] == c)
        take(f"clear[{context}]", allocation, lambda v, c=context: v[5] or allocate(v, c))
    take("root_level", level, lambda v: v == [0, 0, 0, 1])

    # release term of each context without its allocation: root finished, or aborted with nothing in flight
    for context in range(2):
        names = [f"{WALKER}aborted_q[{context}]", f"{STORE}finish_q", f"{STORE}finish_node_q[11]"] + level
        names += [f"{WALKER}inflight_q[{4 * context + bit}]" for bit in range(4)]

        def release(values, c=context):
            aborted, finished, finish_context = values[0:3]
            root = finished and finish_context == c and values[3:7] == [0, 0, 0, 1]
            return root or (aborted and not any(values[7:11]))

        net = take(f"release_old[{context}]", names, release, single=True)
        rows.append((f"release_new[{context}]", net, "loads"))
        lines.append(f"release_new[{context}]: the {len(loads.get(net, []))} loads of {net}")

    with open(nets_csv, "w") as handle:
        handle.write("# nets of release 2.4's routed database that ECO 3 connects to, written by scripts/eco3_trace.py\n")
        handle.write("role,net,polarity,driver,x_um,y_um\n")
        for role, net, polarity in rows:
            name, pin = drivers[net]
            x, y = cells[name][1], cells[name][2]
            # the loads that the change takes over stand at the centre of their cells
            if polarity == "loads":
                x = sum(cells[load][1] for load, _ in loads[net]) / len(loads[net])
                y = sum(cells[load][2] for load, _ in loads[net]) / len(loads[net])
            handle.write(f"{role},{net},{polarity},{name}/{pin},{x:.3f},{y:.3f}\n")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
