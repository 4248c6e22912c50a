# Add port wires to a two-output model whose figures are worked out by hand, then see the
# script refuse a net that is missing from the parasitics and a model in other units

import math
import os
import re
import subprocess
import sys
import tempfile

here = os.path.dirname(os.path.abspath(__file__))
script = os.path.join(here, "..", "..", "scripts", "views", "port_wires.py")
failures = []


def run(model, spef, out):
    return subprocess.run([sys.executable, script, model, spef, out], capture_output=True, text=True)


def values(text, pin, table):
    body = re.search(r'pin\("' + re.escape(pin) + r'"\) \{(.*?)\n    \}', text, re.S).group(1)
    found = re.search(table + r'\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\);', body)
    return [float(value) for value in found.group(1).split(",")]


with tempfile.TemporaryDirectory() as work:
    out = os.path.join(work, "out.lib")
    result = run(os.path.join(here, "model.lib"), os.path.join(here, "wire.spef"), out)
    if result.returncode != 0:
        failures.append(f"known input: exit {result.returncode}: {result.stdout}{result.stderr}")
    else:
        text = open(out).read()
        # long_out: 1000 ohm to a node, then 2000 ohm in parallel with 3000 ohm to the port, so
        # 2200 ohm from the driver; own wire 1 fF at 1000, 2 fF at 1600 and 1 fF at 2200 ohm
        # of transfer resistance, 6.4 ps; the pin's own 4 fF leaves 8 fF outside at 12 fF.
        added = math.log(2) * 2200 * 8e-3
        expected = {
            ("long_out", "cell_rise"): [100.0, 110.0 + added],
            ("long_out", "cell_fall"): [90.0, 100.0 + added],
            ("long_out", "rise_transition"): [math.hypot(10, math.log(9) * 6.4), math.hypot(20, math.log(9) * (6.4 + 17.6))],
            ("long_out", "fall_transition"): [math.hypot(10, math.log(9) * 6.4), math.hypot(20, math.log(9) * (6.4 + 17.6))],
            ("short_out", "cell_rise"): [50.0, 60.0],
            ("short_out", "rise_transition"): [10.0, 20.0],
        }
        for (pin, table), want in expected.items():
            got = values(text, pin, table)
            if any(abs(a - b) > 1e-4 for a, b in zip(got, want)) or len(got) != len(want):
                failures.append(f"{pin} {table}: {got}, expected {want}")

    # A net missing from the parasitics
    spef = os.path.join(work, "missing.spef")
    text = open(os.path.join(here, "wire.spef")).read()
    open(spef, "w").write(text[:text.index("*D_NET *2")])
    result = run(os.path.join(here, "model.lib"), spef, out)
    if result.returncode == 0 or "short_out has no net" not in result.stdout + result.stderr:
        failures.append(f"missing net: exit {result.returncode}, {result.stdout}{result.stderr}")

    # A model in nanoseconds
    model = os.path.join(work, "ns.lib")
    open(model, "w").write(open(os.path.join(here, "model.lib")).read().replace('"1ps"', '"1ns"'))
    result = run(model, os.path.join(here, "wire.spef"), out)
    if result.returncode == 0 or "time_unit" not in result.stdout + result.stderr:
        failures.append(f"model in ns: exit {result.returncode}, {result.stdout}{result.stderr}")

for failure in failures:
    print(f"port_wires test: {failure}")
print(f"port_wires test: {'FAIL' if failures else 'PASS'} (known figures, a missing net, a model in ns)")
sys.exit(1 if failures else 0)
