#!/usr/bin/env python3
import hashlib
import json
import sys
import tomllib
from pathlib import Path


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


def inputs(configuration):
    with open(configuration, "rb") as handle:
        settings = tomllib.load(handle)
    if "design" not in settings:
        raise SystemExit(f"{configuration}: no design description named")
    description = settings["design"]
    found = {"design description": description}
    data = json.loads(Path(description).read_text())
    def walk(value, where):
        if isinstance(value, dict):
            for key, item in value.items():
                walk(item, f"{where}.{key}")
        elif isinstance(value, list):
            for item in value:
                walk(item, where)
        elif isinstance(value, str) and Path(value).is_file():
            found[f"{where.lstrip('.')} {Path(value).name}"] = value
    walk(data, "")
    for macro in settings.get("macro", []):
        for model in macro.get("model", []):
            found[f"model of {macro['name']}"] = model
    return found


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: same_inputs.py FIRST.toml SECOND.toml")
    first, second = (inputs(path) for path in sys.argv[1:])
    differ = []
    for key in sorted(set(first) | set(second)):
        if key not in first or key not in second:
            differ.append(f"{key}: only in {'the first' if key in first else 'the second'}")
            continue
        a, b = digest(first[key]), digest(second[key])
        print(f"{'same' if a == b else 'DIFFERS'} {a} {b} {key}")
        if a != b:
            differ.append(key)
    if len(first) < 2:
        differ.append("the description lists no file")
    if differ:
        print("inputs differ: " + "; ".join(differ))
        sys.exit(1)
    print(f"same inputs: {len(first)} files")


if __name__ == "__main__":
    main()
