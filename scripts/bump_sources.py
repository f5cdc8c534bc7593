#!/usr/bin/env python3
"""Write the top's IR sources into signoff/rtmr_top.common.toml.

The power grid stage lists each bump's feed points in reports/4_pdn_bumps.txt, one per line as
"NET LAYER X Y" (um). This script replaces the sources.VDD and sources.VSS lists of the [power]
table with them, three points of a strap to a line, with the coordinates as written, and leaves the rest of the file as it was.

Usage: scripts/bump_sources.py BUMPS_TXT TOML
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    bumps_path, toml_path = sys.argv[1:]
    points = {"VDD": [], "VSS": []}
    with open(bumps_path) as bumps:
        for number, line in enumerate(bumps, 1):
            fields = line.split()
            try:
                if len(fields) != 4 or fields[0] not in points:
                    raise ValueError
                float(fields[2]), float(fields[3])
            except ValueError:
                sys.exit(f"{bumps_path}:{number}: not 'NET LAYER X Y': {line.rstrip()}")
            points[fields[0]].append((fields[1], fields[2], fields[3]))
    for net, found in points.items():
        if not found or len(found) % 3:
            sys.exit(f"{bumps_path}: {len(found)} points on {net}, not a whole number of straps")

    lists = []
    for net in ("VDD", "VSS"):
        lines = [f"sources.{net} = ["]
        for start in range(0, len(points[net]), 3):
            lines.append("  " + ", ".join(f'["{layer}", {x}, {y}]'
                                         for layer, x, y in points[net][start:start + 3]) + ",")
        lines.append("]")
        lists.append("\n".join(lines))

    with open(toml_path) as toml:
        text = toml.read()
    pattern = re.compile(r"sources\.VDD = \[\n.*?\n\]\nsources\.VSS = \[\n.*?\n\]", re.S)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"{toml_path}: no single sources.VDD list followed by sources.VSS")
    text = pattern.sub(lambda match: "\n".join(lists), text)
    with open(toml_path, "w") as toml:
        toml.write(text)
    print(f"{toml_path}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points")


if __name__ == "__main__":
    main()
