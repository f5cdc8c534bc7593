#!/usr/bin/env python3
"""SLVT share of the final netlists: at most 25% of cells at each level and in all."""

import argparse
import re
import sys

LIMIT_PCT = 25.0

# Fill, decap and tap cells carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(SL|L|R)\s+\S+\s*\(")


def count(path):
    flavours = {"L": 0, "R": 0, "SL": 0}
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match and not PHYSICAL.match(match.group(1)):
                flavours[match.group(2)] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="the lane's final netlist")
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--copies", type=int, default=4, help="lane copies in the top")
    args = parser.parse_args()

    levels = []
    for name, path, copies in (("rtmr_lane", args.lane, 1), ("rtmr_top", args.top, 1),
                               ("all", None, None)):
        if path is None:
            lane, top = levels[0][1], levels[1][1]
            flavours = {key: args.copies * lane[key] + top[key] for key in lane}
        else:
            flavours = count(path)
        levels.append((name, flavours))

    failed = 0
    print("%-10s %8s %8s %8s %8s %8s %s" % ("level", "LVT", "RVT", "SLVT", "cells", "SLVT %", "verdict"))
    for name, flavours in levels:
        total = sum(flavours.values())
        share = 100.0 * flavours["SL"] / total if total else float("nan")
        passed = total > 0 and share <= LIMIT_PCT
        failed += not passed
        print("%-10s %8d %8d %8d %8d %8.1f %s" % (name, flavours["L"], flavours["R"], flavours["SL"],
                                                 total, share, "pass" if passed else "FAIL"))
    print("SLVT share: %s" % ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


main()
