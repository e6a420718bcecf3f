#!/usr/bin/env python3
# ============================================================================
# eco_rewire.py
# Deliberate test bug: one wrong ECO 1 connection
# ============================================================================
"""Move one pin of the ECO 1 layout to a wrong net, in the routed DEF or in
the routed netlist of a copy of the project, so that a planted fault shows
which check sees each class of connection that the ECO makes."""

import re
import sys
from pathlib import Path

DEF = Path("build/eco/flow/kirtle_npa_routed.def")
NETLIST = Path("build/eco/flow/kirtle_npa_routed.v")
NETS = Path("build/eco/flow/eco1_nets.tcl")


def finder(name):
    match = re.search(rf"^set {name}\s+(?:\{{(\S+)\}}|\[list \{{(\S+)\}})", NETS.read_text(), re.M)
    if not match:
        sys.exit(f"eco_rewire: {name} is not in {NETS}")
    return match.group(1) or match.group(2)


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ----------------------------------------------------------------------------
# DEF nets
# ----------------------------------------------------------------------------
def def_nets(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


def net_block(text, net):
    start, end = def_nets(text)
    match = re.search(rf"\n    - {re.escape(escape(net))} ", text[start:end])
    if not match:
        sys.exit(f"eco_rewire: net {net} is not in the DEF")
    block_start = start + match.start() + 1
    block_end = text.index(";", block_start) + 1
    return block_start, block_end


def pins_of(text, net):
    block_start, block_end = net_block(text, net)
    header = text[block_start:block_end].split("+")[0]
    return re.findall(r"\( (\S+) (\S+) \)", header)


def driver_of(text, net, output="Y"):
    for inst, pin in pins_of(text, net):
        if pin == output:
            return inst
    sys.exit(f"eco_rewire: net {net} has no {output} pin")


def move_pin(text, inst, pin, source, target):
    token = f"( {inst} {pin} )"
    block_start, block_end = net_block(text, source)
    block = text[block_start:block_end]
    if token not in block:
        sys.exit(f"eco_rewire: {token} is not on {source}")
    text = text[:block_start] + block.replace(token + " ", "", 1).replace(token, "", 1) + text[block_end:]
    block_start, _ = net_block(text, target)
    insert = text.index(" ", block_start + len(f"- {escape(target)} ") + 1)
    return text[:insert] + f" {token}" + text[insert:]


def def_net_of(text, inst, pin):
    start, end = def_nets(text)
    token = f"( {inst} {pin} )"
    position = text.find(token, start, end)
    if position < 0:
        sys.exit(f"eco_rewire: {token} is on no net")
    block_start = text.rfind("\n    - ", start, position) + 7
    return text[block_start:text.index(" ", block_start)].replace("\\[", "[").replace("\\]", "]")


def tie_of(inst):
    group = re.match(r"(spare_\d+_\d+)_", inst)
    if not group:
        sys.exit(f"eco_rewire: {inst} is not a spare")
    return f"{group.group(1)}_tie_lo"


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
def fault_def(mode):
    text = DEF.read_text()
    if mode == "load_mux":
        # The load mux takes the packet bit inverted
        gate = driver_of(text, "eco1_step_hold_mux_n")
        text = move_pin(text, gate, "A2", finder("eco_data4"), finder("eco_data4_n"))
    elif mode == "reset_term":
        # The reset term is left tied low
        gate = driver_of(text, "eco1_step_hold_next")
        text = move_pin(text, gate, "B", def_net_of(text, gate, "B"), tie_of(gate))
    elif mode == "update_gate":
        # One tap update stays on the free close
        inst, pin = [item for item in pins_of(text, "eco1_close_update_0") if item[1] != "Y"][0]
        text = move_pin(text, inst, pin, "eco1_close_update_0", finder("eco_close"))
    elif mode == "readback_select":
        # The read-back leaves out the STEP address select
        gate = driver_of(text, "eco1_read_bit4")
        text = move_pin(text, gate, "A2", finder("eco_step_select_n"), tie_of(gate))
    elif mode == "clock_gated":
        # The hold flop hangs on a leaf behind the solver's clock gate
        flop = driver_of(text, "eco1_step_hold_n", "QN")
        solver = re.search(r"\( (u_solver\.solve_cycles\\\[0\\\]\S*) CLK \)", text)
        if not solver:
            sys.exit("eco_rewire: no solver flop in the DEF")
        gated = def_net_of(text, solver.group(1), "CLK")
        text = move_pin(text, flop, "CLK", def_net_of(text, flop, "CLK"), gated)
    else:
        sys.exit(f"eco_rewire: unknown fault {mode}")
    DEF.write_text(text)


def fault_netlist():
    # The chain link bypasses the hold flop: its successor takes the flop's
    # scan input again.
    text = NETLIST.read_text()
    flop = None
    for match in re.finditer(r"(spare_\d+_\d+_flop) \((.*?)\);", text, re.S):
        if ".QN(eco1_step_hold_n)" in match.group(2):
            flop = match
    if not flop:
        sys.exit("eco_rewire: no hold flop in the netlist")
    scan_in = re.search(r"\.SI\((\S+?)\)", flop.group(2)).group(1)
    successors = list(re.finditer(r"\.SI\(eco1_step_hold_n\)", text))
    if len(successors) != 1:
        sys.exit(f"eco_rewire: {len(successors)} scan inputs on the hold flop")
    text = text.replace(".SI(eco1_step_hold_n)", f".SI({scan_in})", 1)
    NETLIST.write_text(text)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_rewire.py load_mux|reset_term|update_gate|readback_select|clock_gated|scan_link")
    if sys.argv[1] == "scan_link":
        fault_netlist()
    else:
        fault_def(sys.argv[1])
    print(f"eco_rewire: planted {sys.argv[1]}")


if __name__ == "__main__":
    main()
