# Timing model and its early twin against flat timing
#
# usage: compare_model.py MODEL FLAT_FIGURES MODE CORNER LOAD EARLY_MODEL
# The model gives setup, hold and the latest clock-to-output delays, the early twin the
# earliest; flat_ports.tcl writes the flat figures.

import re
import sys
from bisect import bisect_left

model_file, flat_file, mode, corner, load, early_file = sys.argv[1:7]
load = float(load)

# Judge setup, hold and the latest and earliest output to 2 ps, a fifth of the 10 ps hold
# uncertainty that the constraints give every clock, so that a model error stays well inside
# the margin a top level keeps for its own clock skew.
tolerance = 2.0


def interpolate(index, values, x):
    if len(values) == 1:
        return values[0]
    at = min(max(bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (x - x0) / (x1 - x0)


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


# Read a model's arcs: setup and hold by data edge, clock-to-output at the load
def read_model(path):
    model = {}
    transitions = {}
    combinational = 0
    text = open(path).read()
    for pin, body in re.findall(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        # Read each output's table at the load plus the pin's own capacitance, as STA does. The
        # writer gives the pin the capacitance of the block's net and indexes the table by the
        # total load.
        own = re.search(r"\n      capacitance : ([\d.]+);", body)
        pin_load = load + (float(own.group(1)) if own else 0.0)
        for arc in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type : (\w+);", arc).group(1)
            related = re.search(r'related_pin : "([^"]+)";', arc)
            if kind == "combinational":
                combinational += 1
                continue
            if not related:
                continue
            clock = related.group(1)
            tables = {name: (numbers(index), numbers(values)) for name, index, values in
                      re.findall(r"(\w+)\([^)]*\) \{\s*(?:index_1\(([^)]*)\);)?\s*values\(([^)]*)\);", arc)}
            check = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
            edge = re.fullmatch(r"(rising|falling)_edge", kind)
            if check:
                clock_edge = "rise" if check.group(2) == "rising" else "fall"
                for data_edge in ("rise", "fall"):
                    index, values = tables[f"{data_edge}_constraint"]
                    model[(check.group(1), pin, clock, clock_edge, data_edge)] = interpolate(index, values, 0.0)
            elif edge:
                clock_edge = "rise" if edge.group(1) == "rising" else "fall"
                # A forwarded clock's arc has no table for the edge that no path gives
                for data_edge in ("rise", "fall"):
                    if f"cell_{data_edge}" not in tables:
                        continue
                    index, values = tables[f"cell_{data_edge}"]
                    model[("output", pin, clock, clock_edge, data_edge)] = interpolate(index, values, pin_load)
                    # The latest transition of the pin's arcs, shown beside flat timing's
                    index, values = tables[f"{data_edge}_transition"]
                    key = ("transition", pin, data_edge)
                    transitions[key] = max(transitions.get(key, 0.0), interpolate(index, values, pin_load))
    return model, transitions, combinational


model, transitions, combinational = read_model(model_file)
# The early twin's clock-to-output delays and transitions, which stand for the earliest
early_model, early_transitions = read_model(early_file)[:2]
early = {key: value for key, value in early_model.items() if key[0] == "output"}
transitions.update({("transition_min",) + key[1:]: value for key, value in early_transitions.items()})
if not early:
    sys.exit(f"model {mode} {corner}: FAIL, no clock-to-output arc in {early_file}")

# Read the flat figures, with the constraints' derates and without them
flat = {"derated": {}, "plain": {}}
flat_transitions = {}
estimates = set()
bounded = set()
for line in open(flat_file):
    kind, port, clock, clock_edge, edge, derates, value, estimate = line.split()
    if kind in ("transition", "transition_min"):
        flat_transitions[(kind, port, edge)] = float(value)
        continue
    if kind == "bounded":
        bounded.add(port)
        continue
    flat[derates][(kind, port, clock, clock_edge, edge)] = float(value)
    if estimate == "1" and corner != "typ":
        estimates.add((kind, port, clock, clock_edge, edge))
if not flat["plain"] or not flat["derated"]:
    sys.exit(f"model {mode} {corner}: FAIL, no flat figures in {flat_file}")


# Optimism of the model against flat timing: positive where the model promises more than the
# netlist gives (less setup or hold, an earlier latest or a later earliest output)
def optimism(kind, model_value, flat_value):
    return model_value - flat_value if kind == "output_min" else flat_value - model_value


rows = {}
compared = set()
beyond = []
for key, value in flat["plain"].items():
    kind = key[0]
    model_key = ("output",) + key[1:] if kind.startswith("output") else key
    source = early if kind == "output_min" else model
    if model_key not in source:
        continue
    if kind != "output_min":
        compared.add(model_key)
    row = rows.setdefault((kind, key[2]), {"arcs": 0, "estimates": 0, "over": 0, "plain": None, "derated": None})
    row["arcs"] += 1
    row["estimates"] += key in estimates
    for derates in ("plain", "derated"):
        if key not in flat[derates]:
            continue
        gap = optimism(kind, source[model_key], flat[derates][key])
        if derates == "plain" and abs(gap) > tolerance:
            row["over"] += 1
            beyond.append((abs(gap), gap, kind, key[2], f"{key[1]} ({key[3]} clock, {key[4]} data)"))
        if row[derates] is None or abs(gap) > abs(row[derates][0]):
            row[derates] = (gap, f"{key[1]} ({key[4]}){' est' if key in estimates else ''}")

# Arcs on one side only, apart from two known kinds: the resets' recovery and removal, which
# the constraints bound by set_max_delay instead, and the opposite edges of a clock output
flat_only = [key for key in flat["plain"]
             if (("output",) + key[1:] if key[0].startswith("output") else key) not in (early if key[0] == "output_min" else model)]
model_only = []
not_compared = []
for key in model:
    if key in compared:
        continue
    kind, port, clock, clock_edge, edge = key
    if kind in ("setup", "hold") and port in bounded:
        not_compared.append(key)
    elif kind == "output" and any(other[1] == port and other[2] == clock for other in compared):
        not_compared.append(key)
    else:
        model_only.append(key)

# Print the table of the mode and corner
print(f"model {mode} {corner}: {len(compared)} arcs compared, {combinational} combinational and "
      f"{len(not_compared)} reset or clock-output arcs not compared")
print(f"  {'figure':<11}{'clock':<9}{'arcs':>6}{'SRAM':>6}{'over':>6}   {'model optimism, no derates':<44}{'with the derates':<40}")
failed = False
for (kind, clock), row in sorted(rows.items()):
    cells = []
    for derates in ("plain", "derated"):
        gap, where = row[derates] if row[derates] else (0.0, "-")
        bad = derates == "plain" and abs(gap) > tolerance
        failed |= bad
        cells.append(f"{gap:7.1f} ps{' !' if bad else '  '} {where}")
    over = row["over"]
    print(f"  {kind:<11}{clock:<9}{row['arcs']:>6}{row['estimates']:>6}{over:>6}   {cells[0]:<44}{cells[1]:<40}".rstrip())
if estimates:
    print(f"  SRAM: arcs whose worst path passes an SRAM, which has a typical view only, so they are estimates at {corner};"
          f" over: arcs beyond {tolerance} ps")
for _, gap, kind, clock, where in sorted(beyond, reverse=True)[:10]:
    print(f"  beyond {tolerance} ps: {kind} {clock} {where} {gap:.1f} ps")
if len(beyond) > 10:
    print(f"  beyond {tolerance} ps: {len(beyond) - 10} more")
for key in flat_only[:5]:
    print(f"  in flat timing only: {' '.join(key)}")
for key in model_only[:5]:
    print(f"  in the model only: {' '.join(key)}")
# Transitions at the output pins, the model's and the twin's against flat timing's latest and
# earliest at the same load: shown, not judged
for kind, name in (("transition", "model"), ("transition_min", "early twin")):
    gaps = []
    for key, value in flat_transitions.items():
        if key[0] == kind and key in transitions:
            gaps.append((value - transitions[key], f"{key[1]} ({key[2]})", value, transitions[key]))
    sides = {key for key in flat_transitions if key[0] == kind} ^ {key for key in transitions if key[0] == kind}
    if not gaps:
        print(f"  no {name} transition at an output pin matches flat timing's in {flat_file}")
        failed = True
        continue
    low, high = min(gaps), max(gaps)
    print(f"  {name} transition at the output pins ({len(gaps)} compared, {len(sides)} on one side only;"
          f" shown, not judged): up to {high[0]:.1f} ps faster than flat timing at {high[1]}"
          f" ({high[3]:.1f} against {high[2]:.1f} ps)"
          + (f", up to {-low[0]:.1f} ps slower at {low[1]} ({low[3]:.1f} against {low[2]:.1f} ps)" if low[0] < 0
             else ", never slower"))
if flat_only or model_only:
    print(f"  {len(flat_only)} arcs in flat timing only, {len(model_only)} in the model only")
    failed = True
print(f"model {mode} {corner}: {'FAIL' if failed else 'PASS'} (setup, hold, the latest output and, from the early twin,"
      f" the earliest output within {tolerance} ps of flat timing without derates; the derates and the transitions are"
      " shown, not judged)")
sys.exit(1 if failed else 0)
