import re
import sys

import pya


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


# vias that the DEF places, by the names that the technology LEF and the
# DEF itself define
with open(tech_lef) as lef:
    names = set(re.findall(r"^\s*VIA\s+(\S+)", lef.read(), re.M))
with open(def_file) as design:
    text = design.read()
names |= set(re.findall(r"^\s*-\s+(\S+)", section(text, "VIAS"), re.M))

placed = 0
for name in ("SPECIALNETS", "NETS"):
    tokens = section(text, name).split()
    for index in range(1, len(tokens)):
        if tokens[index - 1] == ")" and tokens[index] in names:
            count = 1
            if index + 4 < len(tokens) and tokens[index + 1] == "DO":
                count = int(tokens[index + 2]) * int(tokens[index + 4])
            placed += count

# via cells that the stream holds in the top cell
layout = pya.Layout()
layout.read(gds)
top = layout.cell(design_name)
streamed = sum(inst.size() for inst in top.each_inst() if inst.cell.name.startswith("VIA_"))

print("stream: %d vias placed in the DEF, %d in the GDS" % (placed, streamed))
if placed == 0 or streamed != placed:
    print("stream: vias were lost, check the LEF paths in the KLayout technology file")
    sys.exit(1)
