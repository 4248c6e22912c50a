# Write the outputs' timing, taken at each load of their tables, into a timing model
#
# write_timing_model builds an output's table from the arrival at the pin at the block's own
# load and the driving cell's table, so the wire from the driver to the pin is in the table at
# no outside load only: its resistance in series with the outside load is left out, and the
# transition is the driver's alone. write_model.tcl therefore times every output again at each
# load of its table (the table's load less the pin's own capacitance outside the pin), with the
# block's parasitics, and this script puts those figures into the tables: the delay of each
# clock-to-output arc by clock, clock edge and data edge, and the transition at the pin.
# A table load below the pin's own capacitance cannot occur; it is extended along the line
# through the first two loads that were timed, so that the table stays monotonic there.
#
# usage: output_tables.py RAW_MODEL FIGURES MODEL [LIBRARY]
# With the latest figures it writes the model; with the earliest, and the early twin's
# LIBRARY name, the early twin.
# It fails on an unread line or table, on an arc timed at some of its loads but not all, and
# on an output that has arcs but none of them timed. An arc or a delay table with no path
# behind it (the forwarded clocks' opposite edges, for which the writer gives figures that the
# netlist has no path for) is left out, a delay table with its transition table, and each is
# listed.

import os
import re
import sys

raw_file, figures_file, out_file = sys.argv[1:4]
library = sys.argv[4] if len(sys.argv) > 4 else None


def fail(message):
    sys.exit(f"output_tables: FAIL, {message}")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


# Read the figures: delays by pin, clock, clock edge, data edge; transitions by pin and edge
delays = {}
transitions = {}
for number, line in enumerate(open(figures_file), 1):
    fields = line.split()
    if len(fields) != 7:
        fail(f"{figures_file} line {number} unread: {line.strip()}")
    kind, pin, clock, clock_edge, edge, load, value = fields
    try:
        load, value = float(load), float(value)
    except ValueError:
        fail(f"{figures_file} line {number} unread: {line.strip()}")
    if kind == "delay":
        delays.setdefault((pin, clock, clock_edge, edge), {})[round(load, 4)] = value
    elif kind == "transition":
        transitions.setdefault((pin, edge), {})[round(load, 4)] = value
    else:
        fail(f"{figures_file} line {number} unread: {line.strip()}")
if not delays or not transitions:
    fail(f"no figures in {figures_file}")


def fill(index, own, timed, what):
    # The figures at each load of the table, and below the pin's own capacitance the line
    # through the first two that were timed
    reached = [load for load in index if load >= own]
    missing = [load for load in reached if round(load, 4) not in timed]
    if missing:
        fail(f"{what}: not timed at {len(missing)} of the table's {len(reached)} loads from {own} fF")
    if len(reached) < 2:
        fail(f"{what}: fewer than two of the table's loads lie above the pin's {own} fF")
    (x0, x1) = reached[:2]
    y0, y1 = timed[round(x0, 4)], timed[round(x1, 4)]
    return [timed[round(load, 4)] if load >= own else y0 + (y1 - y0) * (load - x0) / (x1 - x0) for load in index]


text = open(raw_file).read()
for unit, expected in (("time_unit", '"1ps"'), ("capacitive_load_unit", "(1,fF)")):
    found = re.search(unit + r"\s*:?\s*([^;]+);", text)
    if not found or found.group(1).replace(" ", "") != expected:
        fail(f"{raw_file}: {unit} is not {expected}")

