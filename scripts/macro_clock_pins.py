#!/usr/bin/env python3
# ============================================================================
# macro_clock_pins.py
# Both clock pins of each two-port macro on one net
# ============================================================================

import argparse
import os
import re
import sys

STATEMENT_END = re.compile(r";\s*$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_sections(path):
    """Components and net statements of a DEF, each statement as one string."""
    components = []
    nets = []
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = components
                continue
            if words[0] == "NETS":
                section = nets
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                if statement:
                    sys.exit(f"macro_clock_pins: unfinished statement at the end of {words[1]}")
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if STATEMENT_END.search(line):
                section.append(" ".join(statement))
                statement = []
    if section is not None:
        sys.exit(f"macro_clock_pins: {path} ends inside a section")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("pairs", nargs="+", help="MASTER:PIN:PIN of each two-port macro")
    parser.add_argument("--expect", type=int, required=True,
                        help="number of two-port macros in the layout")
    args = parser.parse_args()

    pairs = {}
    for text in args.pairs:
        fields = text.split(":")
        if len(fields) != 3:
            sys.exit(f"macro_clock_pins: {text} is not MASTER:PIN:PIN")
        pairs[fields[0]] = (fields[1], fields[2])

    if not os.path.isfile(args.def_file):
        sys.exit(f"macro_clock_pins: FAIL: no layout {args.def_file}")
    components, nets = read_sections(args.def_file)
    if not components or not nets:
        sys.exit(f"macro_clock_pins: {args.def_file} has no components or no nets")

    # Two-port macros by instance
    macros = {}
    for statement in components:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            sys.exit(f"macro_clock_pins: unreadable component: {statement[:120]}")
        if words[2] in pairs:
            macros[words[1]] = words[2]
    if not macros:
        sys.exit("macro_clock_pins: FAIL: no two-port macro of "
                 + ", ".join(sorted(pairs)) + " in the layout")

    # Net of each macro clock pin
    pin_net = {}
    for statement in nets:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            sys.exit(f"macro_clock_pins: unreadable net: {statement[:120]}")
        for instance, pin in CONNECTION.findall(statement):
            master = macros.get(instance)
            if master and pin in pairs[master]:
                if (instance, pin) in pin_net:
                    sys.exit(f"macro_clock_pins: FAIL: {instance} {pin} is on nets "
                             f"{pin_net[(instance, pin)]} and {words[1]}")
                pin_net[(instance, pin)] = words[1]

    misses = 0
    for instance in sorted(macros):
        first, second = pairs[macros[instance]]
        nets_of = [pin_net.get((instance, pin)) for pin in (first, second)]
        if None in nets_of:
            missing = first if nets_of[0] is None else second
            print(f"macro_clock_pins: {instance} {missing} is on no net")
            misses += 1
        elif nets_of[0] != nets_of[1]:
            print(f"macro_clock_pins: {instance} {first} on {nets_of[0]}, {second} on {nets_of[1]}")
            misses += 1
        else:
            print(f"  {instance:48s} {first} {second} on {nets_of[0]}")

    wrong_count = len(macros) != args.expect
    if wrong_count:
        print(f"macro_clock_pins: FAIL: {len(macros)} two-port macros in the layout, "
              f"{args.expect} expected")

    verdict = "FAIL" if misses or wrong_count else "PASS"
    print(f"macro_clock_pins: {verdict}: {len(macros) - misses} of {len(macros)} two-port macros "
          f"with both clock pins on one net")
    return 1 if misses or wrong_count else 0


if __name__ == "__main__":
    sys.exit(main())
