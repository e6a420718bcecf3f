#!/usr/bin/env python3
# ============================================================================
# power_compare.py
# Standard cell power of a layout against a base layout
# ============================================================================

# Both reports must come from the sign-off's power check over the same
# window. The standard cells' power is the total less the macros'.

import argparse
import json
import sys

GROUPS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "leakage_power_mw")


def read_figures(path):
    try:
        with open(path) as file:
            figures = json.load(file)["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"power_compare: cannot read the figures of {path}: {error}")
    missing = [name for name in ("power_mw", "macro_power_mw") + GROUPS if name not in figures]
    if missing:
        sys.exit(f"power_compare: {path} lacks {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="report.json of the base layout")
    parser.add_argument("layout", help="report.json of the layout judged")
    parser.add_argument("--labels", nargs=2, default=("base", "layout"))
    parser.add_argument("--leakage", action="store_true",
                        help="fail also where the leakage is higher than the base's")
    parser.add_argument("--cell-area", nargs=2, metavar=("BASE_LOG", "LAYOUT_LOG"),
                        help="layout figures' logs; fail where the cell area is higher")
    args = parser.parse_args()

    base = read_figures(args.base)
    layout = read_figures(args.layout)
    cells = {name: figures["power_mw"] - figures["macro_power_mw"]
             for name, figures in (("base", base), ("layout", layout))}

    print(f"{'figure (mW)':26} {args.labels[0]:>12} {args.labels[1]:>12} {'change':>9}")
    rows = [("standard cells", cells["base"], cells["layout"])]
    rows += [(name[:-3].replace("_", " "), base[name], layout[name]) for name in GROUPS]
    rows += [("macros", base["macro_power_mw"], layout["macro_power_mw"])]
    for name, before, after in rows:
        change = 100.0 * (after - before) / before if before else float("nan")
        print(f"{name:26} {before:12.3f} {after:12.3f} {change:+8.1f}%")

    failed = False
    if cells["layout"] > cells["base"]:
        print(f"power_compare: FAIL, standard cells {cells['layout']:.3f} mW above {cells['base']:.3f} mW")
        failed = True
    else:
        print(f"power_compare: standard cells {cells['layout']:.3f} mW, no higher than {cells['base']:.3f} mW")
    if args.leakage:
        before, after = base["leakage_power_mw"], layout["leakage_power_mw"]
        verdict = "FAIL, leakage" if after > before else "leakage"
        print(f"power_compare: {verdict} {after:.4f} mW against {before:.4f} mW")
        failed |= after > before
    if args.cell_area:
        before, after = (cell_area(path) for path in args.cell_area)
        verdict = "FAIL, cell area" if after > before else "cell area"
        print(f"power_compare: {verdict} {after:.1f} um2 against {before:.1f} um2")
        failed |= after > before
    return 1 if failed else 0


# The cell area line of the layout figures
def cell_area(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"power_compare: cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if words[:1] == ["Cells"] and len(words) > 2 and words[2] == "um2":
            return float(words[1])
    sys.exit(f"power_compare: no cell area in {path}")


if __name__ == "__main__":
    sys.exit(main())
