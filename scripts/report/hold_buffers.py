# Hold buffer classes from the sessions of scripts/report/hold_buffers.sh
#
# usage: $PYTHON_EXE scripts/report/hold_buffers.py WORK PARTS STAGE.odb ... FINAL.odb
# WORK holds the sessions' output, with the merged view's chains in PARTS sessions. The
# databases are given in flow order, the final one last, and a buffer counts to the first
# of them that holds its name.

import math
import os
import re
import sys
from collections import defaultdict

SIGNOFF = ["func_g6_slow", "func_g6_fast", "func_g5_slow", "func_g5_fast",
           "scan_shift_slow", "scan_shift_fast"]
FLOW_ONE = ["flow_slow", "flow_fast"]
CLASSES = ["replay SRAM inputs", "PIPE RX inputs", "scan shift paths (SI)", "scan_in ports",
           "two-corner view", "data ports in shift", "data ports, functional", "other",
           "untimed in the merged view"]
GROUP = "RX lane word to destriper data"
STAGES = {"4_cts": "tree", "5_1_grt": "global route", "5_route_pre_eco": "detailed route",
          "6_final": "ECO"}


def fail(text):
    sys.exit(f"hold_buffers: FAIL, {text}")


def read_names(path):
    if not os.path.exists(path):
        fail(f"no {path}")
    names = []
    count = None
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "NAME":
                names.append(fields[1])
            elif len(fields) == 2 and fields[0] == "COUNT":
                count = int(fields[1])
            else:
                fail(f"unparsed line in {path}: {line.rstrip()}")
    if count is None or count != len(names):
        fail(f"{path} is incomplete")
    return set(names)


def number(text):
    return math.inf if text == "INF" else float(text)


def read_session(path):
    if not os.path.exists(path):
        fail(f"no {path}")
    session = {"buffers": {}, "chains": {}, "means": {}, "registers": None, "done": None, "part": None}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                fail(f"empty line in {path}")
            kind = fields[0]
            if kind == "BUFFER" and len(fields) == 7:
                name, master, driver, area, slack, delay = fields[1:]
                session["buffers"][name] = {"master": master, "driver": driver, "area": float(area),
                                            "slack": number(slack), "delay": float(delay)}
            elif kind == "CHAIN" and len(fields) == 3 and fields[2] == "untimed":
                session["chains"][fields[1]] = None
            elif kind == "CHAIN" and len(fields) == 7:
                head, start, end, launch, capture, slack = fields[1:]
                session["chains"][head] = {"start": start, "end": end, "launch": launch,
                                           "capture": capture, "slack": number(slack)}
            elif kind == "REGISTERS" and len(fields) == 4 and fields[2] == "CLOCKED":
                session["registers"] = (int(fields[1]), int(fields[3]))
            elif kind == "REFERENCE" and len(fields) == 3:
                session["reference"] = fields[2]
            elif kind == "MEAN" and len(fields) == 4:
                session["means"][fields[2]] = float(fields[3])
            elif kind == "PART" and len(fields) == 7 and fields[3] == "HEADS" and fields[5] == "CHAINS":
                session["part"] = {"number": int(fields[1]), "of": int(fields[2]),
                                   "heads": int(fields[4]), "chains": int(fields[6])}
            elif kind == "DONE" and len(fields) == 2:
                session["done"] = int(fields[1])
            else:
                fail(f"unparsed line in {path}: {line.rstrip()}")
    if session["done"] is None or session["done"] != len(session["buffers"]):
        fail(f"{path} is incomplete")
    if session["registers"] is None:
        fail(f"{path} gives no register count")
    return session


