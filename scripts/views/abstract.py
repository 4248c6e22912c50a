# Abstract LEF obstructions

import re
import sys

import klayout.db as db

raw_lef, tech_lef, reserved_list, output = sys.argv[1:5]
per_micron = 1000


def nanometres(value):
    return int(round(float(value) * per_micron))


def microns(value):
    return f"{value / per_micron:.3f}".rstrip("0").rstrip(".")


# Read the routing layers' spacing from the technology LEF
spacing = {}
for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", open(tech_lef).read(), re.M | re.S):
    if not re.search(r"TYPE ROUTING", body):
        continue
    rule = re.search(r"^\s*SPACING ([\d.]+)", body, re.M)
    if rule:
        spacing[name] = nanometres(rule.group(1))
        continue

    # M8 and M9 have a spacing table only, so take its widest spacing, which the straps need
    table = re.search(r"SPACINGTABLE.*?;", body, re.S).group(0)
    rows = re.findall(r"WIDTH\s+[\d.]+((?:\s+[\d.]+)+)", table)
    spacing[name] = max(nanometres(value) for row in rows for value in row.split())
layers = [name for name in spacing if re.fullmatch(r"M\d", name)]

# Read the die and the reserved M7 tracks
reserved = []
for line in open(reserved_list):
    words = line.split()
    if words[0] == "die":
        die = db.Box(*(nanometres(word) for word in words[1:5]))
    else:
        reserved.append(db.Box(*(nanometres(word) for word in words[1:5])))
print(f"abstract: die {microns(die.width())} x {microns(die.height())} um, {len(reserved)} reserved M7 tracks")

# Split the raw abstract at its obstructions, and collect the pin shapes by layer
lef = open(raw_lef).read()
head, separator, tail = lef.partition("\n  OBS\n")
if not separator:
    sys.exit("abstract: FAIL, the raw abstract has no OBS section")
pins = {}
for block in re.findall(r"^  PIN .*?^  END \S+", head, re.M | re.S):
    layer = None
    for line in block.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            pins.setdefault(layer, db.Region()).insert(db.Box(*(nanometres(word) for word in words[1:5])))

# Cover each routing layer, leaving the pins with their spacing and the reserved M7 tracks open
lines = ["  OBS"]
for layer in layers:
    blocked = db.Region(die)
    if layer in pins:
        blocked -= pins[layer].sized(spacing[layer])
    if layer == "M7":
        for track in reserved:
            blocked -= db.Region(db.Box(track.left - spacing[layer], die.bottom, track.right + spacing[layer], die.top))
    boxes = []
    for polygon in blocked.each_merged():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not piece.is_box():
                sys.exit(f"abstract: FAIL, a non-rectangular obstruction on {layer}")
            boxes.append(piece.bbox())
    lines.append(f"    LAYER {layer} ;")
    for box in sorted(boxes, key=lambda box: (box.bottom, box.left)):
        lines.append(f"      RECT {microns(box.left)} {microns(box.bottom)} {microns(box.right)} {microns(box.top)} ;")
    print(f"abstract: {layer} obstructed by {len(boxes)} rectangles, {blocked.area() / die.area():.1%} of the die")
lines.append("  END")
end = tail[tail.index("END twinberry_l0p"):]

with open(output, "w") as file:
    file.write("# Written by scripts/views/abstract.py from OpenROAD's write_abstract_lef\n")
    file.write(head.rstrip("\n") + "\n" + "\n".join(lines) + "\n" + end)
print(f"abstract: wrote {output}")
