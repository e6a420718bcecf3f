#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Power of a kirtle_npa layout by unit and cell class
# ============================================================================

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

GROUPS = [
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
    ("total", "power_mw"),
]

CLOCK = "clock buffers and gates"
REGISTERS = "registers"
HOLD = "hold buffers"
SPARES = "spares"
MACROS = "macros"
LOGIC = "logic"
CLASSES = [CLOCK, REGISTERS, HOLD, SPARES, MACROS, LOGIC]

SECOND_LEVEL = {"u_rx_frontend": ("u_lane_0", "u_lane_c", "u_lane_1", "u_align")}
CLOCK_TREE = "clock tree"
PORTS = "ports"
UNLOADED = "unloaded"

PHYSICAL = ("TAP", "FILLER", "DECAP")
OUTPUT_PIN = re.compile(r"^(Y|Q|QN|CON|SN|GCLK|H|L)$|_out$")
INPUT_PIN = re.compile(r"^([ABCD]\d*|E|CI|CLK|ENA|SE|SI|clk|rclk|wclk)$|_in$")
TOLERANCE_MW = 1e-6
TOP_GROUPS = 40


def fail(message):
    sys.exit(f"power_breakdown: FAIL: {message}")


# ----------------------------------------------------------------------------
# Sign-off outputs
# ----------------------------------------------------------------------------
def read_figures(folder):
    path = folder / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the figures of {path}: {error}")
    keys = [key for _, key in GROUPS] + ["workload_ns"]
    missing = [key for key in keys if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    return figures


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fail(f"{path} does not start with the header '{header}'")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            name, cell = fields[0], fields[1]
            watts = tuple(float(value) for value in fields[2:])
        except (IndexError, ValueError):
            watts = ()
        if len(fields) != 6 or len(watts) != 4:
            fail(f"{path} line {number} is not an instance row: {line!r}")
        if name in rows:
            fail(f"{path} lists {name} twice")
        rows[name] = (cell, watts)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    # The file ends with the loop that applies the array; only its set lines
    # carry figures, and every one of them must parse.
    activity = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except (AttributeError, ValueError):
            fail(f"{path} line {number} is not an activity: {line!r}")
        activity[match.group(1).replace("\\", "")] = (rate, duty)
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"//[^\n]*", "", text)

        self.output_ports = set()
        for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
            for port in match.group(3).split(","):
                port = port.strip()
                if match.group(1) is None:
                    self.output_ports.add(port)
                    continue
                low, high = sorted((int(match.group(1)), int(match.group(2))))
                self.output_ports.update(f"{port}[{bit}]" for bit in range(low, high + 1))

        self.cells = {}
        self.pins = {}
        self.outputs = {}
        self.loads = defaultdict(list)
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.S | re.M)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)")
        for match in statement.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "macromodule", "primitive"):
                continue
            name = name.lstrip("\\")
            if name in self.cells:
                fail(f"{path} holds the instance {name} twice")
            if connection.sub("", body).strip(", \n\t"):
                fail(f"{path}: cannot read the connections of {name}")
            pins = {}
            for pin, nets in connection.findall(body):
                pins[pin] = [net.strip() for net in nets.strip("{}").split(",") if net.strip()]
            self.cells[name] = cell
            self.pins[name] = pins
            self.outputs[name] = []
            for pin, nets in pins.items():
                if OUTPUT_PIN.search(pin):
                    self.outputs[name].extend(nets)
                elif INPUT_PIN.search(pin):
                    for net in nets:
                        self.loads[net].append(name)
                else:
                    fail(f"{path}: the pin {pin} of {cell} is neither a known input nor output")
        if not self.cells:
            fail(f"{path} holds no instance")


