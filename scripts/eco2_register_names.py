#!/usr/bin/env python3
"""Pair each spare flop that the ECO map uses as a register with that register's instance name in the patched
tree's synthesized netlist, one "spare name" line each, for the equivalence proof of the changed netlist.
Usage: eco2_register_names.py ECO_MAP SYNTH_NETLIST OUT"""
import re
import sys


def main():
    map_path, netlist_path, out_path = sys.argv[1:4]
    netlist = open(netlist_path).read()
    lines = []
    for line in open(map_path):
        fields = line.rstrip("\n").split(",")
        if line.startswith("#") or len(fields) < 7 or fields[1] != "flop":
            continue
        register = re.fullmatch(r"(\w+)\[(\d+)\]", fields[5])
        if not register:
            raise SystemExit(f"eco2 register names: unread register {fields[5]}")
        name, bit = register.groups()
        found = re.findall(r"\n\s*\w+\s+(\\\S*\." + re.escape(name) + r"\[" + bit + r"\]\S*)\s", netlist)
        if len(found) != 1:
            raise SystemExit(f"eco2 register names: {len(found)} instances of {name}[{bit}] in {netlist_path}")
        lines.append(f"{fields[0]} {found[0]}")
    if not lines:
        raise SystemExit(f"eco2 register names: no register in {map_path}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco2 register names: {len(lines)} spare flops paired with their registers")


if __name__ == "__main__":
    main()