out = []
at = 0
rewritten = outputs = 0
used = set()
untimed = []
constant = []
for match in re.finditer(r'(    pin\("([^"]+)"\) \{)(.*?)(\n    \})', text, re.S):
    out.append(text[at:match.start()])
    at = match.end()
    pin, body = match.group(2), match.group(3)
    if not re.search(r"\n      direction : output;", body):
        out.append(match.group(0))
        continue
    outputs += 1
    if "timing()" not in body:
        # An output with no arc, such as one tied to a constant
        constant.append(pin)
        out.append(match.group(0))
        continue
    own = re.search(r"\n      capacitance : ([-\d.e]+);", body)
    if not own:
        fail(f"output {pin} has no capacitance")
    own = float(own.group(1))
    timed_here = 0
    pieces = []
    arc_at = 0
    for arc in re.finditer(r"(      timing\(\) \{)(.*?)(\n      \})", body, re.S):
        pieces.append(body[arc_at:arc.start()])
        arc_at = arc.end()
        arc_body = arc.group(2)
        related = re.search(r'related_pin : "([^"]+)";', arc_body)
        kind = re.search(r"timing_type : (\w+);", arc_body)
        edge = re.fullmatch(r"(rising|falling)_edge", kind.group(1)) if kind else None
        if not related or not edge:
            pieces.append(arc.group(0))
            continue
        clock_edge = "rise" if edge.group(1) == "rising" else "fall"
        keys = {data_edge: (pin, related.group(1), clock_edge, data_edge) for data_edge in ("rise", "fall")}
        if not any(key in delays for key in keys.values()):
            # No path from this clock edge at all: the arc goes
            untimed.append(f"{pin} arc from {related.group(1)} ({clock_edge})")
            continue

        def table(found):
            name, template, index = found.group(1), found.group(2), found.group(3)
            loads = numbers(index)
            if name.startswith("cell_"):
                key = keys[name[5:]]
                if key not in delays:
                    # No path gives this data edge from this clock edge (a clock output's
                    # opposite edge), so the table goes, and its transition table with it
                    untimed.append(f"{pin} {name} from {related.group(1)} ({clock_edge})")
                    return ""
                used.add(key)
                values = fill(loads, own, delays[key], f"{pin} {name} from {related.group(1)} ({clock_edge})")
            else:
                if keys[name.split("_")[0]] not in delays:
                    return ""
                key = (pin, name.split("_")[0])
                if key not in transitions:
                    fail(f"{pin}: no {key[1]} transition timed")
                values = fill(loads, own, transitions[key], f"{pin} {name}")
            return (f'\n        {name}({template}) {{\n          index_1("{index}");\n'
                    f'          values("{",".join(f"{value:.5f}" for value in values)}");\n        }}')

        expected = len(re.findall(r"(cell_rise|cell_fall|rise_transition|fall_transition)\(", arc_body))
        arc_body, done = re.subn(r'\n\s*(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{\s*'
                                 r'index_1\("([^"]*)"\);\s*values\("([^"]*)"\);\s*\}', table, arc_body)
        if done != expected or done != 4:
            fail(f"{pin}: {done} of {expected} tables of an arc from {related.group(1)} read, 4 expected")
        pieces.append(arc.group(1) + arc_body + arc.group(3))
        rewritten += 1
        timed_here += 1
    pieces.append(body[arc_at:])
    if not timed_here:
        fail(f"output {pin}: none of its arcs was timed")
    out.append(match.group(1) + "".join(pieces) + match.group(4))
out.append(text[at:])
unused = set(delays) - used
if unused:
    fail(f"{len(unused)} timed arcs are not in the model, such as {' '.join(sorted(unused)[0])}")
if not outputs:
    fail(f"no output pin in {raw_file}")

result = "".join(out)
if library:
    result, renamed = re.subn(r"^library \(\w+\)", f"library ({library})", result, count=1, flags=re.M)
    if not renamed:
        fail(f"no library name in {raw_file}")
result = result.replace("library (", f"/* Output tables from {os.path.basename(figures_file)}, timed at each load by "
                              "scripts/views/write_model.tcl and written by scripts/views/output_tables.py */\nlibrary (", 1)
open(out_file, "w").write(result)
print(f"output_tables: {outputs} outputs, {rewritten} arcs written from the timed figures, "
      f"{len(untimed)} arcs or delay tables with no path left out, "
      f"{len(constant)} outputs without arcs")
for what in untimed:
    print(f"  left out: {what}")
