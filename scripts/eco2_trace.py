#!/usr/bin/env python3
"""Find the nets that ECO 2 connects to in a dump of the routed database (scripts/netlist_dump.tcl): the slot
count formed from the state store's pointers, the SLOTS read select and its parts, and the next-state nets of
rdata_q[13:8]. Each candidate net is evaluated exhaustively over the register outputs and ports that it depends on.
Usage: eco2_trace.py DUMP NETS_CSV REPORT LIBERTY..."""
import gzip
import re
import sys


def read_functions(paths, masters):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in masters or name in functions:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
                if function and re.search(r"direction\s*:\s*output", pin.group(2)):
                    pins[pin.group(1)] = function.group(1)
            functions[name] = pins
    return functions


def evaluator(expression):
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", code)
    return compile(code, expression, "eval")


def register_name(instance):
    return instance.replace("\\", "").split("$")[0]


def main():
    dump, nets_csv, report_path = sys.argv[1:4]
    cells = {}
    ports = {}
    with open(dump) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "cell":
                name, master, x, y = fields[1], fields[2], float(fields[3]), float(fields[4])
                pins = {}
                outputs = {}
                for pin in fields[6:]:
                    key, net = pin.split("=", 1)
                    if key.startswith(">"):
                        outputs[key[1:]] = net
                    else:
                        pins[key] = net
                cells[name] = (master, x, y, pins, outputs)
            elif fields[0] == "port":
                ports[fields[1]] = (fields[2], fields[3])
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
            raise SystemExit(f"eco2 trace: no register {register}")
        return cells[registers[register]][4]["QN"]

    # an input port's net after its input buffer
    def port_net(port):
        net = ports[port][1]
        users = loads.get(net, [])
        if len(users) == 1 and cells[users[0][0]][0].startswith("BUF"):
            return cells[users[0][0]][4]["Y"]
        return net

    # truth tables over the given nets, as integers of 2^n bits, forward through every cell whose inputs are known
    def evaluate(variables):
        size = 1 << len(variables)
        mask = (1 << size) - 1
        tables = {}
        for index, (net, inverted) in enumerate(variables):
            table = 0
            for row in range(size):
                if (row >> index) & 1:
                    table |= 1 << row
            tables[net] = table ^ mask if inverted else table
        for name, cell in cells.items():
            if cell[0].startswith("TIELO"):
                tables[cell[4]["L"]] = 0
            elif cell[0].startswith("TIEHI"):
                tables[cell[4]["H"]] = mask
        pending = [net for net, _ in variables]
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

    def find(tables, mask, target):
        found = []
        for net, table in tables.items():
            if table == target:
                found.append((net, "true"))
            elif table == target ^ mask:
                found.append((net, "inverted"))
        # driven nets first, then those that no adder cell drives (their sum outputs are weak), then true polarity
        def adder(net):
            return net in drivers and cells[drivers[net][0]][0].startswith(("FA", "HA"))
        return sorted(found, key=lambda item: (item[0] not in drivers, adder(item[0]), item[1] != "true", item[0]))

    rows = []
    lines = []

    # slot count from the pointers' inverted outputs
    pointer_nets = []
    for bit in range(6):
        pointer_nets.append((register_output(f"u_state_store.alloc_pointer_q[{bit}]"), True))
    for bit in range(6):
        pointer_nets.append((register_output(f"u_state_store.release_pointer_q[{bit}]"), True))
    tables, mask = evaluate(pointer_nets)
    for bit in range(6):
        target = 0
        for row in range(1 << 12):
            count = ((row & 63) - (row >> 6)) & 63
            if (count >> bit) & 1:
                target |= 1 << row
        found = find(tables, mask, target)
        lines.append(f"slot_count[{bit}]: " + (" ".join(f"{net} ({polarity})" for net, polarity in found) or "not found"))
        if found:
            rows.append((f"slot_count[{bit}]", found[0][0], found[0][1]))

    # read select: arready_q, lite_reset_q, arvalid and address bits 11:2
    select_nets = [(register_output("u_axil_regs.arready_q"), True), (register_output("u_clock_reset.lite_reset_q"), True),
                   (port_net("s_axil_arvalid"), False)]
    select_nets += [(port_net(f"s_axil_araddr[{bit}]"), False) for bit in range(2, 12)]
    tables, mask = evaluate(select_nets)
    # the whole select, the word offset 0x006 and the acceptance; failing those, offset bits 9:2 alone
    targets = {"read_select": 0, "slots_offset": 0, "read_fire": 0, "offset_high": 0}
    for row in range(1 << 13):
        fire = (row & 1) and not (row >> 1) & 1 and (row >> 2) & 1
        offset = (row >> 3) == 6
        targets["read_fire"] |= int(bool(fire)) << row
        targets["slots_offset"] |= int(offset) << row
        targets["read_select"] |= int(bool(fire) and offset) << row
        targets["offset_high"] |= int((row >> 5) == 1) << row
    for role, target in targets.items():
        found = find(tables, mask, target)
        lines.append(f"{role}: " + (" ".join(f"{net} ({polarity})" for net, polarity in found) or "not found"))
        if found:
            rows.append((role, found[0][0], found[0][1]))

    # register outputs, address bits and next-state nets that the change reads
    rows.append(("core_reset_n", register_output("u_clock_reset.core_reset_q"), "true"))
    for bit in range(2, 12):
        rows.append((f"araddr[{bit}]", select_nets[bit + 1][0], "true"))
    for bit in range(8, 14):
        register = registers.get(f"u_axil_regs.rdata_q[{bit}]")
        if register is None:
            raise SystemExit(f"eco2 trace: no register u_axil_regs.rdata_q[{bit}]")
        rows.append((f"rdata_next[{bit - 8}]", cells[register][3]["D"], "true"))
        rows.append((f"rdata_d[{bit - 8}]", register, "register"))
        lines.append(f"rdata_next[{bit - 8}]: {cells[register][3]['D']} (D of {register})")

    with open(nets_csv, "w") as handle:
        handle.write("# nets of release 2.3's routed database that ECO 2 connects to, written by scripts/eco2_trace.py\n")
        handle.write("role,net,polarity,driver,x_um,y_um\n")
        for role, net, polarity in rows:
            if polarity == "register":
                x, y = cells[net][1], cells[net][2]
                handle.write(f"{role},,register,{net}/D,{x:.3f},{y:.3f}\n")
                continue
            driver = drivers.get(net)
            if driver:
                x, y = cells[driver[0]][1], cells[driver[0]][2]
                handle.write(f"{role},{net},{polarity},{driver[0]}/{driver[1]},{x:.3f},{y:.3f}\n")
            else:
                handle.write(f"{role},{net},{polarity},none,,\n")
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
