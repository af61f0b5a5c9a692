#!/usr/bin/env python3
"""Cells and area of each unit from the statistics of a synthesis that keeps the hierarchy."""
import re
import sys
from collections import defaultdict

text = open(sys.argv[1]).read()
blocks = re.split(r"^=== (\S+) ===$", text, flags=re.M)
if len(blocks) < 3:
    sys.exit(f"{sys.argv[1]}: no module statistics")

module_of = {}
local = {}
for name, body in zip(blocks[1::2], blocks[2::2]):
    # a module of submodules alone has no cell line
    match = re.search(r"^\s+(\d+)\s+(\S+)\s+cells$", body, flags=re.M)
    if not match and not re.search(r"^\s+\d+\s+\S*\s*-?\s*submodules$", body, flags=re.M):
        sys.exit(f"{sys.argv[1]}: no cell count for {name}")
    module, _, path = name.partition("$")
    path = path.removeprefix("rinca_ufd.") if path else ""
    local[path] = (int(match.group(1)), float(match.group(2))) if match else (0, 0.0)
    module_of[path] = module

units = defaultdict(lambda: [set(), 0, 0.0])
for path, (cells, area) in local.items():
    if not path:
        unit, head = "rinca_ufd (top-level logic and macros)", ""
    else:
        head = min((p for p in local if p and (path == p or path.startswith(p + "."))), key=len)
        unit = module_of[head]
    units[unit][0].add(head)
    units[unit][1] += cells
    units[unit][2] += area

total = sum(entry[1] for entry in units.values())
print(f"{'unit':40s} {'instances':>9s} {'cells':>8s} {'area um2':>10s}")
for unit, (tops, cells, area) in sorted(units.items(), key=lambda item: -item[1][1]):
    print(f"{unit:40s} {len(tops):9d} {cells:8d} {area:10.1f}")
print(f"{'total':40s} {'':9s} {total:8d}")
