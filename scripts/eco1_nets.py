#!/usr/bin/env python3
# ============================================================================
# eco1_nets.py
# Nets of the released netlist that ECO 1 joins
# ============================================================================
"""Find by their logic function the nets of the released netlist that ECO 1
joins, and write them as Tcl for the ECO stage.

Synthesis names registers but not gates, so each net is found by what it
computes. Where its inputs are few (the STEP write and the STEP read select),
every input value is tried. The read data bit is tried on sample addresses,
and equivalence proves the whole ECO netlist afterwards.
"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

REG_STEP = 0x006
KIND_PACKET = 3
OP_WRITE = 1

# Registers that the read data bit 4 shows, by address, for the sample test
READ_SAMPLES = {
    0x004: "u_config.pend_window_len[4]",
    0x008: "u_config.default_var[4]",
    0x022: "u_config.drop_count[4]",
    0x026: "u_config.set_count[4]",
    0x027: "u_config.bad_packet_count[4]",
}


# ----------------------------------------------------------------------------
# Liberty and netlist
# ----------------------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            pin_starts = list(re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for pin_index, pin in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            sequential = re.search(r"\n\s*(ff|latch)\s*\(", body) is not None
            cells[match.group(1)] = {"pins": pins, "sequential": sequential}
    return cells


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = {}
        text = Path(path).read_text()
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        for match in pattern.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
                pins[pin.group(1)] = pin.group(2).strip()
            name = name.strip().lstrip("\\")
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def direction(self, master, pin):
        cell = self.cells.get(master)
        return cell["pins"].get(pin, (None, None))[0] if cell else None

    def is_logic(self, instance):
        cell = self.cells.get(self.instances[instance][0])
        return cell is not None and not cell["sequential"]

    def register(self, name):
        """Instance and QN net of a register given by its RTL name"""
        found = [inst for inst in self.instances
                 if inst.startswith(name + "$") or inst == name]
        if len(found) != 1:
            sys.exit(f"eco1_nets: register {name} matches {len(found)} instances")
        master, pins = self.instances[found[0]]
        if "QN" not in pins:
            sys.exit(f"eco1_nets: register {name} has no QN net")
        return found[0], pins["QN"]

    def fanout_nets(self, start_nets, depth):
        """Outputs of logic cells within depth levels of start_nets"""
        found = set()
        front = set(start_nets)
        for _ in range(depth):
            following = set()
            for net in front:
                for instance, _pin in self.loads.get(net, []):
                    if not self.is_logic(instance):
                        continue
                    master, pins = self.instances[instance]
                    for pin, out in pins.items():
                        if self.direction(master, pin) == "output":
                            following.add(out)
            found |= following
            front = following
        return found

    def support(self, net):
        """Register outputs, ports and macro outputs that a net depends on"""
        inputs = set()
        stack = [net]
        seen = set()
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            source = self.driver.get(item)
            if source is None or not self.is_logic(source[0]):
                inputs.add(item)
                continue
            master, pins = self.instances[source[0]]
            for pin, net_in in pins.items():
                if self.direction(master, pin) == "input":
                    stack.append(net_in)
        return inputs

    def evaluate(self, net, values, mask, cache):
        """Value of a net as a bit-parallel integer, one pattern a bit"""
        if net in values:
            return values[net]
        if net in cache:
            return cache[net]
        instance, pin = self.driver[net]
        master, pins = self.instances[instance]
        function = self.cells[master]["pins"][pin][1]
        inputs = {}
        for name, net_in in pins.items():
            if self.direction(master, name) == "input":
                inputs[name] = self.evaluate(net_in, values, mask, cache)
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\)\s*\(", ")&(", expression)
        result = eval(expression, {"__builtins__": {}}, inputs) & mask
        cache[net] = result
        return result

    def reached_registers(self, instance):
        """Registers and macros that an instance's output reaches through logic"""
        reached = set()
        stack = [instance]
        seen = set()
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            master, pins = self.instances[item]
            for pin, net in pins.items():
                if self.direction(master, pin) != "output":
                    continue
                for load, load_pin in self.loads.get(net, []):
                    if self.is_logic(load):
                        stack.append(load)
                    else:
                        reached.add((load, load_pin))
        return reached


# ----------------------------------------------------------------------------
# Exhaustive patterns
# ----------------------------------------------------------------------------
def exhaustive(count):
    """Patterns in which variable k is bit k of the pattern index"""
    total = 1 << count
    mask = (1 << total) - 1
    patterns = []
    for k in range(count):
        block = 1 << k
        unit = ((1 << block) - 1) << block
        value = 0
        shift = 0
        while shift < total:
            value |= unit << shift
            shift += 2 * block
        patterns.append(value & mask)
    return patterns, mask


