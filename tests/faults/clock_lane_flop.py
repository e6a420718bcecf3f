#!/usr/bin/env python3
# ============================================================================
# clock_lane_flop.py
# Moves an RX lane capture flop far from its lane
# ============================================================================

# Deliberate test bug, planted by the sign-off fault check only. It damages
# the routed layout of the copy it runs in, from the project's root. The
# layout folder may be given as the argument, release 1.0's by default.

import os
import re
import sys

FLOP = "u_rx_frontend.u_lane_1.capture_q[16]"
LAYOUT = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
DEFS = [f"{LAYOUT}/results/6_final.def", f"{LAYOUT}/kirtle_npa_routed.def"]
SPEF = f"{LAYOUT}/results/6_final.spef"
RC_FILE = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/setRC.tcl")


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The flop goes 40 sites short of the east end of its own row, so it keeps
# a legal row and only its distance from the lane changes.
def move_in_def(path):
    with open(path) as file:
        lines = file.readlines()
    units = next(int(match.group(1)) for match in
                 map(re.compile(r"^UNITS DISTANCE MICRONS (\d+)").match, lines) if match)
    rows = [tuple(int(value) for value in match.groups()) for match in
            map(re.compile(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0").match, lines)
            if match]
    component = re.compile(r"^(\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) .*)$", re.S)

    for number, line in enumerate(lines):
        match = component.match(line)
        if match and plain(match.group(2)).startswith(FLOP + "$"):
            break
    else:
        sys.exit(f"clock_lane_flop: {FLOP} is not in {path}")

    x, y = int(match.group(3)), int(match.group(4))
    new_x = max(start + (count - 40) * step for start, row_y, count, step in rows if row_y == y)
    lines[number] = f"{match.group(1)}{new_x} {y}{match.group(5)}"
    with open(path, "w") as file:
        file.writelines(lines)
    return plain(match.group(2)), (new_x - x) / units


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each signal net of the flop gains a wire as long as the move, between the
# pin's old node and the pin, with the kit's per-micron signal wire figures.
# The clock net keeps its parasitics, because a flop placed this far would
# still get a balanced branch from the clock tree built after placement.
def wire_figures():
    with open(RC_FILE) as file:
        for line in file:
            match = re.match(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    sys.exit(f"clock_lane_flop: no signal wire figures in {RC_FILE}")


def lengthen_in_spef(path, instance, length_um):
    with open(path) as file:
        lines = file.read().split("\n")
    if "*C_UNIT 1 PF" not in lines or "*R_UNIT 1 OHM" not in lines:
        sys.exit(f"clock_lane_flop: {path} is not in PF and OHM")

    index = None
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and plain(words[1]) == instance:
            index = words[0]
            break
    if index is None:
        sys.exit(f"clock_lane_flop: {instance} is not in the name map of {path}")

    # The kit gives kOhm and fF per micron, the SPEF is in OHM and PF.
    resistance, capacitance = wire_figures()
    changed = 0
    written = []
    block = None
    for line in lines:
        if line.startswith("*D_NET "):
            block = [line]
        elif block is None:
            written.append(line)
        else:
            block.append(line)
            if line == "*END":
                for pin in pins_of(block, index):
                    if pin == "CLK":
                        continue
                    block = add_wire(block, f"{index}:{pin}", 1000.0 * resistance * length_um,
                                     1e-3 * capacitance * length_um)
                    changed += 1
                written.extend(block)
                block = None
    if changed == 0:
        sys.exit(f"clock_lane_flop: no net of {instance} in {path}")

    with open(path, "w") as file:
        file.write("\n".join(written))
    return changed


def pins_of(block, index):
    pins = []
    for line in block:
        words = line.split()
        if len(words) >= 2 and words[0] == "*I" and words[1].startswith(index + ":"):
            pins.append(words[1].split(":", 1)[1])
    return pins


# The pin's old node stays where it was, renamed, and the new wire runs from
# it to the pin with half of its capacitance at each end.
def add_wire(block, pin_node, resistance, capacitance):
    net = block[0].split()[1]
    far_node = f"{net}:{900000 + len(block)}"
    if "*CAP" not in block or "*RES" not in block:
        sys.exit(f"clock_lane_flop: net {net} has no RC network")
    cap_at = block.index("*CAP")
    res_at = block.index("*RES")
    end_at = block.index("*END")

    body = []
    for line in block[cap_at + 1:end_at]:
        body.append(" ".join(far_node if word == pin_node else word for word in line.split()))

    cap_lines = [line for line in body[:res_at - cap_at - 1] if line]
    res_lines = [line for line in body[res_at - cap_at:] if line]
    for position, line in enumerate(cap_lines):
        words = line.split()
        if len(words) == 3 and words[1] == far_node:
            cap_lines[position] = f"{words[0]} {far_node} {float(words[2]) + capacitance / 2:.6g}"
    cap_lines.append(f"{len(cap_lines) + 1} {pin_node} {capacitance / 2:.6g}")
    res_lines.append(f"{len(res_lines) + 1} {far_node} {pin_node} {resistance:.6g}")

    header = block[0].split()
    total = float(header[2]) + capacitance
    return [f"*D_NET {net} {total:.6g}", *block[1:cap_at + 1], *cap_lines, "*RES", *res_lines, "*END"]


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
moves = [move_in_def(path) for path in DEFS]
instance, length = moves[0]
nets = lengthen_in_spef(SPEF, instance, abs(length))
print(f"clock_lane_flop: {instance} moved {length:.1f} um east, {nets} nets lengthened")
