# Layout view read back

import re
import sys

import klayout.db as db

gds, verilog, die_width, die_height, *macro_lefs = sys.argv[1:]
die = db.DBox(0, 0, float(die_width), float(die_height))
failures = []


def fail(text):
    print(f"check_gds: FAIL {text}")
    failures.append(text)


layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
print(f"check_gds: {gds}, top cell {top.name}, {layout.cells()} cells")
if top.name != "twinberry_l0p" or len(layout.top_cells()) != 1:
    fail(f"top cells {[cell.name for cell in layout.top_cells()]}, expected twinberry_l0p alone")

# Compare the die area and the extent with the die
outline = [shape.dbox for shape in top.shapes(layout.layer(235, 0)).each() if shape.is_box()]
print(f"check_gds: die area {outline}, extent {top.dbbox()}")
if outline != [die]:
    fail(f"die area on 235/0 is {outline}, expected {die}")
if not die.contains(top.dbbox().p1) or not die.contains(top.dbbox().p2):
    fail(f"layout extends beyond the die to {top.dbbox()}")

# Read the netlist's ports
header = open(verilog).read()
header = header[header.index("module twinberry_l0p"):header.index("endmodule")]
ports = set()
for msb, lsb, names in re.findall(r"^\s*(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", header, re.M):
    for name in names.replace(" ", "").split(","):
        if msb:
            ports.update(f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1))
        else:
            ports.add(name)

# Compare the pin labels with the ports, each on a pin shape of its layer
labels = {}
for metal in range(1, 10):
    number = 10 * metal if metal > 1 else 19
    label_layer = layout.find_layer(number, 2)
    pin_layer = layout.find_layer(number, 251)
    if label_layer is None:
        continue
    pin_shapes = db.Region(top.shapes(pin_layer)) if pin_layer is not None else db.Region()
    for shape in top.shapes(label_layer).each():
        if not shape.is_text():
            continue
        point = db.Region(db.Box(shape.text.trans.disp - db.Vector(1, 1), shape.text.trans.disp + db.Vector(1, 1)))
        labels.setdefault(shape.text.string, []).append(f"M{metal}")
        if (point & pin_shapes).is_empty():
            fail(f"label {shape.text.string} on M{metal} lies on no pin shape")
signal_labels = set(labels) - {"VDD", "VSS"}
layers = {}
for name in signal_labels:
    for layer in labels[name]:
        layers[layer] = layers.get(layer, 0) + 1
print(f"check_gds: {len(ports)} ports, {len(signal_labels)} signal labels ({layers}), supply labels on {labels.get('VDD')} and {labels.get('VSS')}")
for name in sorted(ports - signal_labels)[:10]:
    fail(f"port {name} has no label")
for name in sorted(signal_labels - ports)[:10]:
    fail(f"label {name} is no port")
for name in ("VDD", "VSS"):
    if labels.get(name) != ["M9"]:
        fail(f"{name} labelled on {labels.get(name)}, expected M9")

# Check that each SRAM is its outline alone
sizes = {}
for lef in macro_lefs:
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.M | re.S):
        sizes[name] = db.DBox(0, 0, float(width), float(height))
placed = {}
for instance in top.each_inst():
    placed[instance.cell.name] = placed.get(instance.cell.name, 0) + 1
for name, size in sorted(sizes.items()):
    cell = layout.cell(name)
    if cell is None:
        fail(f"{name} is missing")
        continue
    shapes = [(layout.get_info(index).to_s(), shape.dbox) for index in layout.layer_indexes() for shape in cell.shapes(index).each()]
    print(f"check_gds: {name}, {placed.get(name, 0)} placed, shapes {shapes}")
    if shapes != [("100/0", size)]:
        fail(f"{name} should hold its outline {size} on 100/0 alone")

# Check that no M7 shape lies on a reserved track (x = 0.144 + 0.192n um, 0.032 um wide)
m7 = db.Region(top.begin_shapes_rec(layout.layer(70, 0)))
tracks = db.Region()
x = 0.144
while x + 0.016 <= die.right:
    tracks.insert(db.DBox(x - 0.016, die.bottom, x + 0.016, die.top).to_itype(layout.dbu))
    x += 0.192
on_tracks = m7 & tracks
print(f"check_gds: {m7.count()} M7 shapes, {tracks.count()} reserved tracks, {on_tracks.count()} M7 shapes on them")
if not on_tracks.is_empty():
    fail(f"M7 shapes on reserved tracks, first at {on_tracks.bbox().to_dtype(layout.dbu)}")

if failures:
    print(f"check_gds: FAIL ({len(failures)} findings)")
    sys.exit(1)
print("check_gds: PASS")