def equal_to(q_patterns, bits, value, mask):
    result = mask
    for index, pattern in enumerate(q_patterns):
        result &= pattern if (value >> index) & 1 else ~pattern & mask
    return result


def find_function(netlist, qn_nets, target, mask, depth, label):
    """Nets near qn_nets that compute target, and those that compute its inverse"""
    values = {net: ~pattern & mask for net, pattern in zip(qn_nets, target[1])}
    positive = []
    negative = []
    cache = {}
    allowed = set(qn_nets)
    for net in sorted(netlist.fanout_nets(qn_nets, depth)):
        if not netlist.support(net) <= allowed:
            continue
        value = netlist.evaluate(net, values, mask, cache)
        if value == target[0]:
            positive.append(net)
        elif value == ~target[0] & mask:
            negative.append(net)
    if not positive or not negative:
        sys.exit(f"eco1_nets: {label}: found {len(positive)} nets and {len(negative)} inverted nets")
    return positive, negative


# ----------------------------------------------------------------------------
# Searches
# ----------------------------------------------------------------------------
def step_write(netlist):
    kind = [netlist.register(f"u_rx_frontend.u_align.st_kind[{i}]")[1] for i in range(2)]
    word = [netlist.register(f"u_rx_frontend.u_align.st_y0[{i}]")[1] for i in range(16, 32)]
    qn_nets = kind + word
    patterns, mask = exhaustive(len(qn_nets))
    target = (equal_to(patterns[0:2], None, KIND_PACKET, mask)
              & equal_to(patterns[14:18], None, OP_WRITE, mask)
              & equal_to(patterns[2:14], None, REG_STEP, mask))
    return find_function(netlist, qn_nets, (target, patterns), mask, 7, "STEP write")


def step_select(netlist):
    qn_nets = [netlist.register(f"u_config.read_address[{i}]")[1] for i in range(12)]
    patterns, mask = exhaustive(len(qn_nets))
    target = equal_to(patterns, None, REG_STEP, mask)
    values = {net: ~pattern & mask for net, pattern in zip(qn_nets, patterns)}
    found = []
    cache = {}
    for net in sorted(netlist.fanout_nets(qn_nets, 8)):
        if netlist.support(net) <= set(qn_nets):
            value = netlist.evaluate(net, values, mask, cache)
            if value == ~target & mask:
                found.append(net)
    if not found:
        sys.exit("eco1_nets: no inverted STEP read select")
    return found


def read_bit4(netlist):
    """The inverted read data bit 4 ahead of the response queue"""
    address_qn = [netlist.register(f"u_config.read_address[{i}]")[1] for i in range(12)]
    entry_d = []
    for slot in range(4):
        instance, _qn = netlist.register(f"u_config.entry_data[{slot}][4]")
        entry_d.append(netlist.instances[instance][1]["D"])

    # The candidate's inverter must feed all four entries
    candidates = []
    for net, (instance, _pin) in netlist.driver.items():
        master, pins = netlist.instances[instance]
        if not master.startswith("INV"):
            continue
        loads = netlist.loads.get(net, [])
        if len(loads) != 4:
            continue
        reached = [netlist.reached_registers(load) for load, _ in loads]
        targets = {entry for group in reached for entry, pin in group if pin == "D"}
        wanted = {netlist.register(f"u_config.entry_data[{slot}][4]")[0] for slot in range(4)}
        if targets == wanted:
            candidates.append((pins["A"], net, loads))

    width = 2048
    mask = (1 << width) - 1
    generator = random.Random(4)
    proven = []
    for inverted, net, loads in candidates:
        inputs = netlist.support(inverted)
        good = True
        for address, register in list(READ_SAMPLES.items()) + [(REG_STEP, None)]:
            values = {item: generator.getrandbits(width) for item in inputs}
            for index, qn in enumerate(address_qn):
                values[qn] = 0 if (address >> index) & 1 else mask
            value = netlist.evaluate(inverted, values, mask, {})
            if register is None:
                good &= value == mask
            else:
                q = ~values[netlist.register(register)[1]] & mask
                good &= value == ~q & mask
        if good:
            proven.append((inverted, net, loads))
    if len(proven) != 1:
        sys.exit(f"eco1_nets: read data bit 4 matched {len(proven)} nets")
    return proven[0]


