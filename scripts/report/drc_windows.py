# Windows that sign-off's sampled drc check has drawn, over several of its runs
#
# usage: $PYTHON_EXE scripts/report/drc_windows.py [--report ROUTER.rpt] DIR ...
# Each DIR is a sign-off output folder (build/signoff/NAME). Its drc/window*.gds hold one window
# each, whole shapes that reach into it, so a window's extent is taken as that of its cuts (V1
# to V8), which are small; over a macro it can fall short of the window, which only makes the
# count below smaller. Windows are told apart by the centre of that extent to the micron.
# With a router report, it counts the reported places that lie in a drawn window, by layer,
# and lists the places that lie in none.
# This is a count for the records; sign-off's drc verdict is the check.

import glob
import os
import re
import sys
from collections import Counter

import pya


def extents(folder):
    found = []
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        sys.exit(f"drc_windows: FAIL, no drc/window*.gds in {folder}")
    for path in files:
        layout = pya.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = pya.DBox()
        for number in (21, 25, 35, 45, 55, 65, 75, 85):
            layer = layout.find_layer(number, 0)
            if layer is not None:
                box += top.dbbox_per_layer(layer)
        if box.empty():
            sys.exit(f"drc_windows: FAIL, no cut in {path}")
        found.append(box)
    return found


args = sys.argv[1:]
report = None
if "--report" in args:
    at = args.index("--report")
    report = args[at + 1]
    del args[at:at + 2]
if not args:
    sys.exit("drc_windows: FAIL, no sign-off output folder given")
boxes = []
seen = set()
for folder in args:
    found = extents(folder)
    centres = {(round(box.center().x), round(box.center().y)) for box in found}
    print(f"drc_windows: {folder}: {len(found)} windows, {len(centres - seen)} not drawn by the folders before it")
    seen |= centres
    boxes += found
print(f"drc_windows: {len(seen)} distinct windows over {len(args)} runs")
if report:
    text = open(report).read()
    places = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\w+)", text)
    if not places:
        sys.exit(f"drc_windows: FAIL, no violation read from {report}")
    inside, total = Counter(), Counter()
    outside = []
    for x0, y0, x1, y1, layer in places:
        point = pya.DPoint((float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2)
        total[layer] += 1
        drawn = any(box.contains(point) for box in boxes)
        inside[layer] += drawn
        if not drawn:
            outside.append(f"{layer} ({x0}, {y0}) - ({x1}, {y1})")
    for place in outside:
        print(f"drc_windows: not drawn: {place}")
    for layer in sorted(total):
        print(f"drc_windows: {layer}: {inside[layer]} of {total[layer]} reported places lie in a drawn window")
