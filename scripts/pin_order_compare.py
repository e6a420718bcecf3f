#!/usr/bin/env python3
# ============================================================================
# pin_order_compare.py
# Pin order, edge, layer and position of a pin file against a base
# ============================================================================

import argparse
import sys

FIELDS = ("edge", "index", "port", "direction", "layer")
POSITION_TOLERANCE = 0.0005
LANES = {"rx0": "lane 0", "rclk0": "lane 0", "rxc": "lane C", "rclkc": "lane C",
         "rx1": "lane 1", "rclk1": "lane 1"}


def read_pins(path):
    pins = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 7:
                sys.exit(f"pin_order_compare: {path} line {number} is not a pin: {line.rstrip()}")
            try:
                position = (float(words[5]), float(words[6]))
            except ValueError:
                sys.exit(f"pin_order_compare: {path} line {number} has no position: {line.rstrip()}")
            pins.append((tuple(words[:5]), position))
    if not pins:
        sys.exit(f"pin_order_compare: {path} holds no pins")
    return pins


def edge_spans(pins):
    spans = {}
    for (edge, _, port, _, _), (x, y) in pins:
        along = y if edge in ("west", "east") else x
        group = LANES.get(port.split("[")[0].split("_")[0], edge)
        low, high = spans.get((edge, group), (along, along))
        spans[(edge, group)] = (min(low, along), max(high, along))
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("pins")
    parser.add_argument("--positions", action="store_true",
                        help="every pin must also stand at the base's position")
    args = parser.parse_args()

    base = read_pins(args.base)
    pins = read_pins(args.pins)
    failures = 0
    if len(base) != len(pins):
        print(f"FAIL: {len(pins)} pins against {len(base)} in the base")
        failures += 1
    for (want, want_at), (have, have_at) in zip(base, pins):
        if want != have:
            differ = ", ".join(f"{name} {have[i]} for {want[i]}"
                               for i, name in enumerate(FIELDS) if want[i] != have[i])
            print(f"FAIL: pin {want[2]}: {differ}")
            failures += 1
        elif args.positions and max(abs(a - b) for a, b in zip(want_at, have_at)) > POSITION_TOLERANCE:
            print(f"FAIL: pin {want[2]} at ({have_at[0]:.3f}, {have_at[1]:.3f}) um, "
                  f"the base has ({want_at[0]:.3f}, {want_at[1]:.3f}) um")
            failures += 1

    print(f"{'edge':6} {'group':8} {'base span (um)':>22} {'span (um)':>22}")
    base_spans = edge_spans(base)
    for key, (low, high) in sorted(edge_spans(pins).items()):
        base_low, base_high = base_spans.get(key, (float("nan"), float("nan")))
        print(f"{key[0]:6} {key[1]:8} {base_low:9.3f} to {base_high:8.3f} {low:9.3f} to {high:8.3f}")

    if failures:
        print(f"pin_order_compare: FAIL, {failures} differences")
        return 1
    kept = "edge, order, direction, layer and position" if args.positions else "edge, order, direction and layer"
    print(f"pin_order_compare: {len(pins)} pins keep the base's {kept}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
