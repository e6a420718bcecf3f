#!/usr/bin/env python3
# ============================================================================
# scan_bypassed_flop.py
# Reconnects one scan input so its chain skips a flop
# ============================================================================

# Deliberate test bug, planted by the sign-off fault check only. It damages
# the placed netlist of the copy it runs in, from the project's root. The
# flop in the middle of chain 3 takes its scan input from the net that feeds
# the flop before it, so that flop drops out of the chain. The layout
# folder may be given as the argument, release 1.0's by default.

import re
import sys

CHAIN = 3
LAYOUT = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
CHAIN_LIST = f"{LAYOUT}/{sys.argv[2] if len(sys.argv) > 2 else 'scan_chains.txt'}"
NETLIST = f"{LAYOUT}/kirtle_npa_placed.v"

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
flops = []
current = None
with open(CHAIN_LIST) as file:
    for line in file:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = int(words[1])
        elif current == CHAIN:
            flops.append(words[1])
if len(flops) < 3:
    sys.exit(f"scan_bypassed_flop: chain {CHAIN} is missing from {CHAIN_LIST}")

middle = len(flops) // 2
skipped, victim = flops[middle - 1], flops[middle]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
with open(NETLIST) as file:
    text = file.read()


def scan_input(name):
    """Span and net of the SI connection of an instance"""
    start = text.find(f" \\{name} ")
    if start < 0:
        sys.exit(f"scan_bypassed_flop: {name} is not in {NETLIST}")
    end = text.index(");", start)
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
    if not match:
        sys.exit(f"scan_bypassed_flop: {name} has no SI connection")
    return match.span(1), match.group(1).strip()


_, feed = scan_input(skipped)
(first, last), old = scan_input(victim)
text = text[:first] + feed + text[last:]

with open(NETLIST, "w") as file:
    file.write(text)
print(f"scan_bypassed_flop: chain {CHAIN} position {middle + 1} ({victim}) takes SI from {feed}, "
      f"not {old}, so position {middle} is skipped")
