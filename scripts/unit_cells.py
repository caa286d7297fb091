#!/usr/bin/env python3
import re
import sys

modules = {}
current = None
for line in open(sys.argv[1]):
    header = re.match(r"=== (.+) ===", line)
    if header:
        current = modules.setdefault(header.group(1), {"cells": 0, "children": {}})
        continue
    row = re.match(r"\s+(\d+)\s+(?:[\d.]+|-)\s+(?:- )?\s*(\S+)$", line)
    if current is None or not row:
        continue
    count, name = int(row.group(1)), row.group(2)
    if name in ("cells", "ports", "bits", "submodules"):
        continue
    if "ASAP7" in name or name.startswith("fakeram"):
        current["cells"] += count
    else:
        current["children"][name] = current["children"].get(name, 0) + count


def total(name):
    module = modules[name]
    return module["cells"] + sum(count * total(child) for child, count in module["children"].items())


top = sys.argv[2] if len(sys.argv) > 2 else "bp_slice"
units = {}
for child, count in modules[top]["children"].items():
    unit = re.split(r"\$|__", child)[0]
    units[unit] = units.get(unit, [0, 0])
    units[unit][0] += count
    units[unit][1] += count * total(child)
print(f"{'unit':16s} {'copies':>6s} {'cells':>8s}")
for unit, (count, cells) in sorted(units.items(), key=lambda item: -item[1][1]):
    print(f"{unit:16s} {count:6d} {cells:8d}")
print(f"{'top level':16s} {1:6d} {modules[top]['cells']:8d}")
print(f"{'total':16s} {'':6s} {total(top):8d}")