def read_parts(work, parts):
    merged = None
    chains = {}
    for part in range(1, parts + 1):
        path = os.path.join(work, f"flow_both_{part}.txt")
        session = read_session(path)
        if session["part"] is None:
            fail(f"{path} gives no PART line")
        number, of, heads = session["part"]["number"], session["part"]["of"], session["part"]["heads"]
        traced = len(session["chains"])
        if (number, of) != (part, parts):
            fail(f"{path} is part {number} of {of}, not {part} of {parts}")
        expected = len(range(part, heads + 1, parts))
        if traced != expected or session["part"]["chains"] != expected:
            fail(f"{path} is short, {traced} of its {expected} chains traced")
        if merged is None:
            merged = session
        elif heads != merged["part"]["heads"]:
            fail(f"{path} counts {heads} chain heads, part 1 {merged['part']['heads']}")
        shared = chains.keys() & session["chains"].keys()
        if shared:
            fail(f"{path} traces {len(shared)} chains of an earlier part, {sorted(shared)[0]} first")
        chains.update(session["chains"])
        print(f"hold_buffers: part {part} of {parts}: {traced} of {heads} chains traced")
    merged["chains"] = chains
    return merged


def classify(chain, one_corner, both_slack, delays):
    if chain is None:
        return "untimed in the merged view"

    # Ends that pass without the chain one corner a session but fail in the merged view
    one_corner_pass = all(slack - delay >= 0 for slack, delay in zip(one_corner, delays))
    if one_corner_pass and both_slack - min(delays) < 0:
        return "two-corner view"
    start, end = chain["start"], chain["end"]
    clocks = chain["launch"] + " " + chain["capture"]
    if re.search(r"u_replay\..*u_macro/", end):
        return "replay SRAM inputs"
    if start.startswith("scan_in["):
        return "scan_in ports"
    if start.startswith("pipe_rx_"):
        return "PIPE RX inputs"
    if end.endswith("/SI"):
        return "scan shift paths (SI)"
    if "/" not in start or "/" not in end:
        return "data ports in shift" if "scan" in clocks else "data ports, functional"
    return "other"


