#!/usr/bin/env python3
# ============================================================================
# hold_cells.py
# Cells added for hold, counted by their role on the net
# ============================================================================
# A layout adds cells for hold from the tree stage on: the repair's buffers,
# buffers that a script puts beside macro pins, the RX inputs' delay chains
# and the buffers on scan links. Whatever their names, each is a buffer of
# the routed netlist that the placed netlist (the layout before its tree)
# does not hold, that carries no clock, and that drives one pin: it delays
# one path. An added buffer that drives several pins splits a net's loads
# (setup repair's rebuffering, slew repair), and added inverters and logic
# cells (setup repair's rebuffering and remapping) compute or restore a
# value; these are listed by master and not counted. Each counted cell
# takes its kind from the pins that its output reaches through buffers, and
# from the source that reaches its input through buffers:
#   RX input     fed from an RX data port (rx0_data, rx1_data, rxc_*)
#   macro input  reaching only macro input pins
#   scan path    reaching only scan inputs (SI) and scan outputs
#   other        anything else
# A cell whose output reaches only clock pins, or whose input is fed from a
# clock port (a lane clock's root buffer ahead of its test clock mux), is
# part of a clock tree and is not counted. Pin directions and clock pins come from the Liberty
# files.
#
#   count   PLACED ROUTED --lib L... [--clock-ports P...] [--max-total N] [--max-macro N]
#           [--pin-slacks FILE --margin PS] [--json OUT] [--label TEXT]
#   compare BASE.json NEW.json [--total-ratio R] [--macro-ratio R]
#           [--base-total N --base-macro N]
#
# count fails above its ceilings. With the macro inputs' hold slacks (from
# macro_hold.tcl) it reports each macro input that has cells added for
# hold, against the repair's margin. compare fails where the new layout's
# cells, all kinds, exceed total-ratio of the base's, or those on macro
# inputs macro-ratio, or where the base differs from the figures given.

import argparse
import gzip
import json
import re
import statistics
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s{]+)\s*\)")
BUS = re.compile(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);", re.M)
RX_PORT = re.compile(r"^(rx0_data|rx1_data|rxc_tbit|rxc_valid|rxc_pkt)\b")
SCAN_OUT = re.compile(r"^scan_out\b")
KINDS = ("RX input", "macro input", "scan path", "other")


def fail(message):
    print(f"hold_cells: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty: direction and clock flag of each pin of each cell
# ----------------------------------------------------------------------------
def read_liberty(paths):
    pins = {}
    macros = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        cell = None
        pin = None
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                pins.setdefault(cell, {})
                if "fake" in path.rsplit("/", 1)[-1]:
                    macros.add(cell)
                pin = None
                continue
            match = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(2).split("[")[0]
                pins[cell].setdefault(pin, {"direction": None, "clock": False})
                continue
            if cell and pin:
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match and pins[cell][pin]["direction"] is None:
                    pins[cell][pin]["direction"] = match.group(1)
                if re.match(r"clock\s*:\s*true", line):
                    pins[cell][pin]["clock"] = True
    if not pins:
        fail("no cells in the Liberty files")
    return pins, macros


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path, liberty):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header_end = text.find(");")
    body = text[header_end + 2:]
    ports = {}
    for direction, bus, names in PORT.findall(body):
        for name in names.split(","):
            name = name.strip()
            if bus:
                msb, lsb = (int(value) for value in bus.strip()[1:-1].split(":"))
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    unknown = set()
    for master, name, text_pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master not in liberty:
            if text_pins.strip():
                unknown.add(master)
            continue
        connections = defaultdict(list)
        bits = []
        for pin, net in PIN.findall(text_pins):
            connections[pin].append(net.strip())
            bits.append((pin, pin, net.strip()))
        for pin, nets in BUS.findall(text_pins):
            nets = [net.strip() for net in nets.split(",")]
            connections[pin].extend(nets)
            bits.extend((pin, f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets))
        cells[name] = (master, connections)
        for pin, bit, net in bits:
            info = liberty[master].get(pin)
            if info is None or info["direction"] is None:
                fail(f"{path}: pin {pin} of {master} has no direction in the Liberty files")
            if info["direction"] == "output":
                drivers[net] = (name, bit)
            else:
                loads[net].append((name, bit))
    if unknown:
        fail(f"{path}: masters without Liberty: {', '.join(sorted(unknown))}")
    if not cells:
        fail(f"no cells in {path}")
    return cells, drivers, loads, ports


def is_buffer(master, liberty):
    pins = liberty[master]
    outputs = [pin for pin, info in pins.items() if info["direction"] == "output"]
    inputs = [pin for pin, info in pins.items() if info["direction"] == "input"]
    return master.startswith(("BUF", "HB")) and len(outputs) == 1 and len(inputs) == 1


def output_nets(cell, liberty):
    master, connections = cell
    return [net for pin, nets in connections.items()
            if liberty[master][pin]["direction"] == "output" for net in nets]