def close_update(netlist):
    """The window close, its inverse, and the pins where it enters the taps"""
    instance, close_n = netlist.register("u_window_ctrl.last_delay[3]")
    taps = {netlist.register(f"u_target_adapt.tap[{i}][{b}]")[0]
            for i in range(12) for b in range(10)}
    pins = []
    close_nets = []
    for load, _pin in netlist.loads[close_n]:
        master, load_pins = netlist.instances[load]
        if master.startswith("INV"):
            close_nets.append(load_pins["Y"])
    if len(close_nets) == 0:
        sys.exit("eco1_nets: the window close has no inverter")
    other = []
    for net in [close_n] + close_nets:
        for load, pin in netlist.loads[net]:
            if not netlist.is_logic(load) or netlist.instances[load][1].get("Y") in close_nets:
                continue
            reached = {reg for reg, reg_pin in netlist.reached_registers(load)}
            if reached and reached <= taps:
                if net == close_n:
                    sys.exit("eco1_nets: the inverted close enters a tap directly")
                pins.append((net, load, pin))
            elif reached & taps:
                other.append(load)
    if other:
        sys.exit(f"eco1_nets: close loads reach taps and other registers: {other}")
    if len({net for net, _, _ in pins}) != 1:
        sys.exit("eco1_nets: the tap updates hang on more than one close net")
    return close_n, pins


def data_bit4(netlist):
    _instance, qn = netlist.register("u_rx_frontend.u_align.st_y0[4]")
    nets = [pins["Y"] for load, _ in netlist.loads[qn]
            for master, pins in [netlist.instances[load]] if master.startswith("INV")]
    return qn, nets


def reset_nets(netlist):
    """Nets of the ACLK reset tree that carry the reset, not its inverse"""
    _instance, qn = netlist.register("u_reset_sync_a.reset_stage2")
    found = []
    stack = [(qn, True)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if not inverted:
            found.append(net)
        for load, _pin in netlist.loads.get(net, []):
            master, pins = netlist.instances[load]
            if master.startswith("BUF"):
                stack.append((pins["Y"], inverted))
            elif master.startswith("INV"):
                stack.append((pins["Y"], not inverted))
    return sorted(found)


def scan_chains(path, netlist):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields[0] == "chain":
            current = int(fields[1])
            chains[current] = {"scan_in": fields[2], "scan_out": fields[3],
                               "length": int(fields[4]), "flops": []}
        else:
            chains[current]["flops"].append(fields[1])
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"eco1_nets: chain {index} lists {len(chain['flops'])} flops")
        for flop in chain["flops"]:
            if flop not in netlist.instances:
                sys.exit(f"eco1_nets: chain {index} names {flop}, not in the netlist")
    return chains


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def tcl_list(items):
    return "[list " + " ".join("{" + item + "}" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, cells)

    write, write_n = step_write(netlist)
    select_n = step_select(netlist)
    read_n, read_net, read_loads = read_bit4(netlist)
    close_n, update_pins = close_update(netlist)
    data_n, data = data_bit4(netlist)
    resets = reset_nets(netlist)
    chains = scan_chains(args.chains, netlist)

    longest = max(chain["length"] for chain in chains.values())
    shortest = min(chain["length"] for chain in chains.values())
    eligible = sorted(index for index, chain in chains.items() if chain["length"] == shortest)
    if longest - shortest > 1:
        sys.exit(f"eco1_nets: chains range from {shortest} to {longest} flops")

    lines = [
        "# Generated by scripts/eco1_nets.py from the released netlist; do not edit.",
        f"# netlist {args.netlist}",
        f"set eco_step_write      {{{write[0]}}}",
        f"set eco_step_write_n    {{{write_n[0]}}}",
        f"set eco_step_select_n   {{{select_n[0]}}}",
        f"set eco_read_bit4_n     {{{read_n}}}",
        f"set eco_read_bit4       {{{read_net}}}",
        f"set eco_read_loads      {tcl_list(f'{i} {p}' for i, p in read_loads)}",
        f"set eco_close_n         {{{close_n}}}",
        f"set eco_close           {{{update_pins[0][0]}}}",
        f"set eco_update_loads    {tcl_list(f'{i} {p}' for _n, i, p in update_pins)}",
        f"set eco_data4_n         {{{data_n}}}",
        f"set eco_data4           {tcl_list(data)}",
        f"set eco_reset           {tcl_list(resets)}",
        f"set eco_chain_length    {shortest}",
    ]
    for index in eligible:
        chain = chains[index]
        lines.append(f"set eco_chain({index}) {tcl_list(chain['flops'])}")
    Path(args.output).write_text("\n".join(lines) + "\n")

    print(f"eco1_nets: STEP write {write[0]} (inverted {write_n[0]}), STEP read select inverted {select_n[0]}")
    print(f"eco1_nets: read data bit 4 {read_net} from {read_n}, {len(read_loads)} loads")
    print(f"eco1_nets: close {update_pins[0][0]} (inverted {close_n}), {len(update_pins)} tap update pins")
    print(f"eco1_nets: packet data bit 4 {data} (inverted {data_n}), {len(resets)} reset nets")
    print(f"eco1_nets: chains of {shortest} flops: {' '.join(str(i) for i in eligible)}")


if __name__ == "__main__":
    main()
