#!/usr/bin/env python3
import csv
import os
import re
import sys

MAP_FIELDS = ["spare", "type", "cell", "x_um", "y_um", "patch_cell", "pins"]
SPARE_FIELDS = ["cluster", "instance", "type", "cell", "x_um", "y_um", "clock", "chain", "position"]
REGISTERS = [f"inflight_top_q[{context}]" for context in range(2)]
REGISTER_BUDGET = 2
GATE_BUDGET = 48

passed = 0
failed = 0


def verdict(name, ok, detail):
    global passed, failed
    print(f"{'ok' if ok else 'FAIL':<4} {name:<24} {detail}")
    if ok:
        passed += 1
    else:
        failed += 1


def finish():
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def listed(items, limit=5):
    items = list(items)
    text = " ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def read_text(path, item):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        verdict(item, False, f"cannot read {path}: {error}")
        finish()


# comma-separated rows under a header, '#' lines skipped: (rows with their line numbers, faults)
def read_table(path, item, fields):
    text = read_text(path, item)
    rows = []
    faults = []
    header = None
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        values = next(csv.reader([line]))
        if header is None:
            header = values
            if header != fields:
                faults.append(f"line {number} is not the header {','.join(fields)}")
                return rows, faults
            continue
        if len(values) != len(fields):
            faults.append(f"line {number} has {len(values)} fields")
            continue
        rows.append((number, dict(zip(fields, values))))
    if header is None:
        faults.append("no header")
    return rows, faults


# the gates of a flat netlist, each (name, master, {pin: net}), and the statements that are not ports, wires or cells
def read_netlist(path):
    text = read_text(path, "patch_netlist")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    gates = []
    faults = []
    statements = text.split(";")
    tail = statements.pop().strip()
    if tail != "endmodule":
        faults.append(f"ends with {tail[:40]!r} instead of endmodule")
    modules = 0
    for statement in statements:
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("endmodule "):
            statement = statement[len("endmodule "):]
        if re.fullmatch(r"module \w+\s*\([^()]*\)", statement):
            modules += 1
            continue
        if re.fullmatch(r"(input|output|wire)\s+(\[\d+:\d+\]\s*)?[\w\[\]]+(\s*,\s*[\w\[\]]+)*", statement):
            continue
        cell = re.fullmatch(r"(\w+)\s+(\S+)\s*\((.*)\)", statement)
        if cell:
            connections = [part.strip() for part in cell.group(3).split(",")]
            pins = {}
            for connection in connections:
                pin = re.fullmatch(r"\.(\w+)\(\s*([\w\[\]]+)\s*\)", connection)
                if not pin or pin.group(1) in pins:
                    faults.append(f"cell {cell.group(2)} connection {connection[:40]!r}")
                    break
                pins[pin.group(1)] = pin.group(2)
            else:
                gates.append((cell.group(2), cell.group(1), pins))
            continue
        faults.append(f"statement {statement[:50]!r}")
    if modules != 1:
        faults.append(f"{modules} modules")
    return gates, faults


