#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path


class Fault(Exception):
    pass


FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj"]

UNITS = [
    ("g_power[0]", "power unit 0"),
    ("g_power[1]", "power unit 1"),
    ("g_power[2]", "power unit 2"),
    ("u_quad_lane", "quadratic lane"),
    ("u_mix_layer", "mixing layer"),
    ("u_state_store", "state store"),
    ("u_tree_walker", "tree walker"),
    ("u_leaf_in", "leaf stream"),
    ("u_node_out", "node stream"),
    ("u_loader", "loader"),
    ("u_axil_regs", "register file"),
    ("u_const_store", "constants store"),
    ("u_clock_reset", "clock and reset"),
]
SRAMS = ["u_level_buffer_low0", "u_level_buffer_high0", "u_level_buffer_low1", "u_level_buffer_high1",
         "u_state_bank0", "u_state_bank1", "u_const_memory"]
UNIT_KEYS = [key for key, _ in UNITS] + SRAMS
UNIT_INDEX = {key: index for index, key in enumerate(UNIT_KEYS)}
PORT_UNITS = [("m_node_", "u_node_out"), ("s_leaf_", "u_leaf_in"), ("s_axil_", "u_axil_regs")]

CATEGORIES = [
    ("clock tree", re.compile(r"clkbuf_\w+")),
    ("hold buffers", re.compile(r"hold\d+")),
    ("other repair buffers", re.compile(r"(rebuffer|remap|input|output|load_slew|max_cap)\d+")),
    ("scan buffers", re.compile(r"(scan_en|divider_scan)_buffer\d+")),
    ("fill, tap and edge cells", re.compile(r"(FILLER|TAP_TAPCELL|PHY_EDGE_ROW)_\w+")),
    ("spare cells", re.compile(r"spare_c\d+_[a-z0-9]+_\d+")),
]
SPARE = CATEGORIES[-1][1]
HOLD = CATEGORIES[1][1]
CLOCK_TREE = CATEGORIES[0][1]
UNNAMED = re.compile(r"_\d+_(_\d+)?")

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
INPUT_PINS = {"A", "A1", "A2", "A3", "A4", "A5", "B", "B1", "B2", "B3", "B4", "C", "C1", "C2", "D", "E", "CI",
              "CLK", "SE", "SI", "ENA", "clk", "ce_in", "we_in", "addr_in", "wd_in"}
STANDARD_CELL = re.compile(r"(\w+?)_ASAP7_75t_(R|L|SL|SRAM)")

# register groups of the load-duty monitor and the registers that hold them, 31 bits a word
GROUP_REGISTERS = {
    "accumulator": ["accumulator_q"],
    "x0": ["x0_q"],
    "x1": ["x1_q"],
    "power_low": ["power_low_q"],
    "power_cc": ["power_cc_q"],
    "result": ["result_y0_q", "result_y1_q"],
    "state": ["state_q"],
    "capture": ["x_q", "y0_q", "y1_q"],
    "staging": ["staging_q"],
    "first_words": ["first_words_q"],
}
FIRST_WORD = {"staging_q": 2}
WHOLE_GROUPS = {"capture", "first_words"}
GATE_OF_SCOPE = {"u_const_store": "u_const_store.u_staging_gate"}

# groups whose hold multiplexer goes with a gate; x0 and x1 keep a two-way select
SINGLE_SOURCE = {"accumulator", "power_low", "power_cc", "result", "state", "capture", "staging", "first_words"}

# leakage ratio of one Vt step at SS and 100 C
LEAKAGE_STEP = 6.0


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")


