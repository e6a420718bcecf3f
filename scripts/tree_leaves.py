#!/usr/bin/env python3
# ============================================================================
# tree_leaves.py
# Clock tree leaves of a routed netlist by master and size
# ============================================================================
# A leaf is a buffer that drives clock pins (flops, clock gates, macros)
# directly. Its size is the number of clock pins on its output. The
# breakdown tells whether the tree builder's clusters are oversized.

import argparse
import os
import statistics
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import hold_cells  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Clock tree leaves by master and size")
    parser.add_argument("netlist")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    liberty, _ = hold_cells.read_liberty(args.lib)
    cells, _, loads, _ = hold_cells.read_netlist(args.netlist, liberty)

    sizes = {}
    for name, cell in cells.items():
        if not hold_cells.is_buffer(cell[0], liberty):
            continue
        clock_pins = 0
        for net in hold_cells.output_nets(cell, liberty):
            for load, pin in loads.get(net, []):
                master = cells[load][0]
                if liberty[master][pin.split("[")[0]]["clock"] or (master.startswith("ICG") and pin == "CLK"):
                    clock_pins += 1
        if clock_pins:
            sizes[name] = clock_pins
    if not sizes:
        hold_cells.fail(f"no clock leaves in {args.netlist}")

    label = f" ({args.label})" if args.label else ""
    values = sorted(sizes.values())
    print(f"Clock tree leaves of {args.netlist}{label}")
    print(f"  leaves {len(values)}, clock pins {sum(values)}, "
          f"per leaf median {statistics.median(values):g}, mean {statistics.mean(values):.1f}, "
          f"largest {values[-1]}")
    bins = Counter()
    for value in values:
        bins[min(value // 8, 8)] += 1
    print("  leaves by clock pins: " + ", ".join(
        f"{low * 8}-{low * 8 + 7} {bins[low]}" if low < 8 else f"64+ {bins[low]}"
        for low in sorted(bins)))
    masters = Counter()
    pins_by_master = Counter()
    for name, value in sizes.items():
        masters[cells[name][0]] += 1
        pins_by_master[cells[name][0]] += value
    print("  by master:")
    for master, number in masters.most_common():
        print(f"    {master:<24} {number:5d} leaves, {pins_by_master[master] / number:5.1f} pins each")


if __name__ == "__main__":
    main()