def check_nets(netlist, activity):
    # Every pin of a net toggles at the net's rate, so a netlist of another
    # layout shows up as nets whose pins disagree, even where the two hold
    # the same instances.
    rates = defaultdict(list)
    for name, pins in netlist.pins.items():
        for pin, nets in pins.items():
            for index, net in enumerate(nets):
                key = f"{name}.{pin}" if len(nets) == 1 else f"{name}.{pin}[{len(nets) - 1 - index}]"
                if key in activity:
                    rates[net].append(activity[key][0])
    split = sorted(net for net, found in rates.items() if max(found) - min(found) > 1e-6 * max(found))
    if split:
        fail(f"the activity does not fit the netlist, the pins of {len(split)} nets toggle at different rates "
             f"({', '.join(split[:4])})")


# ----------------------------------------------------------------------------
# Units and classes
# ----------------------------------------------------------------------------
def named_unit(name):
    if "." not in name:
        return None
    levels = name.split(".")
    if levels[1] in SECOND_LEVEL.get(levels[0], ()):
        return ".".join(levels[:2])
    return levels[0]


def is_register(cell):
    return cell.startswith(("SDF", "DFF", "DHL", "DLL"))


def cell_class(name, cell):
    if name.startswith("spare_"):
        return SPARES
    if name.startswith("clkbuf_") or cell.startswith("ICG"):
        return CLOCK
    if is_register(cell):
        return REGISTERS
    if name.startswith("hold"):
        return HOLD
    if cell.startswith("fake"):
        return MACROS
    return LOGIC


def majority(votes):
    return min(votes, key=lambda unit: (-votes[unit], unit))


def flat_units(netlist):
    # A cell without a hierarchical name takes the unit that most of its own
    # named loads belong to. Only where it has none do the units already found
    # for its unnamed loads vote, one each, and "ports" counts only where
    # nothing else is reached. A clkbuf_ cell keeps a unit only while every
    # load of its subtree is in that one unit, else it is "clock tree".
    # Unnamed registers (spare flops that an ECO put to use) are not traced
    # through, because their loops would have no end. They vote with the unit
    # they had in the previous round, and the rounds stop once those settle.
    flat = [name for name in netlist.cells if named_unit(name) is None]
    registers = {name for name in flat if is_register(netlist.cells[name])}
    held = {}
    for _ in range(len(registers) + 1):
        units = trace_units(netlist, flat, registers, held)
        settled = {name: units[name] for name in registers}
        if settled == held:
            break
        held = settled
    return units


