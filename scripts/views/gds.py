# Layout view with the SRAM outlines

import re
import sys

import klayout.db as db

source, output, *macro_lefs = sys.argv[1:]
boundary = db.LayerInfo(100, 0)

# Read each macro's size from its LEF
sizes = {}
for lef in macro_lefs:
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.M | re.S):
        sizes[name] = (float(width), float(height))

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
print(f"gds: {top.name} from {source}, {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um")

# Draw each macro's outline on the boundary layer, since the kit has no layout for them
layer = layout.layer(boundary)
counts = {}
for instance in top.each_inst():
    counts[instance.cell.name] = counts.get(instance.cell.name, 0) + 1
for name, (width, height) in sorted(sizes.items()):
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"gds: FAIL, {name} is not in {source}")
    shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    if shapes or cell.child_cells():
        sys.exit(f"gds: FAIL, {name} already has a layout ({shapes} shapes)")
    cell.shapes(layer).insert(db.DBox(0, 0, width, height))
    print(f"gds: {name}, {counts.get(name, 0)} placed, empty in the merged GDS, now its outline of {width} x {height} um on {boundary}")

layout.write(output)
print(f"gds: wrote {output}")