def main():
    if len(sys.argv) != 5:
        verdict("inputs", False, "usage: eco3_map_check.py ECO_MAP PATCH_NETLIST SPARE_MAP USED_MAP")
        finish()
    map_path, netlist_path, spare_path, used_path = sys.argv[1:]
    for path in sys.argv[1:]:
        if not os.path.isfile(path):
            verdict("inputs", False, f"missing {path}")
            finish()

    # inputs, with a test case's rows in place of the map's rows of the same patch cell
    rows, faults = read_table(map_path, "eco_map", MAP_FIELDS)
    case = os.environ.get("CHECK_MUTATION", "")
    if case:
        edits, case_faults = read_table(case, "eco_map", MAP_FIELDS)
        faults += [f"{case}: {fault}" for fault in case_faults]
        replaced = {row["patch_cell"]: (number, row) for number, row in edits}
        rows = [replaced.pop(row["patch_cell"], (number, row)) for number, row in rows] + list(replaced.values())
    for number, row in rows:
        for pin in row["pins"].split():
            if not re.fullmatch(r"\w+=[\w\[\]]+", pin):
                faults.append(f"line {number} pin {pin!r}")
        for key in ("x_um", "y_um"):
            if not re.fullmatch(r"-?\d+\.\d+", row[key]):
                faults.append(f"line {number} {key} {row[key]!r}")
    verdict("eco_map", not faults and rows, f"{len(rows)} rows" + (f", unparsed: {listed(faults, 3)}" if faults else ""))

    gates, faults = read_netlist(netlist_path)
    verdict("patch_netlist", not faults and gates,
            f"{len(gates)} gates" + (f", unparsed: {listed(faults, 3)}" if faults else ""))

    spare_rows, faults = read_table(spare_path, "spare_map", SPARE_FIELDS)
    spares = {}
    for number, row in spare_rows:
        if row["instance"] in spares:
            faults.append(f"line {number} repeats {row['instance']}")
        spares[row["instance"]] = row
    verdict("spare_map", not faults and spares,
            f"{len(spares)} spares" + (f", unparsed: {listed(faults, 3)}" if faults else ""))

    # each gate of the patch on exactly one row, and besides them only the registers and hold buffers
    map_rows = [row for _, row in rows]
    by_patch = {}
    for row in map_rows:
        by_patch.setdefault(row["patch_cell"], []).append(row)
    gate_names = {name for name, _, _ in gates}
    missing = [name for name, _, _ in gates if name not in by_patch]
    repeated = [name for name in by_patch if len(by_patch[name]) > 1 and name in gate_names]
    verdict("gates_mapped", gates and not missing and not repeated,
            f"{len(gates)} patch gates" + (f", on no row: {listed(missing)}" if missing else "")
            + (f", on more than one row: {listed(repeated)}" if repeated else ""))
    absent = [name for name in REGISTERS if name not in by_patch]
    twice = [name for name in REGISTERS if len(by_patch.get(name, [])) > 1]
    verdict("registers_mapped", not absent and not twice,
            f"{len(REGISTERS) - len(absent)} of {len(REGISTERS)} fifth-bit registers"
            + (f", missing {listed(absent)}" if absent else "") + (f", on more than one row {listed(twice)}" if twice else ""))
    holds = [name for name in by_patch if re.fullmatch(r"hold_\d+", name)]
    others = [name for name in by_patch if name not in gate_names and name not in REGISTERS and name not in holds]
    repeated_holds = [name for name in holds if len(by_patch[name]) > 1]
    verdict("no_other_rows", not others and not repeated_holds,
            f"{len(holds)} hold buffers besides the gates and registers"
            + (f", rows of no patch cell: {listed(others)}" if others else "")
            + (f", hold buffers on more than one row: {listed(repeated_holds)}" if repeated_holds else ""))

    # each used spare as release 2.3 placed it, and none that release 2.4 uses
    differences = []
    for row in map_rows:
        spare = spares.get(row["spare"])
        if spare is None:
            differences.append(f"{row['spare']} is no spare")
            continue
        for key in ("type", "cell", "x_um", "y_um"):
            if row[key] != spare[key]:
                differences.append(f"{row['spare']} {key} {row[key]} against {spare[key]}")
    verdict("spare_known", map_rows and not differences,
            f"{len(map_rows)} rows with the spare map's cell, type and place" if not differences
            else f"{len(differences)} differences from the spare map: {listed(differences, 3)}")

    used_rows, faults = read_table(used_path, "used_map", MAP_FIELDS)
    taken = sorted({row["spare"] for _, row in used_rows} & {row["spare"] for row in map_rows})
    verdict("spare_free", used_rows and not faults and not taken,
            f"no spare of the {len(used_rows)} that release 2.4 uses" if used_rows and not faults and not taken
            else f"{len(used_rows)} rows of {used_path}" + (f", unparsed: {listed(faults, 3)}" if faults else "")
            + (f", used again: {listed(taken)}" if taken else ""))

    # the row's type is that of the patch gate's cell
    types = {}
    for spare in spares.values():
        types.setdefault(spare["cell"], spare["type"])
    masters = {name: master for name, master, _ in gates}
    wrong = []
    for row in map_rows:
        name = row["patch_cell"]
        if name in masters:
            wanted = types.get(masters[name], f"no spare type ({masters[name]})")
        elif name in REGISTERS:
            wanted = "flop"
        elif name in holds:
            wanted = "buf"
        else:
            continue
        if row["type"] != wanted:
            wrong.append(f"{name} on {row['spare']} of type {row['type']}, its cell is {wanted}")
    verdict("type", map_rows and not wrong,
            "every row of its patch cell's type" if not wrong else f"{len(wrong)} rows: {listed(wrong, 3)}")

    used = {}
    for row in map_rows:
        used.setdefault(row["spare"], []).append(row["patch_cell"])
    shared = [f"{spare} ({' '.join(names)})" for spare, names in used.items() if len(names) > 1]
    verdict("spare_once", not shared,
            f"{len(used)} spares, each used once" if not shared else f"used more than once: {listed(shared, 3)}")

    ties = [row["spare"] for row in map_rows if row["type"] == "tie" or spares.get(row["spare"], {}).get("type") == "tie"]
    verdict("no_tie", not ties, "no tie cell used" if not ties else f"tie cells used: {listed(ties)}")

    flop_rows = [row for row in map_rows if row["type"] == "flop" or row["patch_cell"] in REGISTERS]
    off_clock = []
    for row in flop_rows:
        spare = spares.get(row["spare"], {})
        if spare.get("type") != "flop" or spare.get("clock") != "clk":
            off_clock.append(f"{row['spare']} ({spare.get('type', 'no spare')} {spare.get('clock', '')})".replace(" )", ")"))
    verdict("flop_clock", flop_rows and not off_clock,
            f"{len(flop_rows)} spare flops, all on clk" if not off_clock else f"not spare flops on clk: {listed(off_clock, 3)}")

    # every gate's and register's pins as the patch joins them
    register_pins = {f"inflight_top_q[{c}]": {"D": f"top_next[{c}]", "QN": f"top_n[{c}]"} for c in range(2)}
    wanted_pins = {name: pins for name, _, pins in gates}
    wanted_pins.update(register_pins)
    misjoined = []
    for row in map_rows:
        pins = dict(pin.split("=", 1) for pin in row["pins"].split() if "=" in pin)
        name = row["patch_cell"]
        if name in wanted_pins and pins != wanted_pins[name]:
            misjoined.append(name)
        elif name in holds and set(pins) != {"A", "Y"}:
            misjoined.append(name)
    verdict("pins", map_rows and not misjoined,
            "every row joins the nets of its patch cell" if not misjoined
            else f"{len(misjoined)} rows join other nets than the patch: {listed(misjoined)}")

    registers = len(flop_rows)
    gate_count = len(map_rows) - registers
    verdict("budget", registers <= REGISTER_BUDGET and gate_count <= GATE_BUDGET,
            f"{registers} registers of {REGISTER_BUDGET}, {gate_count} gates of {GATE_BUDGET} "
            f"({len(holds)} of them hold buffers)")
    finish()


if __name__ == "__main__":
    main()
