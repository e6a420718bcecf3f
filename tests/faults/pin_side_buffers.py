#!/usr/bin/env python3
# ============================================================================
# pin_side_buffers.py
# Plants buffers beside macro input pins of a routed netlist
# ============================================================================

# Deliberate test bug, planted by the sign-off fault check only. Each buffer
# goes between a macro input pin and its net, as a buffer inserted beside
# the pin would, under a name that no step of the flow uses. The count of
# cells added for hold must see every one: the fault plants one more than
# the room left under the macro-input ceiling, on pins that had none, so
# the count fails only if it sees them all.
#
#   pin_side_buffers.py NETLIST COUNT_JSON CEILING

import json
import os
import re
import sys

BUFFER = "BUFx2_ASAP7_75t_R"
MACRO = re.compile(r"^(\s*fakeregfile_64x64\s+(\\\S+)\s*\()(.*?)(\);)", re.S | re.M)
BUS = re.compile(r"\.(waddr_in|wdata_in|raddr_in)\s*\(\s*\{(.*?)\}\s*\)", re.S)

if len(sys.argv) != 4:
    sys.exit("usage: pin_side_buffers.py NETLIST COUNT_JSON CEILING")
path, count_path, ceiling = sys.argv[1], sys.argv[2], int(sys.argv[3])

text = open(path).read()
counted = json.load(open(count_path))
buffered = set(counted["macro_pins"])
wanted = ceiling - counted["kinds"]["macro input"] + 1
if wanted < 1:
    sys.exit(f"pin_side_buffers: the count is already above the ceiling of {ceiling}")

# ----------------------------------------------------------------------------
# Buffers on pins with no cell added for hold
# ----------------------------------------------------------------------------
planted = []


def plant(match):
    head, instance, pins, tail = match.groups()

    def plant_bus(bus):
        pin, nets = bus.groups()
        nets = [net.strip() for net in nets.split(",")]
        for index, net in enumerate(nets):
            bit = f"{instance.lstrip(chr(92))}/{pin}[{len(nets) - 1 - index}]"
            if len(planted) >= wanted or bit in buffered or net.startswith("1'b"):
                continue
            name = f"pin_keep_{len(planted)}"
            planted.append((name, net))
            nets[index] = name
        return f".{pin}({{{', '.join(nets)}}})"

    return head + BUS.sub(plant_bus, pins) + tail


text = MACRO.sub(plant, text)
if len(planted) < wanted:
    sys.exit(f"pin_side_buffers: only {len(planted)} free macro input pins, {wanted} wanted")

wires = "".join(f"  wire {name};\n" for name, _ in planted)
cells = "".join(f"  {BUFFER} {name}_cell (.A({net}), .Y({name}));\n" for name, net in planted)
header_end = text.index(");") + 3
end = text.rindex("endmodule")
text = text[:header_end] + wires + text[header_end:end] + cells + text[end:]

temporary = path + ".fault"
with open(temporary, "w") as handle:
    handle.write(text)
os.replace(temporary, path)
print(f"pin_side_buffers: {len(planted)} buffers beside macro input pins of {path} "
      f"({counted['kinds']['macro input']} counted, ceiling {ceiling})")
