#!/usr/bin/env python3
"""Worst paths of a sign-off run as a reStructuredText table."""

import argparse
import re
import sys
from pathlib import Path


def paths_of(report):
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            raise ValueError(f"{report}: a path without start, end, group or slack:\n{block[:400]}")
        arrival = re.findall(r"^\s+(-?[0-9.]+)\s+data arrival time", block, re.M)
        required = re.findall(r"^\s+(-?[0-9.]+)\s+data required time", block, re.M)
        # Largest single step of the data path, between the launch clock pin and the endpoint
        steps = []
        launch_section = block.split("data arrival time")[0]
        seen_clock_pin = False
        for line in launch_section.splitlines():
            match = re.match(r"^\s+(?:\d+\s+)?(?:[0-9.]+\s+)?[0-9.]+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s*(\(\S+\))?", line)
            if not match:
                continue
            delay, _, pin, cell = match.groups()
            if pin.endswith("/CLK") or pin.endswith("/clk"):
                seen_clock_pin = True
                continue
            if seen_clock_pin:
                steps.append((float(delay), pin, cell or ""))
        largest = max(steps) if steps else (0.0, "-", "")
        paths.append({
            "start": start.group(1), "end": end.group(1), "group": group.group(1),
            "slack": float(slack.group(1)), "arrival": float(arrival[0]) if arrival else float("nan"),
            "required": float(required[0]) if required else float("nan"), "largest": largest,
        })
    if not paths:
        raise ValueError(f"{report}: no path found")
    return sorted(paths, key=lambda path: path["slack"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path, nargs="+", help="setup.rpt or hold.rpt of a sign-off run")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()
    try:
        for report in arguments.report:
            print(f"\n{report}\n")
            print(".. code-block:: text\n")
            print(f"   {'slack ps':>8}  {'group':<12} {'largest step':<34} start -> end")
            for path in paths_of(report)[:arguments.count]:
                delay, pin, cell = path["largest"]
                step = f"{delay * 1000:.0f} ps {cell.strip('()')}"
                print(f"   {path['slack'] * 1000:8.1f}  {path['group']:<12} {step:<34} {path['start']} -> {path['end']}")
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
