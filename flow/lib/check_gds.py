# GDS via check

import sys

import klayout.db as db

# ASAP7 via layers between the routing layers of a partition
VIA_LAYERS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45}

gds_file, top_name = sys.argv[1], sys.argv[2]
print(f"Checking {gds_file}")
layout = db.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"FAIL: {gds_file} has no cell {top_name}")

# count vias drawn in the top cell and its via cells, not inside the
# standard cells, which carry vias of their own
counts = {}
for name, number in VIA_LAYERS.items():
    index = layout.find_layer(number, 0)
    count = 0
    if index is not None:
        count = top.shapes(index).size()
        for instance in top.each_inst():
            child = instance.cell
            if child.name.startswith("VIA"):
                count += child.shapes(index).size() * instance.cell_inst.size()
    counts[name] = count
print("Vias in the wiring: " + ", ".join(f"{name} {count}" for name, count in counts.items()))

missing = [name for name, count in counts.items() if count == 0]
if missing:
    sys.exit(f"FAIL: {gds_file} has no {', '.join(missing)} vias in its wiring; were the LEFs found when the DEF was streamed?")
print(f"pass: {gds_file} has vias on every layer from V1 to V4")
