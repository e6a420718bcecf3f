#!/usr/bin/env python3
# ============================================================================
# unit_cells.py
# Cell counts by unit from a hierarchical gatesyn report
# ============================================================================
#
# unit_cells.py STAT TOP
#
# Each instance of TOP's own submodules is a unit. Its count holds every cell
# below it; the top's own cells (glue, reset synchronizer) are listed apart.

import re
import sys

stat_file, top = sys.argv[1], sys.argv[2]

own = {}
children = {}
module = None
for line in open(stat_file):
    heading = re.match(r"^=== (.+) ===$", line)
    if heading:
        module = heading.group(1)
        children[module] = []
        continue
    if module is None or module == "design hierarchy":
        continue
    cells = re.match(r"^\s+(\d+)\s+[\d.]+\s+cells$", line)
    if cells:
        own[module] = int(cells.group(1))
    child = re.match(r"^\s+(\d+)\s+-\s+(\S+)$", line)
    if child and child.group(2) in own.keys() | children.keys():
        children[module].append((child.group(2), int(child.group(1))))


def total(name):
    return own.get(name, 0) + sum(count * total(sub) for sub, count in children.get(name, []))


if top not in own:
    sys.exit(f"unit_cells: no module {top} in {stat_file}")

rows = [(sub, count, total(sub)) for sub, count in children[top]]
rows.append((f"{top} (own cells)", 1, own[top]))
width = max(len(name) for name, _, _ in rows)
print(f"{'unit':<{width}}  {'copies':>6}  {'cells':>8}")
for name, count, cells in sorted(rows, key=lambda row: -row[2] * row[1]):
    print(f"{name:<{width}}  {count:>6}  {count * cells:>8}")
print(f"{'total':<{width}}  {'':>6}  {total(top):>8}")
