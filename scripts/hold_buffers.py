#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py
# Count the hold buffers of a netlist by the paths they sit on
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s{]+)\s*\)")
BUS = re.compile(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", re.S)
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    print(f"hold_buffers: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    body = text[text.find(");") + 2:]
    cells = {}
    loads = defaultdict(list)
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
        for pin, nets in BUS.findall(pins):
            for net in nets.split(","):
                loads[net.strip()].append((name, pin))
    if not cells:
        fail(f"no cells in {path}")
    return cells, loads


# A hold buffer serves a scan path when every load that its output reaches,
# through other buffers, is a scan input, a macro path when every one is a
# macro pin, and a functional path otherwise.
def classify(name, cells, loads):
    seen = set()
    pending = [cells[name][1].get("Y")]
    kinds = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, pin in loads.get(net, []):
            cell = cells[load][0]
            if cell.startswith(("BUF", "HB")) and pin == "A":
                pending.append(cells[load][1].get("Y"))
            elif pin == "SI":
                kinds.add("scan")
            elif cell.startswith("fake"):
                kinds.add("macro")
            else:
                kinds.add("functional")
        if net.startswith("scan_out"):
            kinds.add("scan")
    if not kinds:
        return "unloaded"
    if kinds == {"scan"}:
        return "scan"
    return "macro" if kinds == {"macro"} else "functional"


def main():
    parser = argparse.ArgumentParser(description="Hold buffers by path kind")
    parser.add_argument("netlist")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    holds = [name for name in cells if re.match(r"hold\d+$", name)]
    kinds = Counter(classify(name, cells, loads) for name in holds)
    masters = Counter(cells[name][0] for name in holds)

    label = f" ({args.label})" if args.label else ""
    print(f"Hold buffers of {args.netlist}{label}")
    print(f"  {'total':<12} {len(holds):6d}")
    for kind in ("scan", "macro", "functional", "unloaded"):
        print(f"  {kind:<12} {kinds[kind]:6d}")
    print("  by cell")
    for master, count in sorted(masters.items(), key=lambda item: -item[1]):
        print(f"    {master:<24} {count:6d}")
    if kinds["unloaded"]:
        fail(f"{kinds['unloaded']} hold buffers drive nothing")


if __name__ == "__main__":
    main()