def read_report(path):
    try:
        figures = json.loads(read_text(path))["figures"]
    except (ValueError, KeyError, TypeError):
        raise Fault(f"{path}: not a sign-off report with figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Fault(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_macro_power(path):
    try:
        table = tomllib.loads(read_text(path))["power"]["macro_mw"]
    except (tomllib.TOMLDecodeError, KeyError, TypeError):
        raise Fault(f"{path}: no [power] macro_mw")
    if not table or not all(isinstance(value, (int, float)) for value in table.values()):
        raise Fault(f"{path}: macro_mw must give a power for each macro")
    return table


def read_instances(path):
    lines = read_text(path).split("\n")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if lines[0] != header:
        raise Fault(f"{path}:1: header is not '{header}'")
    if lines[-1] != "":
        raise Fault(f"{path}:{len(lines)}: the last line is cut off")
    instances = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Fault(f"{path}:{number}: {len(fields)} fields, 6 expected")
        try:
            power = [float(field) for field in fields[2:]]
        except ValueError:
            raise Fault(f"{path}:{number}: power is not a number")
        if min(power) < 0 or abs(sum(power[:3]) - power[3]) > 1e-6 * power[3] + 1e-15:
            raise Fault(f"{path}:{number}: internal, switching and leakage do not add up to the total")
        if fields[0] in instances:
            raise Fault(f"{path}:{number}: {fields[0]} is listed twice")
        instances[fields[0]] = (fields[1], *power)
    if not instances:
        raise Fault(f"{path}: no instances")
    return instances


def read_activity(path):
    entry = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    activity = {}
    ended = False
    for number, line in enumerate(read_text(path).split("\n"), 1):
        if ended or line == "":
            continue
        match = entry.fullmatch(line)
        if match:
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Fault(f"{path}:{number}: activity is not a number")
        elif line.startswith("foreach "):
            ended = True
        else:
            raise Fault(f"{path}:{number}: cannot read '{line[:60]}'")
    # the annotation loop closes the file, so a file without it was cut off
    if not ended:
        raise Fault(f"{path}: no annotation loop at the end, the file is cut off")
    if "clk" not in activity:
        raise Fault(f"{path}: no activity on clk")
    return activity


def parse_nets(expression, where):
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{") and expression.endswith("}"):
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    nets = []
    for part in parts:
        part = part.strip()
        if re.fullmatch(r"\\\S+", part):
            nets.append(part[1:])
        elif re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", part):
            nets.append(part)
        elif not re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+", part):
            raise Fault(f"{where}: cannot read the net '{part}'")
    return nets


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", read_text(path), flags=re.S)
    if len(re.findall(r"^\s*module\b", text, flags=re.M)) != 1:
        raise Fault(f"{path}: one flat module expected")
    end = text.rfind("endmodule")
    if end < 0 or text[end + len("endmodule"):].strip():
        raise Fault(f"{path}: no endmodule at the end, the file is cut off")
    statements = text[:end].split(";")
    if statements[-1].strip():
        raise Fault(f"{path}: text after the last statement: '{statements[-1].strip()[:60]}'")

    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    ports = {}
    instances = {}
    for statement in statements[:-1]:
        statement = statement.strip()
        if statement.startswith("module"):
            continue
        declaration = re.fullmatch(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.*)", statement, flags=re.S)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            if kind == "inout":
                raise Fault(f"{path}: inout port {names.strip()}")
            if kind == "wire":
                continue
            for name in names.split(","):
                name = name.strip()
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                for bit in bits:
                    ports[bit] = kind
            continue
        match = re.fullmatch(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)", statement, flags=re.S)
        if not match or match.group(1) == "assign":
            raise Fault(f"{path}: cannot read the statement '{statement[:60]}'")
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        if connection.sub("", body).replace(",", "").strip():
            raise Fault(f"{path}: cannot read the connections of {name}")
        pins = {}
        for pin, expression in connection.findall(body):
            if pin not in OUTPUT_PINS and pin not in INPUT_PINS:
                raise Fault(f"{path}: pin {pin} of {cell} {name} is neither a known input nor a known output")
            pins[pin] = parse_nets(expression, f"{path}: {name}")
        if name in instances:
            raise Fault(f"{path}: instance {name} twice")
        instances[name] = (cell, pins)
    if not instances or ports.get("clk") != "input":
        raise Fault(f"{path}: no instances or no clk input")
    return ports, instances


def read_load_duty(path):
    formats = {
        "gate": re.compile(r"load duty: gate seosan_mtb_tb\.dut\.(\S+)\.u_load_duty cycles (\d+) open (\d+)"),
        "group": re.compile(r"load duty: group seosan_mtb_tb\.dut\.(\S+)\.u_load_duty (\w+)(?:\[(\d+)\])? "
                            r"cycles (\d+) open (\d+) loads (\d+)"),
        "sram": re.compile(r"load duty: sram seosan_mtb_tb\.dut\.(\S+)\.u_load_duty cycles (\d+) ce (\d+)"),
    }
    gates = {}
    groups = []
    srams = {}
    passed = False
    workload = None
    for number, line in enumerate(read_text(path).split("\n"), 1):
        passed = passed or line == "BENCH PASS"
        match = re.match(r"workload: (\d+) cycles", line)
        if match:
            workload = int(match.group(1))
        if not line.startswith("load duty:"):
            continue
        kind = line.split()[2]
        match = formats[kind].fullmatch(line) if kind in formats else None
        if not match:
            raise Fault(f"{path}:{number}: cannot read '{line[:80]}'")
        if kind == "gate":
            gates[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif kind == "sram":
            srams[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        else:
            scope, name, word, cycles, open_cycles, loads = match.groups()
            if not int(loads) <= int(open_cycles) <= int(cycles) or not int(cycles):
                raise Fault(f"{path}:{number}: {loads} loads in {open_cycles} open of {cycles} cycles")
            groups.append((scope, name, None if word is None else int(word), int(cycles), int(open_cycles),
                           int(loads)))
    if not passed or workload is None:
        raise Fault(f"{path}: no passing workload run")
    if not gates or not groups or sorted(srams) != sorted(SRAMS):
        raise Fault(f"{path}: gates, register groups or SRAMs are missing from the monitor's lines")
    if any(group[3] != workload for group in groups) or any(cycles != workload for cycles, _ in srams.values()):
        raise Fault(f"{path}: the monitor counted other cycles than the workload's {workload}")
    return workload, gates, groups, srams


def read_clock_energy(folder):
    energies = {}
    for library in sorted(folder.glob("macro*.lib")):
        content = read_text(library)
        cell = re.search(r"^cell\s*\(\s*(\w+)\s*\)", content, flags=re.M)
        clock = re.search(r"pin\s*\(\s*clk\s*\)\s*\{.*?rise_power\s*\(\w*\)\s*\{[^}]*?values\s*\(\s*\"([\d.]+)",
                          content, flags=re.S)
        if not cell or not clock:
            raise Fault(f"{library}: no clock-pin energy")
        energies[cell.group(1)] = float(clock.group(1)) * 1e-12
    return energies


def cell_kind(cell):
    match = STANDARD_CELL.fullmatch(cell)
    if not match:
        return "macro"
    if match.group(1).startswith("ICG"):
        return "gate"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", match.group(1)):
        return "register"
    return "logic"


class Design:

    def __init__(self, ports, instances):
        self.ports = ports
        self.instances = instances
        self.kind = {name: cell_kind(cell) for name, (cell, _) in instances.items()}
        self.driver = {}
        self.sinks = defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.sinks[port].append((None, port))
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin not in OUTPUT_PINS:
                        self.sinks[net].append((name, pin))
                    elif net in self.driver:
                        raise Fault(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    else:
                        self.driver[net] = (name, pin)

    def outputs(self, name):
        return [net for pin, nets in self.instances[name][1].items() if pin in OUTPUT_PINS for net in nets]

    def inputs(self, name):
        return [(pin, net) for pin, nets in self.instances[name][1].items() if pin in INPUT_PINS for net in nets]

    def net_of(self, name, pin):
        nets = self.instances[name][1].get(pin, [])
        if len(nets) != 1:
            raise Fault(f"{name} has no single net on {pin}")
        return nets[0]

    def fanout(self, name):
        return [sink for net in self.outputs(name) for sink in self.sinks[net]]

    def forward(self, net):
        # pins of registers, gates, macros and ports that a net reaches through logic
        found = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.sinks[net]:
                if name is not None and self.kind[name] == "logic":
                    queue.extend(self.outputs(name))
                else:
                    found.append((name, pin))
        return found

    def backward(self, net):
        # ports and instances of registers, gates and macros that reach a net through logic
        found = set()
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                raise Fault(f"net {net} has no driver")
            name, pin = self.driver[net]
            if name is None:
                found.add(pin)
            elif self.kind[name] == "logic":
                queue.extend(net for _, net in self.inputs(name))
            else:
                found.add(name)
        return found


def unit_of(name):
    head = name.split(".")[0]
    return head if head in UNIT_INDEX and "." in name else None


def port_unit(port):
    return next((unit for prefix, unit in PORT_UNITS if port.startswith(prefix)), None)


def reach_units(design):
    # Bit masks of the units whose D pins, gate enables, SRAM inputs or output ports each logic cell reaches, and
    # of those whose scan pins it reaches. Iterative, since logic cones run deeper than Python's recursion.
    reach = {}
    for start in design.instances:
        if design.kind[start] != "logic" or start in reach:
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            name, expanded = stack.pop()
            if name in reach:
                continue
            fanout = design.fanout(name)
            if not expanded:
                if name in active:
                    raise Fault(f"combinational loop through {name}")
                active.add(name)
                stack.append((name, True))
                stack.extend((sink, False) for sink, _ in fanout
                             if sink is not None and design.kind[sink] == "logic" and sink not in reach)
                continue
            primary = 0
            secondary = 0
            for sink, pin in fanout:
                if sink is None:
                    unit = port_unit(pin)
                    primary |= 1 << UNIT_INDEX[unit] if unit else 0
                elif design.kind[sink] == "logic":
                    primary |= reach[sink][0]
                    secondary |= reach[sink][1]
                elif unit_of(sink) is not None:
                    bit = 1 << UNIT_INDEX[unit_of(sink)]
                    kind = design.kind[sink]
                    if (kind, pin) in (("register", "D"), ("gate", "ENA")) or (kind == "macro" and pin != "clk"):
                        primary |= bit
                    elif pin in ("SI", "SE"):
                        secondary |= bit
            reach[name] = (primary, secondary)
            active.discard(name)
    return reach


def clock_subtree(design, net):
    # clock pins, gates and tree cells behind a clock net
    sinks = []
    tree = []
    gates = []
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.sinks[net]:
            if name is None:
                continue
            kind = design.kind[name]
            if kind in ("register", "macro") and pin in ("CLK", "clk"):
                sinks.append(name)
            elif kind == "gate" and pin == "CLK":
                gates.append(name)
            elif kind == "logic":
                tree.append(name)
                queue.extend(design.outputs(name))
    return sinks, tree, gates


def least_squares(rows, targets):
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * target for row, target in zip(rows, targets)) for i in range(size)]
    for i in range(size):
        if abs(matrix[i][i]) < 1e-300:
            raise Fault("a fit of energies has no solution")
        for j in range(i + 1, size):
            ratio = matrix[j][i] / matrix[i][i]
            for k in range(size):
                matrix[j][k] -= ratio * matrix[i][k]
            vector[j] -= ratio * vector[i]
    solution = [0.0] * size
    for i in reversed(range(size)):
        solution[i] = (vector[i] - sum(matrix[i][k] * solution[k] for k in range(i + 1, size))) / matrix[i][i]
    return solution


def register_group(name):
    match = re.match(r"(g_power\[\d\]\.u_power_unit|u_quad_lane|u_const_store)\.(\w+)\[(\d+)\]\$", name)
    if not match:
        return None
    scope, register, bit = match.group(1), match.group(2), int(match.group(3))
    for group, registers in GROUP_REGISTERS.items():
        if register in registers:
            word = None if group in WHOLE_GROUPS else FIRST_WORD.get(register, 0) + bit // 31
            return scope, group, word
    return None


def register_family(name):
    return re.sub(r"\[\d+\]$", "", name.split("$")[0])


def table(rows, header, formats):
    cells = [header] + [[formats[i](value) for i, value in enumerate(row)] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    return "\n".join("  " + "  ".join(value.ljust(widths[i]) if i == 0 else value.rjust(widths[i])
                                      for i, value in enumerate(row)).rstrip() for row in cells)


def text(value):
    return str(value)


def mw(value):
    return "" if value == "" else f"{value * 1e3:.3f}"


def percent(value):
    return "" if value is None else f"{100 * value:.2f}%"


def count(value):
    return f"{value:,.0f}"


def share(value):
    return f"{value:,.1f}"


class Breakdown:

    def __init__(self, arguments):
        self.signoff = Path(arguments.signoff)
        self.goal = arguments.goal
        self.figures = read_report(self.signoff / "report.json")
        macro_mw = read_macro_power(arguments.limits)
        self.power = read_instances(self.signoff / "power/instances.tsv")
        self.activity = read_activity(self.signoff / "activity/activity.tcl")
        self.sram_energy = read_clock_energy(self.signoff / "power")
        self.ports, self.instances = read_netlist(arguments.netlist)
        self.workload, self.monitor_gates, self.monitor_groups, self.monitor_srams = \
            read_load_duty(arguments.load_duty)
        self.design = Design(self.ports, self.instances)
        self.clock_rate = self.activity["clk"][0]
        self.out = []

        # the table and the netlist hold the same cells, and with the fixed SRAM power give the report's total
        for name in self.instances:
            if name not in self.power:
                raise Fault(f"{name} of the netlist has no row in instances.tsv")
        for name, (cell, *values) in self.power.items():
            if name not in self.instances and values[3] > 0:
                raise Fault(f"{name} ({cell}) draws power but is not in the netlist")
        self.fixed = {}
        for sram in SRAMS:
            cell = self.instances.get(f"{sram}.u_macro", ("",))[0]
            if self.design.kind.get(f"{sram}.u_macro") != "macro" or cell not in macro_mw:
                raise Fault(f"no SRAM {sram}.u_macro in the netlist, or no fixed power for it in {arguments.limits}")
            self.fixed[sram] = macro_mw[cell] * 1e-3
        self.table_total = sum(values[4] for values in self.power.values())
        self.macro_table = sum(self.power[f"{sram}.u_macro"][4] for sram in SRAMS)
        if abs(self.table_total + sum(self.fixed.values()) - self.figures["power_mw"] * 1e-3) > 5e-6:
            raise Fault(f"instances.tsv gives {self.table_total * 1e3:.3f} mW and the fixed SRAM power "
                        f"{sum(self.fixed.values()) * 1e3:.3f} mW, not the report's "
                        f"{self.figures['power_mw']:.3f} mW")

    def section(self, title, *lines):
        self.out.extend(["", title, ""])
        self.out.extend(lines)

    def summary(self):
        self.out.append(f"sign-off figures ({self.signoff / 'report.json'})")
        self.out.append("")
        for name in FIGURES:
            unit = "ns" if name == "workload_ns" else "nJ" if name.endswith("_nj") else "mW"
            self.out.append(f"  {name:24} {self.figures[name]:12.2f} {unit}")
        fixed = sum(self.fixed.values())
        self.out.extend([
            "",
            f"  instances.tsv holds {self.table_total * 1e3:.2f} mW, of which {self.macro_table * 1e3:.2f} mW in the "
            f"{len(SRAMS)} SRAMs' Liberty views. power_mw adds",
            f"  {fixed * 1e3:.2f} mW of fixed SRAM power, so the SRAMs draw "
            f"{(self.macro_table + fixed) * 1e3:.2f} mW and the standard cells, clock tree and",
            f"  wires {(self.table_total - self.macro_table) * 1e3:.2f} mW. The workload ran {self.workload} cycles, "
            f"clk at {self.clock_rate:.5g} transitions/s.",
        ])

    def units(self):
        design = self.design
        reach = reach_units(design)
        rows = defaultdict(lambda: [0.0] * 6)

        def add(row, name, part=1.0):
            entry = rows[row]
            entry[0 if part == 1.0 else 1] += part
            for i in range(4):
                entry[2 + i] += part * self.power[name][1 + i]

        def reached(name):
            mask = reach[name][0] or reach[name][1]
            return [key for key in UNIT_KEYS if mask >> UNIT_INDEX[key] & 1]

        split = 0
        repair = defaultdict(float)
        for name, (cell, *values) in self.power.items():
            category = next((row for row, pattern in CATEGORIES if pattern.fullmatch(name)), None)
            unit = unit_of(name)
            if category:
                add(category, name)
                if category == "other repair buffers":
                    for key in reached(name) or ["none"]:
                        repair[key] += values[3] / max(len(reached(name)), 1)
            elif unit in SRAMS:
                add((unit, "macro" if design.kind.get(name) == "macro" else "cells"), name)
            elif unit:
                add(unit, name)
            elif UNNAMED.fullmatch(name) and name in reach:
                units = reached(name)
                split += len(units) > 1
                for key in units or ["unattributed"]:
                    add((key, "cells") if key in SRAMS else key, name, 1.0 / max(len(units), 1))
            else:
                raise Fault(f"cannot place the instance {name} ({cell}) in a unit")

        table_rows = [[f"{label} ({key})", *rows[key]] for key, label in UNITS]
        for sram in SRAMS:
            table_rows.append([f"{sram}, Liberty view", *rows[(sram, "macro")]])
            table_rows.append([f"{sram}, fixed", 0, 0, 0.0, 0.0, 0.0, self.fixed[sram]])
            table_rows.append([f"{sram}, cells at its pins", *rows[(sram, "cells")]])
        table_rows.extend([row, *rows[row]] for row, _ in CATEGORIES)
        if "unattributed" in rows:
            table_rows.append(["unattributed", *rows["unattributed"]])
        table_rows.append(["total", *[sum(row[i] for row in table_rows) for i in range(1, 7)]])
        if abs(table_rows[-1][6] - self.figures["power_mw"] * 1e-3) > 5e-6:
            raise Fault(f"the units add up to {table_rows[-1][6] * 1e3:.3f} mW, "
                        f"not {self.figures['power_mw']:.3f} mW")
        self.section(
            "power by unit (mW)",
            "  Cells named in a unit are its own. A cell without a name goes to the units whose register D pins,",
            "  gate enables, SRAM inputs or output ports its output reaches through logic, or to those whose scan",
            "  pins it reaches where it reaches nothing else. A cell that reaches several units is split equally",
            f"  between them ({split:,} cells, in the column shared).",
            "",
            table(table_rows, ["unit", "cells", "shared", "internal", "switching", "leakage", "total"],
                  [text, count, share, mw, mw, mw, mw]),
            "",
            "  other repair buffers by the units that they drive: " +
            ", ".join(f"{key} {value * 1e3:.3f}" for key, value in sorted(repair.items(), key=lambda item: -item[1])
                      if value >= 5e-6))

    def spares(self):
        # spare cells apart: the spare flops with their clock pins, the spare gates and tie cells, and the share of
        # the clock tree that their clock pins take
        design = self.design
        names = [name for name in self.power if SPARE.fullmatch(name)]
        if not names:
            return
        spare_set = set(names)
        flops = [name for name in names if design.kind.get(name) == "register"]
        ties = [name for name in names if self.power[name][0].startswith("TIE")]
        gates = [name for name in names if name not in flops and name not in ties]
        clusters = {name.split("_")[1] for name in names}
        branch = [0.0] * 4
        tree_cells = 0
        for name, (cell, *values) in self.power.items():
            if not CLOCK_TREE.fullmatch(name) or name not in design.instances:
                continue
            sinks = []
            for net in design.outputs(name):
                sinks.extend(clock_subtree(design, net)[0])
            spare_sinks = sum(1 for sink in sinks if sink in spare_set)
            if spare_sinks:
                tree_cells += 1
                for i in range(4):
                    branch[i] += values[i] * spare_sinks / len(sinks)
        rows = []
        for label, group in (("spare flops, clock pins included", flops), ("spare gates", gates),
                             ("tie-low cells", ties)):
            rows.append([label, len(group), *[sum(self.power[name][1 + i] for name in group) for i in range(4)]])
        rows.append(["their share of the clock tree", tree_cells, *branch])
        rows.append(["spares in all", len(names) + tree_cells, *[sum(row[2 + i] for row in rows) for i in range(4)]])
        total = rows[-1][5]
        clock_rate = self.clock_rate / 2
        per_flop = (rows[0][5] + branch[3]) / max(len(flops), 1) / clock_rate if clock_rate else 0.0
        self.section(
            "spare cells (mW)",
            f"  {len(clusters)} clusters of {len(names):,} cells: {len(flops)} scan flops on the ungated clock trees, "
            f"{len(gates):,} gates with inputs tied low",
            "  and open outputs, and one tie-low cell each. The tree's share is the power of each clock-tree cell "
            "times the share",
            "  of spare flops among the register and SRAM clock pins behind it (cells counted: those with a spare "
            "behind them).",
            "",
            table(rows, ["part", "cells", "internal", "switching", "leakage", "total"],
                  [text, count, mw, mw, mw, mw]),
            "",
            f"  The spares draw {total * 1e3:.3f} mW, {100 * total / (self.figures['power_mw'] * 1e-3):.2f}% of "
            f"power_mw ({self.figures['power_mw']:.2f} mW); a spare flop with its tree share takes "
            f"{per_flop * 1e15:.2f} fJ a cycle of clk.")

    def srams(self):
        rows = []
        self.sram_clock = {}
        for sram in SRAMS:
            name = f"{sram}.u_macro"
            cell = self.instances[name][0]
            if cell not in self.sram_energy or f"{name}.clk" not in self.activity or \
                    f"{name}.ce_in" not in self.activity:
                raise Fault(f"no Liberty view or no activity for the clock pin of {name}")
            self.sram_clock[sram] = self.sram_energy[cell] * self.activity[f"{name}.clk"][0]
            cycles, enabled = self.monitor_srams[sram]
            rows.append([sram, cell, self.sram_energy[cell] * 1e12, self.power[name][4], self.sram_clock[sram],
                         enabled / cycles, self.activity[f"{name}.ce_in"][1],
                         self.sram_clock[sram] * enabled / cycles])
        self.section(
            "SRAM clock pins (energy per clk transition from the Liberty views)",
            table(rows, ["SRAM", "macro", "pJ", "Liberty", "clock pin", "ce", "ce activity", "gated by ce"],
                  [text, text, lambda value: f"{value:.3f}", mw, mw, percent, percent, mw]),
            f"  The clock pins draw {sum(self.sram_clock.values()) * 1e3:.2f} mW of the "
            f"{self.macro_table * 1e3:.2f} mW of the Liberty views at full clock. ce is the share",
            "  of cycles with the macro's ce_in asserted in the monitored workload run, and in the sign-off's",
            "  activity.")

    def nearest_gates(self):
        # each register under the gate next to it, where gates stand behind other gates
        design = self.design
        gates = sorted(name for name in self.instances if design.kind[name] == "gate")
        self.register_gate = {}
        for gate in gates:
            sinks, _, _ = clock_subtree(design, design.net_of(gate, "GCLK"))
            self.register_gate.update((name, gate) for name in sinks)
        self.out.append("")
        self.out.append(f"  {len(gates)} clock gates, {len(self.register_gate):,} clock pins behind them")

    def gates(self):
        design = self.design
        self.gate_names = sorted(name for name in self.instances if design.kind[name] == "gate")
        self.scope_of = {gate: gate.rsplit(".u_icg", 1)[0] for gate in self.gate_names}
        gate_of = {scope: gate for gate, scope in self.scope_of.items()}
        if sorted(self.scope_of.values()) != sorted(self.monitor_gates):
            raise Fault(f"the netlist's gates {sorted(self.scope_of.values())} are not the monitored ones "
                        f"{sorted(self.monitor_gates)}")
        self.behind = {}
        self.tree_power = {}
        for gate in self.gate_names:
            sinks, tree, nested = clock_subtree(design, design.net_of(gate, "GCLK"))
            if nested:
                raise Fault(f"gate {gate} drives further gates {nested}")
            self.behind[gate] = set(sinks)
            self.tree_power[gate] = sum(self.power[name][1] + self.power[name][2] for name in tree)
            for pin in ("ENA", "GCLK", "CLK"):
                if f"{gate}.{pin}" not in self.activity:
                    raise Fault(f"no activity on {gate}.{pin}")
        self.register_gate = {name: gate for gate in self.gate_names for name in self.behind[gate]}

        gate_rows = []
        listing = []
        for gate in self.gate_names:
            cycles, open_cycles = self.monitor_gates[self.scope_of[gate]]
            registers = [name for name in self.behind[gate] if design.kind[name] == "register"]
            gate_rows.append([self.scope_of[gate], self.instances[gate][0].split("_ASAP7")[0], len(registers),
                              open_cycles / cycles, self.activity[f"{gate}.ENA"][1], self.tree_power[gate],
                              self.power[gate][4]])
            prefix = self.scope_of[gate].rsplit(".", 1)[0] + "."
            families = Counter(register_family(name).removeprefix(prefix) for name in registers)
            listing.append(f"    {self.scope_of[gate]}: " +
                           ", ".join(f"{family} {number}" for family, number in sorted(families.items())))
        root_sinks, _, _ = clock_subtree(design, "clk")
        ungated = Counter(unit_of(name) or name for name in root_sinks if design.kind[name] == "register")
        self.section(
            "clock gates",
            "  Duty is the share of the gate's clock cycles with its enable asserted in the monitored workload run,",
            "  and the static probability of ENA in the sign-off's activity. Tree is the power of the clock cells",
            "  behind the gate, gate that of the gate itself.",
            "",
            table(gate_rows, ["gate", "cell", "registers", "duty", "ENA", "tree", "gate"],
                  [text, text, count, percent, percent, mw, mw]),
            "",
            f"  registers on the ungated clock: {sum(ungated.values()):,} (" +
            ", ".join(f"{unit} {number}" for unit, number in ungated.most_common()) + ")",
            "",
            "  registers behind each gate:",
            *listing)

        group_registers = defaultdict(list)
        for name in self.instances:
            if design.kind[name] == "register" and register_group(name):
                group_registers[register_group(name)].append(name)
        monitored = {(scope, name, word) for scope, name, word, *_ in self.monitor_groups}
        if monitored != set(group_registers) or len(monitored) != len(self.monitor_groups):
            raise Fault(f"the monitored register groups are not those of the netlist: "
                        f"{sorted(map(str, monitored ^ set(group_registers)))[:3]}")
        self.groups = []
        rows = []
        for scope, name, word, cycles, open_cycles, loads in self.monitor_groups:
            registers = group_registers.get((scope, name, word), [])
            gate = gate_of.get(GATE_OF_SCOPE.get(scope, f"{scope}.u_clock_gate"))
            if not registers or gate is None:
                raise Fault(f"no registers or no gate in the netlist for the group {scope} {name} {word}")
            stray = [register for register in registers if register not in self.behind[gate]]
            if stray:
                raise Fault(f"{len(stray)} registers of {scope} {name} are not behind {self.scope_of[gate]}, "
                            f"such as {stray[0]}")
            unit = scope.split(".")[0]
            self.groups.append((unit, name, word, registers, gate, cycles, open_cycles, loads))
            rows.append([f"{unit} {name}" + ("" if word is None else f"[{word}]"), len(registers),
                         open_cycles / cycles, loads / cycles, (open_cycles - loads) / cycles])
        self.section(
            "load duty of the register groups behind the gates",
            "  A group loads in the cycles that the monitor counts, and holds in the other cycles that its gate is",
            "  open, all as shares of the workload's cycles.",
            "",
            table(rows, ["group", "registers", "gate open", "loads", "holds while open"],
                  [text, count, percent, percent, percent]))

    def hold_buffers(self):
        design = self.design
        chains = defaultdict(list)
        for name in self.instances:
            if HOLD.fullmatch(name):
                first = name
                while HOLD.fullmatch(design.driver[design.inputs(first)[0][1]][0] or ""):
                    first = design.driver[design.inputs(first)[0][1]][0]
                chains[first].append(name)

        causes = ["scan hop", "leaf port", "other ports", "clock-gate enable", "SRAM input", "other D pins", "other"]
        by_cause = {cause: [0, 0, 0, 0.0] for cause in causes}
        leaf_ends = Counter()
        other_ports = Counter()
        hops = Counter()
        for first, members in chains.items():
            last = first
            while True:
                following = [name for name, _ in design.sinks[design.outputs(last)[0]] if HOLD.fullmatch(name or "")]
                if not following:
                    break
                last = following[0]
            end_net = design.outputs(last)[0]
            direct = {(design.kind[name] if name else "port", pin) for name, pin in design.sinks[end_net]}
            ends = design.forward(end_net)
            pins = {(design.kind[name] if name else "port", pin) for name, pin in ends}
            origin = design.backward(design.inputs(first)[0][1])
            origin_ports = sorted(source for source in origin if source in self.ports)
            if ("register", "SI") in pins:
                cause = "scan hop"
                launch = [source for source in origin if source in self.instances]
                capture = next(name for name, pin in ends if pin == "SI")
                if not launch:
                    hops["from a scan port"] += 1
                elif any(self.register_gate.get(source) != self.register_gate.get(capture) for source in launch):
                    hops["across gates"] += 1
                else:
                    hops["under one gate" if self.register_gate.get(capture) else "on the ungated clock"] += 1
            elif ("register", "D") in pins and any(source.startswith("s_leaf_") for source in origin_ports):
                cause = "leaf port"
                leaf_ends.update(register_family(name) for name, pin in ends if pin == "D")
            elif origin_ports:
                cause = "other ports"
                other_ports.update(re.sub(r"\[\d+\]", "", source) for source in origin_ports)
            elif ("gate", "ENA") in pins:
                cause = "clock-gate enable"
            elif any(kind == "macro" for kind, _ in pins):
                cause = "SRAM input"
            elif ("register", "D") in pins:
                cause = "other D pins"
            else:
                cause = "other"
            entry = by_cause[cause]
            entry[0] += 1
            entry[1] += bool(direct & pins)
            entry[2] += len(members)
            entry[3] += sum(self.power[name][4] for name in members)

        crossing = 0
        registers = [name for name in self.instances if design.kind[name] == "register"]
        for name in registers:
            launch = [source for source in design.backward(design.net_of(name, "SI")) if source in self.instances]
            crossing += any(self.register_gate.get(source) != self.register_gate.get(name) for source in launch)
        rows = [[cause, *by_cause[cause]] for cause in causes if by_cause[cause][0]]
        rows.append(["total", *[sum(row[i] for row in rows) for i in range(1, 5)]])
        self.section(
            "hold buffers by the end of their chain",
            "  A chain is a run of hold buffers. It is followed forward through logic to the register, gate, SRAM",
            "  or port pins it reaches, and back to the ports and registers that feed it. Direct counts the chains",
            "  whose last buffer drives such a pin itself.",
            "",
            table(rows, ["cause", "chains", "direct", "buffers", "power"], [text, count, count, count, mw]),
            "",
            "  leaf-port chains end at " +
            ", ".join(f"{family} ({number})" for family, number in sorted(leaf_ends.items())),
            "  other-port chains start at " +
            ", ".join(f"{port} ({number})" for port, number in sorted(other_ports.items())),
            "  scan hops with hold buffers: " +
            ", ".join(f"{where} {number:,}" for where, number in sorted(hops.items())),
            f"  all scan hops: {crossing:,} of the {len(registers):,} scan inputs are fed from registers behind "
            "another gate")

    def measures(self):
        design = self.design
        activity = self.activity
        clock_rate = self.clock_rate
        fitted = []
        targets = []
        for name in self.instances:
            if self.instances[name][0] == "SDFHx1_ASAP7_75t_L":
                rates = [activity.get(f"{name}.{pin}", (None,))[0] for pin in ("CLK", "QN", "D", "SI")]
                if None in rates:
                    raise Fault(f"no activity on the pins of {name}")
                fitted.append(rates)
                targets.append(self.power[name][1])
        clock_energy, output_energy, data_energy, scan_energy = least_squares(fitted, targets)
        gate_clock, gate_output = least_squares(
            [[activity[f"{gate}.CLK"][0], activity[f"{gate}.GCLK"][0]] for gate in self.gate_names],
            [self.power[gate][1] for gate in self.gate_names])
        tree_energy = {gate: self.tree_power[gate] / (len(self.behind[gate]) * activity[f"{gate}.GCLK"][0])
                       for gate in self.gate_names if self.behind[gate] and activity[f"{gate}.GCLK"][0] > 0}

        # a new gate's clock pin hangs on its parent's tree as one more sink
        def new_gate(parent, open_share, load_share):
            return clock_rate * ((gate_clock + tree_energy.get(parent, 0.0)) * open_share + gate_output * load_share)

        def hold_multiplexer(register):
            driver = design.driver[design.net_of(register, "D")][0]
            if driver is None or design.kind[driver] != "logic" or len(design.fanout(driver)) != 1:
                return 0.0
            feedback = {design.net_of(register, "QN")}
            for sink, _ in design.sinks[design.net_of(register, "QN")]:
                if sink and self.instances[sink][0].startswith("INV"):
                    feedback.update(design.outputs(sink))
            return self.power[driver][4] if any(net in feedback for _, net in design.inputs(driver)) else 0.0

        rows = []
        saved = sum(self.sram_clock[sram] * (1 - enabled / cycles)
                    for sram, (cycles, enabled) in self.monitor_srams.items())
        cost = sum(new_gate(None, 1.0, enabled / cycles) for cycles, enabled in self.monitor_srams.values())
        rows.append(["SRAM clock pins gated by ce", len(SRAMS), saved, cost, 0.0])

        families = [
            ("thread registers of the power units", lambda unit, name: unit.startswith("g_power")),
            ("lane state words", lambda unit, name: name == "state"),
            ("lane capture words", lambda unit, name: name == "capture"),
            ("constants staging and first words", lambda unit, name: unit == "u_const_store"),
        ]
        tree_saved = Counter()
        for label, selects in families:
            number = 0
            saved = 0.0
            cost = 0.0
            removed = 0.0
            for unit, name, word, registers, gate, cycles, open_cycles, loads in self.groups:
                if not selects(unit, name):
                    continue
                holds = (open_cycles - loads) / cycles
                number += 1
                saved += len(registers) * clock_energy * clock_rate * holds
                tree_saved[label] += len(registers) * tree_energy[gate] * clock_rate * holds
                cost += new_gate(gate, open_cycles / cycles, loads / cycles)
                if name in SINGLE_SOURCE:
                    removed += sum(hold_multiplexer(register) for register in registers)
            rows.append([label, number, saved, cost, removed])

        leakage = Counter()
        for name, (cell, *values) in self.power.items():
            match = STANDARD_CELL.fullmatch(cell)
            if match and name in self.instances:
                kept = design.kind[name] in ("register", "gate") or CLOCK_TREE.fullmatch(name) or \
                    unit_of(name) == "u_clock_reset"
                leakage["kept" if kept else match.group(2)] += values[2]
        rows.append(["one Vt step on SLVT and LVT logic (bound)", 0,
                     (leakage["SL"] + leakage["L"]) * (1 - 1 / LEAKAGE_STEP), 0.0, 0.0])
        rows.append(["clock tree behind the new gates", 0, sum(tree_saved.values()), 0.0, 0.0])
        for row in rows:
            row.append(row[2] - row[3] + row[4])
        rows.append(["total", *[sum(row[i] for row in rows) for i in range(1, 6)]])

        verdicts = ["  the clock tree behind the new gates: " +
                    ", ".join(f"{label} {value * 1e3:.3f}" for label, value in tree_saved.items()), ""]
        for label, saved in (("all measures", rows[-1][5]), ("the SRAM gates alone", rows[0][5]),
                             ("all but the SRAM gates", rows[-1][5] - rows[0][5])):
            estimate = self.figures["power_mw"] - saved * 1e3
            verdict = "meets it" if estimate <= self.goal else f"misses it by {estimate - self.goal:.2f} mW"
            verdicts.append(f"  {label}: {self.figures['power_mw']:.2f} mW less {saved * 1e3:.2f} mW leaves "
                            f"{estimate:.2f} mW against the goal of {self.goal:.2f} mW, which {verdict}")
        units_tree = ", ".join(f"{tree_energy[gate] * 1e15:.3f} fJ ({self.scope_of[gate].split('.')[0]})"
                               for gate in self.gate_names if self.scope_of[gate] in
                               ("g_power[0].u_power_unit.u_clock_gate", "u_quad_lane.u_clock_gate",
                                "u_const_store.u_staging_gate"))
        self.section(
            "measures of the next release, estimated (mW)",
            f"  A fit over the {len(fitted):,} SDFHx1 LVT registers gives their internal power as "
            f"{clock_energy * 1e15:.3f} fJ per CLK",
            f"  transition, {output_energy * 1e15:.3f} fJ per QN, {data_energy * 1e15:.3f} fJ per D and "
            f"{scan_energy * 1e15:.3f} fJ per SI transition, so a register clocked",
            f"  in every cycle spends {clock_energy * clock_rate * 1e6:.3f} uW on its clock pin. A fit over the "
            f"{len(self.gate_names)} gates gives {gate_clock * 1e15:.3f} fJ per CLK",
            f"  and {gate_output * 1e15:.3f} fJ per GCLK transition. The clock tree behind a gate spends "
            f"{units_tree}",
            "  per register and gated transition. A new gate takes one group, saves its clock pins and their share",
            "  of the tree in the cycles that the group holds, hangs on its parent's tree as one register, and",
            "  removes the group's hold multiplexer where the group has one source. One Vt step cuts leakage "
            f"{LEAKAGE_STEP:g}",
            f"  times. Standard-cell leakage: SLVT {leakage['SL'] * 1e3:.3f}, LVT {leakage['L'] * 1e3:.3f}, "
            f"RVT {leakage['R'] * 1e3:.3f}, registers and clock cells {leakage['kept'] * 1e3:.3f} mW.",
            "",
            table(rows, ["measure", "gates", "saved", "new gates", "multiplexers", "net"],
                  [text, lambda value: count(value) if value else "", mw, mw, mw, mw]),
            "",
            *verdicts)


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by unit, clock gate and hold buffer")
    parser.add_argument("--signoff", required=True, help="the sign-off command's folder of the level")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--limits", required=True, help="limits file with the fixed SRAM power")
    parser.add_argument("--load-duty", required=True, help="log of the workload run with the load-duty monitor")
    parser.add_argument("--goal", type=float, required=True, help="power goal of the next release in mW")
    parser.add_argument("--measured", action="store_true",
                        help="a release whose measures are built: no gate duties or estimates of new gates")
    arguments = parser.parse_args()
    breakdown = Breakdown(arguments)
    breakdown.summary()
    breakdown.units()
    breakdown.spares()
    breakdown.srams()
    if arguments.measured:
        breakdown.nearest_gates()
    else:
        breakdown.gates()
    breakdown.hold_buffers()
    if not arguments.measured:
        breakdown.measures()
    print("\n".join(breakdown.out))


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        print(f"error: {fault}", file=sys.stderr)
        sys.exit(1)
