# Add each output port's wire to the clock-to-output arcs of a timing model
#
# write_timing_model builds an output's table from the arrival at the port at the block's own
# load and the driving cell's table: the wire from that cell to the port is in the table at no
# outside load, but its resistance in series with the outside load is not. On a long port net
# (the forwarded clocks' nets run 141 and 132 um) the model is then early by that term. This
# script reads each output net of the extracted parasitics and adds to every clock-to-output
# delay, at each load of the table, ln 2 times the net's driving-point resistance to the port
# times the outside load (the load beyond the pin's own capacitance, which the writer gives the
# net's wire); the transition tables get the wire's edge by the same first-order model:
# sqrt(cell transition^2 + (ln 9 * Elmore delay to the port)^2).
#
# usage: port_wires.py RAW_MODEL SPEF MODEL
# The figures it adds are printed, largest first. It fails on an output pin whose net is not in
# the parasitics, on a net whose port is not reached from its driver, and on an unread table.

import math
import re
import sys

raw_file, spef_file, out_file = sys.argv[1:4]


def fail(message):
    sys.exit(f"port_wires: FAIL, {message}")


# Read the output nets of the parasitics: name map, units, and each net whose *CONN has an
# output port
def read_spef(path):
    names = {}
    r_scale = c_scale = None
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]  # to fF
            elif line == "*NAME_MAP":
                section = "names"
            elif line.startswith("*D_NET"):
                section = "conn"
                net = {"ports": [], "driver": None, "cap": {}, "res": [], "nodes": set()}
                nets[line.split()[1]] = net
            elif line == "*CONN":
                section = "conn"
            elif line == "*CAP":
                section = "cap"
            elif line == "*RES":
                section = "res"
            elif line == "*END":
                section = None
            elif line.startswith("*PORTS") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                section = "header"
            elif section == "names":
                fields = line.split()
                if len(fields) != 2:
                    fail(f"unread name map line: {line}")
                names[fields[0]] = fields[1]
            elif section == "conn" and net is not None:
                fields = line.split()
                if fields[0] == "*P" and fields[2] == "O":
                    net["ports"].append(fields[1])
                elif fields[0] == "*I" and fields[2] == "O":
                    net["driver"] = fields[1]
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    net["cap"][fields[1]] = net["cap"].get(fields[1], 0.0) + float(fields[2])
                elif len(fields) == 4:
                    # A coupling capacitance counts to ground at the node of this net
                    net["cap"].setdefault(("pair", fields[1], fields[2]), 0.0)
                    net["cap"][("pair", fields[1], fields[2])] += float(fields[3])
                else:
                    fail(f"unread capacitance line: {line}")
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    fail(f"unread resistance line: {line}")
                net["res"].append((fields[1], fields[2], float(fields[3])))
    if r_scale is None or c_scale is None:
        fail(f"no *R_UNIT or *C_UNIT in {path}")
    wires = {}
    for key, net in nets.items():
        if not net["ports"]:
            continue
        nodes = set()
        for a, b, _ in net["res"]:
            nodes.update((a, b))
        grounded = {}
        for node, value in net["cap"].items():
            if isinstance(node, tuple):
                _, a, b = node
                own = a if a in nodes else b if b in nodes else None
                if own is None:
                    continue
                node = own
            grounded[node] = grounded.get(node, 0.0) + value * c_scale
        resistors = [(a, b, r * r_scale) for a, b, r in net["res"]]
        for port in net["ports"]:
            wires[unmap(port, names)] = (net["driver"], port, resistors, grounded)
    return wires


def unmap(name, names):
    if name is None:
        return None
    head, _, tail = name.partition(":")
    head = names.get(head, head)
    return f"{head}:{tail}" if tail else head


# Driving-point resistance from the driver to the port, and the Elmore delay to the port of the
# wire's own capacitance, by the conductance matrix with the driver's node grounded
def port_figures(driver, port, resistors, grounded):
    if driver is None:
        fail(f"the net of {port} has no driving pin")
    nodes = sorted({a for a, _, _ in resistors} | {b for _, b, _ in resistors})
    if not resistors:
        return 0.0, 0.0
    if port not in nodes:
        fail(f"the port {port} is on none of its net's resistors")
    source = driver
    if source not in nodes:
        fail(f"the driver {driver} of {port} is on none of its net's resistors")
    others = [node for node in nodes if node != source]
    index = {node: at for at, node in enumerate(others)}
    size = len(others)
    matrix = [[0.0] * size for _ in range(size)]
    for a, b, r in resistors:
        if r <= 0:
            fail(f"resistance {r} on the net of {port}")
        g = 1.0 / r
        for x, y in ((a, b), (b, a)):
            if x in index:
                matrix[index[x]][index[x]] += g
                if y in index:
                    matrix[index[x]][index[y]] -= g
    # Solve G v = e_port: v holds the transfer resistance from each node to the port
    column = [0.0] * size
    column[index[port]] = 1.0
    solution = solve(matrix, column, port)
    resistance = solution[index[port]]
    elmore = sum(solution[index[node]] * value for node, value in grounded.items() if node in index)
    return resistance, elmore