def input_nets(cell, liberty):
    master, connections = cell
    return [net for pin, nets in connections.items()
            if liberty[master][pin]["direction"] == "input" for net in nets]


# The end pins that a cell's output reaches through buffers, and the
# output ports among them
def reached(name, cells, loads, ports, liberty):
    seen = set()
    pending = list(output_nets(cells[name], liberty))
    ends = []
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if ports.get(net) == "output":
            ends.append(("port", net))
        for load, pin in loads.get(net, []):
            master = cells[load][0]
            if is_buffer(master, liberty):
                pending.extend(output_nets(cells[load], liberty))
            else:
                ends.append((load, pin))
    return ends


# The source that reaches a cell's input through buffers: a port name or
# the driving cell
def source(name, cells, drivers, ports, liberty):
    nets = input_nets(cells[name], liberty)
    seen = set()
    while len(nets) == 1 and nets[0] not in seen:
        net = nets[0]
        seen.add(net)
        if ports.get(net) == "input":
            return ("port", net)
        driver = drivers.get(net)
        if driver is None:
            return ("none", net)
        master = cells[driver[0]][0]
        if not is_buffer(master, liberty):
            return driver
        nets = input_nets(cells[driver[0]], liberty)
    return ("none", "")


def classify(name, cells, drivers, loads, ports, liberty, macros, clock_ports=()):
    ends = reached(name, cells, loads, ports, liberty)
    if not ends:
        return "unloaded"

    def is_clock(end):
        load, pin = end
        if load == "port":
            return False
        master = cells[load][0]
        return liberty[master][pin.split("[")[0]]["clock"] or (master.startswith("ICG") and pin == "CLK")

    if all(is_clock(end) for end in ends):
        return "clock"
    kind, where = source(name, cells, drivers, ports, liberty)
    if kind == "port" and where.lstrip("\\") in clock_ports:
        return "clock"
    if kind == "port" and RX_PORT.match(where.lstrip("\\")):
        return "RX input"
    if all(load != "port" and cells[load][0] in macros for load, _ in ends):
        return "macro input"
    if all((load == "port" and SCAN_OUT.match(pin.lstrip("\\"))) or pin == "SI"
           for load, pin in ends):
        return "scan path"
    return "other"


def count(args):
    liberty, macros = read_liberty(args.lib)
    if not macros:
        fail("no macro masters among the Liberty files")
    placed, _, _, _ = read_netlist(args.placed, liberty)
    cells, drivers, loads, ports = read_netlist(args.routed, liberty)
    added = [name for name in cells if name not in placed]
    kinds = Counter()
    masters = defaultdict(Counter)
    not_counted = defaultdict(Counter)
    macro_pins = Counter()
    tree = 0
    for name in added:
        kind = classify(name, cells, drivers, loads, ports, liberty, macros, args.clock_ports)
        if kind == "clock":
            tree += 1
            continue
        if kind == "unloaded":
            fail(f"added cell {name} drives nothing")
        master = cells[name][0]
        if not is_buffer(master, liberty):
            not_counted["inverters and logic"][master] += 1
            continue
        pins = sum(len(loads.get(net, [])) + (ports.get(net) == "output")
                   for net in output_nets(cells[name], liberty))
        if pins != 1:
            not_counted["buffers driving several pins"][master] += 1
            continue
        kinds[kind] += 1
        masters[kind][master] += 1
        if kind == "macro input":
            for load, pin in reached(name, cells, loads, ports, liberty):
                macro_pins[f"{load.lstrip(chr(92))}/{pin}"] += 1
    total = sum(kinds.values())

    label = f" ({args.label})" if args.label else ""
    print(f"Cells added for hold{label}")
    print(f"  placed netlist  {args.placed}: {len(placed)} cells")
    print(f"  routed netlist  {args.routed}: {len(cells)} cells, {len(added)} added, "
          f"{tree} of them on clock nets")
    print(f"  {'all kinds':<12} {total:6d}")
    for kind in KINDS:
        by_master = ", ".join(f"{master} {number}" for master, number in masters[kind].most_common())
        print(f"  {kind:<12} {kinds[kind]:6d}   {by_master}")
    for what, by_master in sorted(not_counted.items()):
        print(f"  not counted, {what}: {sum(by_master.values())}   "
              + ", ".join(f"{m} {n}" for m, n in by_master.most_common()))
    overshoot = None
    if args.pin_slacks:
        overshoot = report_slacks(args.pin_slacks, macro_pins, args.margin)
    failed = []
    if args.max_total is not None and total > args.max_total:
        failed.append(f"{total} cells added for hold, all kinds, above its ceiling of {args.max_total}")
    if args.max_macro is not None and kinds["macro input"] > args.max_macro:
        failed.append(f"{kinds['macro input']} on macro inputs, above its ceiling of {args.max_macro}")
    for ceiling, value in (("all kinds", args.max_total), ("macro input", args.max_macro)):
        if value is not None:
            print(f"  ceiling, {ceiling}: {value}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"label": args.label, "placed": args.placed, "routed": args.routed,
                       "total": total, "kinds": {kind: kinds[kind] for kind in KINDS},
                       "masters": {kind: dict(masters[kind]) for kind in KINDS},
                       "not_counted": {what: dict(by_master) for what, by_master in not_counted.items()},
                       "clock": tree, "macro_pins": dict(macro_pins),
                       "median_overshoot": overshoot}, handle, indent=1)
    if failed:
        fail("; ".join(failed))
    if args.max_total is not None or args.max_macro is not None:
        print("hold_cells: PASS")


