#!/usr/bin/env python3
"""Compare the routing of two DEFs layer by layer: for each metal and via layer, the signal nets whose wires or vias
there differ. Wires are merged along their tracks first, so that a run cut into other pieces counts as unchanged.
Usage: def_layers.py START.def CHANGED.def"""
import re
import sys
from collections import defaultdict

VIA_LAYER = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4", "VIA56": "V5", "VIA67": "V6",
             "VIA78": "V7", "VIA89": "V8"}


def read_routing(path):
    nets = {}
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"def layers: no NETS section in {path}")
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        shapes = defaultdict(set)
        for statement in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", block)[1:]:
            statement = statement.split(";")[0].split("\n    +")[0]
            layer = statement.split()[0]
            if "RECT" in statement:
                shapes[layer].add(("rect",) + tuple(re.findall(r"-?\d+|\*", statement)))
                continue
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                previous = points[-1] if points else (None, None)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            via = re.search(r"\)\s*(?:MASK\s+\S+\s+)?([A-Za-z]\w*)\s*$", statement.strip())
            if via:
                if via.group(1) not in VIA_LAYER:
                    raise SystemExit(f"def layers: via {via.group(1)} of net {name} in {path} is not known")
                shapes[VIA_LAYER[via.group(1)]].add((via.group(1),) + points[-1])
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                shapes[layer].add((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        nets[name] = {layer: merge(items) if not layer.startswith("V") else frozenset(items)
                      for layer, items in shapes.items()}
    return nets


def merge(segments):
    tracks = defaultdict(list)
    merged = set()
    for segment in segments:
        if segment[0] == "rect":
            merged.add(segment)
            continue
        x0, y0, x1, y1 = segment
        if y0 == y1:
            tracks[("h", y0)].append((x0, x1))
        elif x0 == x1:
            tracks[("v", x0)].append((y0, y1))
        else:
            raise SystemExit("def layers: a wire that is neither horizontal nor vertical")
    for key, intervals in tracks.items():
        intervals.sort()
        low, high = intervals[0]
        for a, b in intervals[1:]:
            if a <= high:
                high = max(high, b)
            else:
                merged.add((key, low, high))
                low, high = a, b
        merged.add((key, low, high))
    return frozenset(merged)


def main():
    start = read_routing(sys.argv[1])
    changed = read_routing(sys.argv[2])
    layers = sorted({layer for net in list(start.values()) + list(changed.values()) for layer in net},
                    key=lambda layer: (layer[0] == "V", int(layer[1:])))
    differing = defaultdict(list)
    added = defaultdict(int)
    removed = defaultdict(int)
    for name in sorted(set(start) | set(changed)):
        before = start.get(name, {})
        after = changed.get(name, {})
        for layer in layers:
            old = before.get(layer, frozenset())
            new = after.get(layer, frozenset())
            if old != new:
                differing[layer].append(name)
                if new - old:
                    added[layer] += 1
                if old - new:
                    removed[layer] += 1
    print(f"def layers: {len(start)} nets in {sys.argv[1]}, {len(changed)} in {sys.argv[2]}")
    for layer in layers:
        names = differing.get(layer, [])
        print(f"{layer:4s} {'changed' if names else 'unchanged'}: {len(names)} nets differ"
              + (f", {added[layer]} with shapes added and {removed[layer]} with shapes removed, such as "
                 f"{' '.join(names[:4])}" if names else ""))


if __name__ == "__main__":
    main()