def main():
    if len(sys.argv) < 4 or not sys.argv[2].isdigit() or int(sys.argv[2]) < 1:
        sys.exit("usage: hold_buffers.py WORK PARTS STAGE.odb ... FINAL.odb")
    work = sys.argv[1]
    parts = int(sys.argv[2])
    stems = [os.path.basename(path)[:-len(".odb")] for path in sys.argv[3:]]
    stage_names = [(stem, read_names(os.path.join(work, f"names_{stem}.txt"))) for stem in stems]
    final = stage_names[-1][1]

    sessions = {"flow_both": read_parts(work, parts)}
    sessions.update((name, read_session(os.path.join(work, f"{name}.txt"))) for name in FLOW_ONE + SIGNOFF)
    for name, session in sessions.items():
        if set(session["buffers"]) != final:
            fail(f"session {name} timed other buffers than the final database holds")
    merged = sessions["flow_both"]
    buffers = merged["buffers"]

    # Group the buffers into chains by their heads
    def head_of(name):
        seen = 0
        while buffers[name]["driver"] != "head":
            name = buffers[name]["driver"]
            seen += 1
            if seen > len(buffers):
                fail(f"chain through {name} loops")
        return name

    chains = defaultdict(list)
    for name in buffers:
        chains[head_of(name)].append(name)
    if set(chains) != set(merged["chains"]):
        fail("the merged session traced other chains than the buffers form")

    # Delay of the longest leg of a chain in one session
    def leg_delay(session, head):
        children = defaultdict(list)
        for name in chains[head]:
            children[buffers[name]["driver"]].append(name)
        def down(name):
            return session["buffers"][name]["delay"] + max((down(child) for child in children[name]), default=0.0)
        return down(head)

    rows = {label: defaultdict(float) for label in CLASSES + [GROUP]}
    lines = []
    for head, members in sorted(chains.items()):
        one_corner = [sessions[name]["buffers"][head]["slack"] for name in FLOW_ONE]
        delays = [leg_delay(sessions[name], head) for name in FLOW_ONE]
        chain = merged["chains"][head]
        label = classify(chain, one_corner, merged["buffers"][head]["slack"], delays)
        targets = [label]
        if label == "other" and re.search(r"u_rx_path\.g_lane\[\d+\]\.u_lane\.word\[", chain["start"]) \
                and "u_rx_path.u_destriper.data[" in chain["end"]:
            targets.append(GROUP)

        # Buffers that some sign-off mode times for hold, by mode
        checked = 0
        functional = 0
        for name in members:
            timed = [session for session in SIGNOFF if sessions[session]["buffers"][name]["slack"] != math.inf]
            if timed:
                checked += 1
            if any(not session.startswith("scan_shift") for session in timed):
                functional += 1

        # Buffers whose removal breaks hold in no sign-off session, smallest delays first
        removable = len(members)
        for session in SIGNOFF:
            slack = sessions[session]["buffers"][head]["slack"]
            if slack == math.inf:
                continue
            total = 0.0
            count = 0
            for delay in sorted(sessions[session]["buffers"][name]["delay"] for name in members):
                if total + delay > slack:
                    break
                total += delay
                count += 1
            removable = min(removable, count)

        for target in targets:
            row = rows[target]
            row["buffers"] += len(members)
            row["area"] += sum(buffers[name]["area"] for name in members)
            row["chains"] += 1
            for name in members:
                stage = next(stem for stem, names in stage_names if name in names)
                row[stage] += 1
            row["checked"] += checked
            row["functional"] += functional
            row["shift only"] += checked - functional
            row["unchecked"] += len(members) - checked
            row["removable"] += removable
        if chain is None:
            lines.append(f"{head}\t{len(members)}\t{label}\tuntimed")
        else:
            lines.append(f"{head}\t{len(members)}\t{label}\t{chain['start']}\t{chain['end']}\t"
                         f"{chain['launch']}\t{chain['capture']}\t{chain['slack']:.1f}\t{checked}\t{removable}")
    with open(os.path.join(work, "chains.tsv"), "w") as out:
        out.write("head\tbuffers\tclass\tstart\tend\tlaunch\tcapture\tmerged_slack_ps\tsignoff_checked\tremovable\n")
        out.write("\n".join(lines) + "\n")

    # Register counts and shift means of each session
    for name, session in sessions.items():
        total, clocked = session["registers"]
        means = " ".join(f"scan_clk mean {value:.1f} ps at {corner}" for corner, value in session["means"].items())
        if "reference" in session:
            means += f", nearest register {session['reference']}"
        print(f"hold_buffers: {name}: {clocked} of {total} register clock pins clocked {means}".rstrip())

    # Table
    stage_labels = [STAGES.get(stem, stem) for stem in stems]
    header = ["class", "chains", "buffers", "area (um2)"] + stage_labels + \
        ["sign-off checked", "in func", "shift only", "no sign-off check", "removable (est.)"]
    table = []
    total = defaultdict(float)
    for label in CLASSES + [GROUP]:
        row = rows[label]
        cells = [label if label != GROUP else f"  of other: {GROUP}", int(row["chains"]), int(row["buffers"]),
                 f"{row['area']:.1f}"] + [int(row[stem]) for stem in stems] + \
            [int(row["checked"]), int(row["functional"]), int(row["shift only"]), int(row["unchecked"]),
             int(row["removable"])]
        table.append(cells)
        if label != GROUP:
            for key, value in row.items():
                total[key] += value
    table.append(["total", int(total["chains"]), int(total["buffers"]), f"{total['area']:.1f}"] +
                 [int(total[stem]) for stem in stems] +
                 [int(total["checked"]), int(total["functional"]), int(total["shift only"]),
                  int(total["unchecked"]), int(total["removable"])])
    if int(total["buffers"]) != len(final):
        fail(f"the classes hold {int(total['buffers'])} buffers, the database {len(final)}")
    print("\t".join(header))
    for cells in table:
        print("\t".join(str(cell) for cell in cells))
    print(f"hold_buffers: {len(final)} hold buffers in {len(chains)} chains classed")


main()
