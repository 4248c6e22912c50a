# Write timed output figures into a small timing model whose result is worked out by hand,
# then see the script refuse figures that miss a load, an output with no timed arc, and a
# model in other units

import os
import re
import subprocess
import sys
import tempfile

here = os.path.dirname(os.path.abspath(__file__))
script = os.path.join(here, "..", "..", "scripts", "views", "output_tables.py")
model = os.path.join(here, "model.lib")
figures = os.path.join(here, "figures.tsv")
failures = []


def run(model, figures, out):
    return subprocess.run([sys.executable, script, model, figures, out], capture_output=True, text=True)


def values(text, pin, table):
    body = re.search(r'pin\("' + re.escape(pin) + r'"\) \{(.*?)\n    \}', text, re.S).group(1)
    found = re.search(table + r'\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\);', body)
    return [float(value) for value in found.group(1).split(",")] if found else None


def refused(name, model, figures, words):
    result = run(model, figures, os.path.join(work, "refused.lib"))
    if result.returncode == 0 or words not in result.stdout + result.stderr:
        failures.append(f"{name}: exit {result.returncode}, {result.stdout}{result.stderr}")


with tempfile.TemporaryDirectory() as work:
    out = os.path.join(work, "out.lib")
    result = run(model, figures, out)
    if result.returncode != 0:
        failures.append(f"known input: exit {result.returncode}: {result.stdout}{result.stderr}")
    else:
        text = open(out).read()
        # long_out has 6 fF of its own, so its load of 4 fF lies on the line through the
        # timed 12 and 20 fF (130 and 150 ps: 2.5 ps/fF); its fall was never timed, so its
        # fall tables go. clock_out (2 fF) is timed at both loads; its fall delay from the
        # rising edge has no path, and goes with its transition.
        expected = {
            ("long_out", "cell_rise"): [110.0, 130.0, 150.0],
            ("long_out", "rise_transition"): [10.0, 30.0, 50.0],
            ("long_out", "cell_fall"): None,
            ("long_out", "fall_transition"): None,
            ("clock_out", "cell_rise"): [60.0, 70.0],
            ("clock_out", "rise_transition"): [12.0, 24.0],
            ("clock_out", "cell_fall"): None,
            ("clock_out", "fall_transition"): None,
        }
        for (pin, table), want in expected.items():
            got = values(text, pin, table)
            if want is None:
                if got is not None:
                    failures.append(f"{pin} {table}: {got}, expected no table")
            elif got is None or len(got) != len(want) or any(abs(a - b) > 1e-4 for a, b in zip(got, want)):
                failures.append(f"{pin} {table}: {got}, expected {want}")
        for what in ("left out: long_out cell_fall from clk (rise)", "left out: clock_out cell_fall from clk (rise)"):
            if what not in result.stdout:
                failures.append(f"not listed as {what}: {result.stdout}")
        if text.count("{") != text.count("}"):
            failures.append("the braces of the written model do not pair")

    # The early twin's library name
    result = subprocess.run([sys.executable, script, model, figures, out, "tiny_early"], capture_output=True, text=True)
    if result.returncode != 0 or "\nlibrary (tiny_early) {" not in open(out).read():
        failures.append(f"library name: exit {result.returncode}, {result.stdout}{result.stderr}")

    # Figures that miss the 20 fF load of long_out's rise
    lines = open(figures).read().splitlines()
    short = os.path.join(work, "short.tsv")
    open(short, "w").write("\n".join(line for line in lines if not line.startswith("delay\tlong_out\tclk\trise\trise\t20")) + "\n")
    refused("a missing load", model, short, "not timed at 1 of")

    # No timed arc at clock_out
    none = os.path.join(work, "none.tsv")
    open(none, "w").write("\n".join(line for line in lines if "clock_out" not in line) + "\n")
    refused("an output with no timed arc", model, none, "output clock_out: none of its arcs was timed")

    # A model in nanoseconds
    ns = os.path.join(work, "ns.lib")
    open(ns, "w").write(open(model).read().replace('"1ps"', '"1ns"'))
    refused("a model in ns", ns, figures, "time_unit")

for failure in failures:
    print(f"output_tables test: {failure}")
print(f"output_tables test: {'FAIL' if failures else 'PASS'} (known figures, a library name, a missing load, an output with no timed arc, a model in ns)")
sys.exit(1 if failures else 0)