# The hold slack of each macro input that has cells added for hold, against
# the repair's margin
def report_slacks(path, macro_pins, margin):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if words[:1] == ["macro_pin"]:
            if len(words) != 3:
                fail(f"{path}: unparsed line: {line}")
            slacks[words[1]] = float(words[2])
    if not any(line.startswith("macro_hold: ") and "macro inputs" in line for line in lines):
        fail(f"{path} does not end with its count of macro inputs")
    missing = [pin for pin in macro_pins if pin not in slacks]
    if missing:
        fail(f"{path} lacks the slack of {', '.join(sorted(missing)[:5])}")
    if not macro_pins:
        print(f"  macro inputs with cells added for hold: none")
        return None
    overshoots = sorted(slacks[pin] - margin for pin in macro_pins)
    median = statistics.median(overshoots)
    print(f"  macro inputs with cells added for hold: {len(macro_pins)}, hold slack at the fast "
          f"corner against the {margin:g} ps margin: median {median:+.2f} ps, "
          f"least {overshoots[0]:+.2f} ps, most {overshoots[-1]:+.2f} ps")
    for pin in sorted(macro_pins, key=lambda pin: slacks[pin]):
        print(f"    {pin:<48} {macro_pins[pin]} cells  slack {slacks[pin]:7.2f} ps  "
              f"overshoot {slacks[pin] - margin:+7.2f} ps")
    return median


def compare(args):
    try:
        base = json.load(open(args.base))
        new = json.load(open(args.new))
    except (OSError, ValueError) as error:
        fail(f"cannot read the counts: {error}")
    failed = False
    rows = [("all kinds", base["total"], new["total"], args.total_ratio),
            ("macro input", base["kinds"]["macro input"], new["kinds"]["macro input"],
             args.macro_ratio)]
    print(f"Cells added for hold: {new['label']} against {base['label']}")
    for kind in KINDS[:1] + KINDS[2:]:
        rows.append((kind, base["kinds"][kind], new["kinds"][kind], None))
    for name, before, after, ratio in rows:
        if ratio is None:
            print(f"  {name:<12} {after:6d} of {before:6d}")
            continue
        ceiling = int(before * ratio)
        verdict = "pass" if after <= ceiling else "FAIL"
        failed |= after > ceiling
        print(f"  {name:<12} {after:6d} of {before:6d}, ceiling {ceiling} ({ratio:g}): {verdict}")
    if base["total"] == 0:
        fail("the base layout has no cells added for hold")
    for name, stated, counted in (("all kinds", args.base_total, base["total"]),
                                  ("macro input", args.base_macro, base["kinds"]["macro input"])):
        if stated is not None and stated != counted:
            failed = True
            print(f"  base, {name}: {counted} counted, {stated} stated: FAIL")
    for label, layout in (("base", base), ("new", new)):
        if layout.get("median_overshoot") is not None:
            print(f"  median overshoot of the repaired macro inputs, {layout['label']}: "
                  f"{layout['median_overshoot']:+.2f} ps")
    if failed:
        fail("cells added for hold above their ceiling, or a base other than stated")
    print("hold_cells: PASS")


def main():
    parser = argparse.ArgumentParser(description="Cells added for hold, by role")
    commands = parser.add_subparsers(dest="command", required=True)
    counting = commands.add_parser("count")
    counting.add_argument("placed")
    counting.add_argument("routed")
    counting.add_argument("--lib", nargs="+", required=True)
    counting.add_argument("--json")
    counting.add_argument("--label", default="")
    counting.add_argument("--clock-ports", nargs="+", default=[])
    counting.add_argument("--max-total", type=int)
    counting.add_argument("--max-macro", type=int)
    counting.add_argument("--pin-slacks")
    counting.add_argument("--margin", type=float, default=10.0)
    comparing = commands.add_parser("compare")
    comparing.add_argument("base")
    comparing.add_argument("new")
    comparing.add_argument("--total-ratio", type=float, default=0.5)
    comparing.add_argument("--macro-ratio", type=float, default=1.0 / 3.0)
    comparing.add_argument("--base-total", type=int)
    comparing.add_argument("--base-macro", type=int)
    args = parser.parse_args()
    count(args) if args.command == "count" else compare(args)


if __name__ == "__main__":
    main()