def solve(matrix, column, port):
    size = len(column)
    rows = [row[:] + [column[at]] for at, row in enumerate(matrix)]
    for pivot in range(size):
        best = max(range(pivot, size), key=lambda at: abs(rows[at][pivot]))
        if abs(rows[best][pivot]) < 1e-15:
            fail(f"the port {port} is not reached from its driver")
        rows[pivot], rows[best] = rows[best], rows[pivot]
        for at in range(pivot + 1, size):
            factor = rows[at][pivot] / rows[pivot][pivot]
            if factor:
                for k in range(pivot, size + 1):
                    rows[at][k] -= factor * rows[pivot][k]
    values = [0.0] * size
    for at in range(size - 1, -1, -1):
        values[at] = (rows[at][size] - sum(rows[at][k] * values[k] for k in range(at + 1, size))) / rows[at][at]
    return values


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def main():
    text = open(raw_file).read()
    for unit, expected in (("time_unit", '"1ps"'), ("capacitive_load_unit", "(1,fF)")):
        found = re.search(unit + r"\s*:?\s*([^;]+);", text)
        if not found or found.group(1).replace(" ", "") != expected:
            fail(f"{raw_file}: {unit} is not {expected}")
    wires = read_spef(spef_file)
    figures = []
    out = []
    at = 0
    # Each output pin's block, up to its closing brace at four spaces
    for match in re.finditer(r'(    pin\("([^"]+)"\) \{)(.*?)(\n    \})', text, re.S):
        out.append(text[at:match.start()])
        at = match.end()
        name, body = match.group(2), match.group(3)
        if not re.search(r"\n      direction : output;", body):
            out.append(match.group(0))
            continue
        own = re.search(r"\n      capacitance : ([\d.]+);", body)
        if name not in wires:
            fail(f"output {name} has no net in {spef_file}")
        resistance, elmore = port_figures(*wires[name])
        own = float(own.group(1)) if own else 0.0

        def table(found):
            kind, head, index, values = found.group(1), found.group(2), found.group(3), found.group(4)
            loads, delays = numbers(index), numbers(values)
            if len(loads) != len(delays):
                fail(f"{name}: a two-dimensional or unread {kind} table")
            new = []
            for load, value in zip(loads, delays):
                # The term is linear in the load, also below the pin's own capacitance (loads
                # that cannot occur), so that interpolation between the indices stays exact
                outside = load - own
                if kind.startswith("cell_"):
                    new.append(value + math.log(2) * resistance * outside * 1e-3)
                else:
                    edge = math.log(9) * max(elmore + resistance * outside, 0.0) * 1e-3
                    new.append(math.sqrt(value * value + edge * edge))
            return f'{kind}({head}) {{\n          index_1("{index}");\n          values("{",".join(f"{v:.5f}" for v in new)}");'

        count = len(re.findall(r"(cell_rise|cell_fall|rise_transition|fall_transition)\(", body))
        body, done = re.subn(r'(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{\s*'
                             r'index_1\("([^"]*)"\);\s*values\("([^"]*)"\);', table, body)
        if done != count:
            fail(f"{name}: {count - done} of {count} tables unread")
        figures.append((math.log(2) * resistance * 1e-3, resistance, elmore * 1e-3, name))
        out.append(match.group(1) + body + match.group(4))
    out.append(text[at:])
    if not figures:
        fail(f"no output pin in {raw_file}")
    result = "".join(out)
    result = result.replace("library (", f"/* Output arcs with each port wire's resistance added by scripts/views/port_wires.py */\nlibrary (", 1)
    open(out_file, "w").write(result)
    figures.sort(reverse=True)
    print(f"port_wires: {len(figures)} outputs; delay added per fF of outside load, driving-point resistance, "
          f"Elmore delay of the wire's own capacitance:")
    for per_ff, resistance, elmore, name in figures[:12]:
        print(f"  {name:<28} {per_ff:6.3f} ps/fF  {resistance:8.1f} ohm  {elmore:6.2f} ps")


main()
