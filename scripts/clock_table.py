#!/usr/bin/env python3
"""Clock table of the flat rtmr_top at SS and FF, from the clock report's sinks.csv and crossings.csv."""

import argparse
import math
import re
import sys
from pathlib import Path

INSERTION_LIMIT = {"clk_core": 595.0, "clk_half": 714.0, "clk_quarter": 714.0}
SKEW_LIMIT = 100.0
CROSSING_LIMIT = 60.0
CLOCKS = ("clk_core", "clk_half", "clk_quarter")
DIVIDED = ("clk_half", "clk_quarter")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")

SINK_FIELDS = ["pin", "group", "clock", "early_ps", "late_ps", "nominal_ps"]
CROSSING_FIELDS = ["launch", "launch_clock", "capture", "capture_clock", "skew_ps", "nominal_ps",
                   "unshared_ps", "shared_to"]

LANE_CLASSES = ("RX gearbox", "TX gearbox", "registers", "capture", "other")
TOP_CLASSES = (
    ("regfile", re.compile(r"^u_regfile[./]")),
    ("history", re.compile(r"^(gen_history\[\d+\]\.)?u_history[./]")),
    ("sideband", re.compile(r"^(gen_engine\[\d+\]\.u_engine|gen_buffer\[\d+\]\.u_buffer)[./]")),
    ("bonding", re.compile(r"^u_bond\d*[./]")),
)


class InputError(Exception):
    pass


def group_of(pin):
    match = re.match(r"^(u_lane\d+)/", pin)
    return match.group(1) if match else "top"