def trace_units(netlist, flat, registers, held):
    units = {}
    for start in flat:
        if start in units:
            continue
        stack = [(start, False)]
        open_cells = set()
        while stack:
            name, expanded = stack.pop()
            if name in units:
                continue
            loads = [load for net in netlist.outputs[name] for load in netlist.loads.get(net, ()) if load != name]
            below = [load for load in loads if named_unit(load) is None and load not in registers]
            if not expanded:
                open_cells.add(name)
                stack.append((name, True))
                for load in below:
                    if load in open_cells:
                        fail(f"the netlist has a loop through unnamed cells at {name} and {load}")
                    if load not in units:
                        stack.append((load, False))
                continue
            open_cells.discard(name)
            named = Counter(named_unit(load) for load in loads if named_unit(load) is not None)
            found = Counter(units[load] for load in below) + \
                Counter(held[load] for load in loads if load in held)
            ports = any(net in netlist.output_ports for net in netlist.outputs[name]) or found[PORTS] > 0
            for other in (PORTS, UNLOADED):
                found.pop(other, None)
            if name.startswith("clkbuf_"):
                reached = set(named) | set(found) | ({PORTS} if ports else set())
                units[name] = reached.pop() if len(reached) == 1 else (CLOCK_TREE if reached else UNLOADED)
            elif named:
                units[name] = majority(named)
            elif found:
                units[name] = majority(found)
            else:
                units[name] = PORTS if ports else UNLOADED
    return units


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def number(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def print_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "-" * (sum(widths) + 2 * (len(widths) - 1))
    print()
    print(title)
    print(rule)
    for index, row in enumerate([header] + rows):
        cells = [f"{str(row[0]):<{widths[0]}}"] + [f"{str(cell):>{width}}" for cell, width in zip(row[1:], widths[1:])]
        print("  ".join(cells).rstrip())
        if index == 0:
            print(rule)


def register_rows(registers, key):
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for register in registers:
        entry = sums[key(register)]
        entry[0] += 1
        entry[1] += register["running"]
        entry[2] += register["q_rate"]
        entry[3] += register["edges"]
        entry[4] += register["mw"]
    rows = []
    for name, (count, running, q_rate, edges, milliwatts) in sums.items():
        rows.append((name, count, running / count, q_rate / edges if edges else None, milliwatts))
    return sorted(rows, key=lambda row: -row[4])


def main():
    parser = argparse.ArgumentParser(description="Power of a kirtle_npa layout by unit and cell class")
    parser.add_argument("--signoff", required=True, type=Path, help="output folder of a sign-off run with the power check")
    parser.add_argument("--netlist", required=True, type=Path, help="final Verilog netlist of the same layout")
    parser.add_argument("--period-ns", type=float, default=0.909)
    parser.add_argument("--label", default=None)
    parser.add_argument("--csv", type=Path, default=None)
    args = parser.parse_args()
    if args.period_ns <= 0:
        fail("--period-ns must be above zero")

    figures = read_figures(args.signoff)
    instances = read_instances(args.signoff)
    activity = read_activity(args.signoff)
    netlist = Netlist(args.netlist)
    records = []

    # Physical cells
    physical = {name for name, (cell, _) in instances.items() if cell.startswith(PHYSICAL)}
    powered = sorted(name for name in physical if any(instances[name][1]))
    if powered:
        fail(f"physical cells with power in instances.tsv: {len(powered)} ({', '.join(powered[:5])})")

    # Same instances in both views
    logical = set(instances) - physical
    in_netlist = {name for name, cell in netlist.cells.items() if not cell.startswith(PHYSICAL)}
    for names, where in ((logical - in_netlist, args.netlist), (in_netlist - logical, "instances.tsv")):
        if names:
            fail(f"instances missing from {where}: {len(names)} ({', '.join(sorted(names)[:5])})")
    changed = sorted(name for name in logical if netlist.cells[name] != instances[name][0])
    if changed:
        fail(f"instances of another cell in {args.netlist}: {len(changed)} ({', '.join(changed[:5])})")
    check_nets(netlist, activity)

    # Sign-off groups
    label = args.label or args.signoff.name
    tsv_mw = 1e3 * sum(watts[3] for _, watts in instances.values())
    macro_mw = 1e3 * sum(watts[3] for cell, watts in instances.values() if cell_class("", cell) == MACROS)
    standard_mw = figures["power_mw"] - figures["macro_power_mw"]
    if abs(standard_mw - (tsv_mw - macro_mw)) > TOLERANCE_MW:
        fail(f"report.json gives {standard_mw:.6f} mW of standard cells and instances.tsv "
             f"{tsv_mw - macro_mw:.6f} mW; the two files are not of the same run")
    print(f"Power breakdown of kirtle_npa, {label}")
    print(f"sign-off {args.signoff}, netlist {args.netlist}")
    print(f"workload {figures['workload_ns']:.1f} ns, clock period {args.period_ns:g} ns")
    groups = [(name, figures[key]) for name, key in GROUPS]
    groups.append(("standard cells (total less macro)", standard_mw))
    groups.append(("instances.tsv total", tsv_mw))
    groups.append(("macro power not in instances.tsv", figures["macro_power_mw"] - macro_mw))
    print_table("Sign-off groups", ("group", "mW"), [(name, number(value)) for name, value in groups])
    records += [("groups", name, "mW", value) for name, value in groups]

    # Power by unit and class
    units = flat_units(netlist)
    table = defaultdict(lambda: dict.fromkeys(CLASSES, 0.0))
    placed = {}
    for name in sorted(logical):
        cell, watts = instances[name]
        unit = named_unit(name) or units[name]
        kind = cell_class(name, cell)
        table[unit][kind] += 1e3 * watts[3]
        placed[name] = (unit, kind)
    summed = sum(sum(row.values()) for row in table.values())
    if abs(summed - tsv_mw) > TOLERANCE_MW:
        fail(f"the unit table sums to {summed:.6f} mW and instances.tsv to {tsv_mw:.6f} mW")
    order = sorted(table, key=lambda unit: -sum(table[unit].values()))
    totals = {kind: sum(table[unit][kind] for unit in order) for kind in CLASSES}
    rows = [[unit] + [number(table[unit][kind]) for kind in CLASSES] + [number(sum(table[unit].values()))] for unit in order]
    rows.append(["total"] + [number(totals[kind]) for kind in CLASSES] + [number(summed)])
    print_table("Instance power by unit and class (mW)", ["unit"] + CLASSES + ["total"], rows)
    for unit in order:
        records += [("units", unit, kind, table[unit][kind]) for kind in CLASSES]
        records.append(("units", unit, "total", sum(table[unit].values())))
    records += [("units", "total", kind, totals[kind]) for kind in CLASSES] + [("units", "total", "total", summed)]

    # Register activity
    frequency = 1e9 / args.period_ns
    registers = []
    spare_flops = []
    for name in sorted(logical):
        cell = instances[name][0]
        if placed[name][1] == SPARES and is_register(cell):
            spare_flops.append((name, activity.get(f"{name}.CLK", (0.0, 0.0))[0]))
        if placed[name][1] != REGISTERS:
            continue
        output = "QN" if cell.startswith("SDFH") or f"{name}.Q" not in activity else "Q"
        missing = [pin for pin in (output, "CLK") if f"{name}.{pin}" not in activity]
        if missing:
            fail(f"activity.tcl has no toggle rate for {name}.{missing[0]}")
        edges = activity[f"{name}.CLK"][0] / 2
        registers.append({
            "unit": placed[name][0],
            "group": re.sub(r"\[[^\]]*\]", "", re.sub(r"\$_\w+_$", "", name)),
            "q_rate": activity[f"{name}.{output}"][0],
            "edges": edges,
            "running": edges / frequency,
            "mw": 1e3 * instances[name][1][3],
        })
    if not registers:
        fail(f"{args.netlist} holds no register")

    columns = ("count", "clock running", "load share", "mW")
    by_unit = register_rows(registers, lambda register: register["unit"])
    by_unit += register_rows(registers, lambda register: "total")
    by_group = register_rows(registers, lambda register: register["group"])[:TOP_GROUPS]
    for key, title, found in (("unit", "Register activity by unit", by_unit),
                              ("group", f"Register activity of the {TOP_GROUPS} groups of highest power", by_group)):
        rows = [(name, count, number(running), number(share), number(milliwatts)) for name, count, running, share, milliwatts in found]
        print_table(title, (key,) + columns, rows)
        for name, count, running, share, milliwatts in found:
            records += [(f"register_{key}s", name, column, value) for column, value in
                        zip(columns, (count, running, "" if share is None else share, milliwatts))]

    unclocked = [name for name, rate in spare_flops if rate == 0]
    clocked = [name for name, rate in spare_flops if rate != 0]
    print()
    print(f"Spare flops: {len(spare_flops)}, of which {len(unclocked)} unclocked" +
          (f"; clocked: {', '.join(clocked)}" if clocked else ""))
    records += [("spare_flops", name, "clk_rate", rate) for name, rate in spare_flops]

    if args.csv:
        args.csv.parent.mkdir(parents=True, exist_ok=True)
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(("table", "row", "column", "value"))
            for table_name, row, column, value in records:
                writer.writerow((table_name, row, column, f"{value:.9g}" if isinstance(value, float) else value))

    print()
    print(f"power_breakdown: PASS ({len(logical)} instances, {summed:.6f} mW, {len(registers)} registers)")


if __name__ == "__main__":
    main()
