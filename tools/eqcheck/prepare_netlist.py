#!/usr/bin/env python3
# ============================================================================
# prepare_netlist.py
# Copy a netlist for eqcheck, dropping output ports
# ============================================================================
#
# prepare_netlist.py NETLIST COPY [--remove-port PORT ..]
#
# A removed port stays as a wire of the same width, so its driver remains.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--remove-port", action="append", default=[])
args = parser.parse_args()

text = open(args.netlist).read()

for port in args.remove_port:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, declared = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    header = re.compile(r"(module\s+\S+\s*\()([^;]*?)(\)\s*;)", re.S)
    match = header.search(text)
    names = [name.strip() for name in match.group(2).split(",")] if match else []
    if declared != 1 or port not in names:
        sys.exit(f"prepare_netlist: output port {port} not found in {args.netlist}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:match.start(2)] + kept + text[match.end(2):]

open(args.copy, "w").write(text)