def read_table(path, fields, numbers):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise InputError(f"{path} is empty")
    if lines[0] != ",".join(fields):
        raise InputError(f"{path}: header is not {','.join(fields)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        values = line.split(",")
        if len(values) != len(fields) or "" in values:
            raise InputError(f"{path}, line {number}: cannot parse: {line}")
        row = dict(zip(fields, values))
        for name in numbers:
            try:
                row[name] = float(row[name])
            except ValueError:
                row[name] = math.nan
            if not math.isfinite(row[name]):
                raise InputError(f"{path}, line {number}: {name} is not a number: {line}")
        rows.append(row)
    if not rows:
        raise InputError(f"{path} has no rows")
    return rows


def read_sinks(folder):
    path = folder / "sinks.csv"
    rows = read_table(path, SINK_FIELDS, ("early_ps", "late_ps", "nominal_ps"))
    sinks = {clock: [] for clock in CLOCKS}
    seen = {}
    for number, row in enumerate(rows, 2):
        if row["clock"] not in CLOCKS:
            raise InputError(f"{path}, line {number}: unknown clock {row['clock']}")
        if row["group"] != group_of(row["pin"]) or row["group"] not in LANES + ("top",):
            raise InputError(f"{path}, line {number}: group {row['group']} does not fit {row['pin']}")
        # Older reports list each SRAM clock pin twice with equal figures, so an exact repeat
        # is dropped and only a differing one is an error.
        key = (row["pin"], row["clock"])
        if key in seen:
            if seen[key] != row:
                raise InputError(f"{path}, line {number}: {row['pin']} on {row['clock']} is listed twice")
            continue
        seen[key] = row
        sinks[row["clock"]].append(row)
    for clock in CLOCKS:
        if not sinks[clock]:
            raise InputError(f"{path}: {clock} reaches no sink")
    return sinks, seen


# Crossing classes
# A crossing with both ends in one lane is classed by its end on the divided clock. Any other
# crossing is classed by its end in the top, the divided end when both ends are there.
def classify(row):
    if row["launch_clock"] == "clk_core" and row["capture_clock"] in DIVIDED:
        core, divided, divided_clock = row["launch"], row["capture"], row["capture_clock"]
    elif row["capture_clock"] == "clk_core" and row["launch_clock"] in DIVIDED:
        core, divided, divided_clock = row["capture"], row["launch"], row["launch_clock"]
    else:
        return None
    core_group, divided_group = group_of(core), group_of(divided)
    if core_group != "top" and divided_group != "top":
        if core_group != divided_group:
            return None
        inside = divided[len(divided_group) + 1:]
        if row["launch_clock"] == "clk_quarter" and re.match(r"^u_(up|dn)/u_rx/", inside):
            return divided_group, "RX gearbox"
        if row["capture_clock"] == "clk_quarter" and re.match(r"^u_(up|dn)/u_tx/", inside):
            return divided_group, "TX gearbox"
        if divided_clock == "clk_half" and inside.startswith("u_regs/"):
            return divided_group, "registers"
        if divided_clock == "clk_half" and inside.startswith("u_capture/"):
            return divided_group, "capture"
        return divided_group, "other"
    deciding = divided if divided_group == "top" else core
    for key, pattern in TOP_CLASSES:
        if pattern.match(deciding):
            return "top", key
    return "top", "other"


def read_crossings(folder, sink_keys):
    path = folder / "crossings.csv"
    rows = read_table(path, CROSSING_FIELDS, ("skew_ps", "nominal_ps", "unshared_ps"))
    classes = {}
    for number, row in enumerate(rows, 2):
        for pin, clock in ((row["launch"], row["launch_clock"]), (row["capture"], row["capture_clock"])):
            if (pin, clock) not in sink_keys:
                raise InputError(f"{path}, line {number}: {pin} on {clock} is not in sinks.csv")
        found = classify(row)
        if found is None:
            raise InputError(f"{path}, line {number}: cannot classify {row['launch']} ({row['launch_clock']}) "
                             f"-> {row['capture']} ({row['capture_clock']})")
        classes.setdefault(found, []).append(row)
    return classes


def class_names():
    for lane in LANES:
        for key in LANE_CLASSES:
            yield (lane, key), f"{lane} {key}"
    for key, _ in TOP_CLASSES:
        yield ("top", key), f"top {key}"
    yield ("top", "other"), "top other"


def outcome(figure, limit):
    return "pass" if figure <= limit else "FAIL"


def simple_table(header, rows):
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    text = [border, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in rows]
    return "\n".join(text + [border])


def heading(title, underline):
    return f"{title}\n{underline * len(title)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, type=Path, help="clock report folder of the SS corner")
    parser.add_argument("--fast", required=True, type=Path, help="clock report folder of the FF corner")
    parser.add_argument("--out", type=Path, help="write the table here instead of to stdout")
    args = parser.parse_args()

    corners = (("SS", args.slow), ("FF", args.fast))
    data = {}
    try:
        for corner, folder in corners:
            sinks, sink_keys = read_sinks(folder)
            data[corner] = sinks, read_crossings(folder, sink_keys)
    except InputError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        print("CLOCK TABLE FAIL", file=sys.stderr)
        return 2

    misses = []
    fmt = "{:.1f}".format

    # Insertion
    rows = []
    for clock in CLOCKS:
        limit = INSERTION_LIMIT[clock]
        for corner, _ in corners:
            members = data[corner][0][clock]
            earliest = min(row["early_ps"] for row in members)
            latest = max(row["late_ps"] for row in members)
            mean = sum(row["nominal_ps"] for row in members) / len(members)
            rows.append([clock, corner, str(len(members)), fmt(earliest), fmt(mean), fmt(latest),
                         f"{limit:.0f}", fmt(limit - latest), outcome(latest, limit)])
            if latest > limit:
                misses.append(f"{clock} insertion {latest:.1f} ps at {corner}, over {limit:.0f} ps")
    insertion = simple_table(["clock", "corner", "sinks", "earliest", "mean", "latest", "limit", "margin",
                              "result"], rows)

    # Skew within each domain
    rows = []
    for clock in CLOCKS:
        for corner, _ in corners:
            nominals = [row["nominal_ps"] for row in data[corner][0][clock]]
            skew = max(nominals) - min(nominals)
            rows.append([clock, corner, fmt(skew), f"{SKEW_LIMIT:.0f}", fmt(SKEW_LIMIT - skew),
                         outcome(skew, SKEW_LIMIT)])
            if skew > SKEW_LIMIT:
                misses.append(f"{clock} skew {skew:.1f} ps at {corner}, over {SKEW_LIMIT:.0f} ps")
    skews = simple_table(["clock", "corner", "skew", "limit", "margin", "result"], rows)

    # Crossings per class
    rows = []
    for key, name in class_names():
        for corner, _ in corners:
            members = data[corner][1].get(key, [])
            if not members:
                rows.append([name, corner, "0", "", "", "", "", ""])
                continue
            worst = max(members, key=lambda row: row["skew_ps"])
            skew = worst["skew_ps"]
            over = sum(row["skew_ps"] > CROSSING_LIMIT for row in members)
            rows.append([name, corner, str(len(members)), fmt(skew), fmt(CROSSING_LIMIT - skew),
                         outcome(skew, CROSSING_LIMIT), f"``{worst['launch']}``", f"``{worst['capture']}``"])
            if over:
                misses.append(f"{name} crossings at {corner}: worst {skew:.1f} ps, {over} of {len(members)} "
                              f"over {CROSSING_LIMIT:.0f} ps")
    crossings = simple_table(["class", "corner", "pairs", "skew", "margin", "result", "launch", "capture"], rows)

    classes = simple_table(["class", "decided by the end in", "clocks"], [
        ["RX gearbox", "``u_up/u_rx``, ``u_dn/u_rx``", "clk_quarter to clk_core"],
        ["TX gearbox", "``u_up/u_tx``, ``u_dn/u_tx``", "clk_core to clk_quarter"],
        ["registers", "``u_regs``", "clk_half and clk_core"],
        ["capture", "``u_capture``", "clk_half and clk_core"],
        ["other", "the rest of the lane", "any"],
        ["top regfile", "``u_regfile``", "any"],
        ["top history", "``gen_history[k].u_history``", "any"],
        ["top sideband", "``gen_engine[k].u_engine``, ``gen_buffer[k].u_buffer``", "any"],
        ["top bonding", "``u_bond0``, ``u_bond1``", "any"],
        ["top other", "the rest of the top", "any"],
    ])

    if misses:
        verdict = "These figures miss their limits:\n\n" + "\n".join(f"- {miss}" for miss in misses)
    else:
        verdict = "Every figure meets its limit at both corners."

    text = f"""{heading("Clock tree figures of the flat rtmr_top", "=")}

The figures are taken from the clock report of the flat rtmr_top, with the four
lanes and the top timed together, at the SS and FF corners. All times are in ps
from the clk_core port, and a margin is the limit minus the figure it applies to.

{heading("Insertion delay", "-")}

Earliest is the smallest early arrival at a sink of the clock, latest the largest
late arrival, and mean the mean of the nominal arrivals (midway between early and
late). The limit applies to the latest arrival.

{insertion}

{heading("Skew within each domain", "-")}

The skew is the spread of the nominal arrivals over every sink of the clock, in
the lanes and the top together.

{skews}

{heading("Crossings between clk_core and the divided clocks", "-")}

The skew of a crossing is the nominal skew of its two sinks plus 5% of the clock
path below the last pin the two share, on each side. A crossing with both ends in
one lane is classed by its end on the divided clock. Any other crossing is classed
by its end in the top, which is again the divided end when both ends are there.

{classes}

Each row below gives the worst pair of its class at one corner, with the
launching and capturing clock pins that set it.

{crossings}

{heading("Result", "-")}

{verdict}
"""
    if args.out:
        args.out.write_text(text)
    else:
        sys.stdout.write(text)

    for miss in misses:
        print(f"FAIL: {miss}", file=sys.stderr)
    print("CLOCK TABLE FAIL" if misses else "CLOCK TABLE PASS", file=sys.stderr)
    return 1 if misses else 0


sys.exit(main())
