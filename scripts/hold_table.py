#!/usr/bin/env python3
"""Hold at FF: the last flow session's slack beside sign-off's.

The flow's last rounds, one session a mode at FF, write every hold endpoint with its slack after
their repair, before the reroute (repaired), and on the final extraction (final). Sign-off's FF
runs of both modes list every endpoint's slack (timing/MODE/FF/sta.tsv). For the worst endpoints by
sign-off's slack, each in the mode where it is worst, the table sets the flow's figures of that mode
beside sign-off's, and the check passes only when the flow's repair margin stands above the largest
amount by which either flow figure exceeded sign-off's.
"""
import argparse
import csv
import sys
from pathlib import Path


def flow_slacks(path):
    slacks = {}
    with open(path) as file:
        rows = csv.reader(file, delimiter="\t")
        if next(rows, None) != ["endpoint", "slack_ps"]:
            sys.exit(f"hold_table: {path} has no header line")
        for row in rows:
            if len(row) != 2:
                sys.exit(f"hold_table: unreadable line in {path}: {row}")
            slacks[row[0]] = float(row[1])
    if not slacks:
        sys.exit(f"hold_table: {path} lists no endpoint")
    return slacks


def signoff_slacks(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "min":
                continue
            if len(fields) < 6:
                sys.exit(f"hold_table: unreadable slack line in {path}: {line.strip()}")
            pin = fields[5]
            slack = 1000.0 * float(fields[4])
            slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        sys.exit(f"hold_table: {path} holds no hold slack")
    return slacks


def figure(value):
    return "-" if value is None else "%.2f" % value


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--flow", required=True, help="the level's reports folder")
    parser.add_argument("--signoff", required=True, help="sign-off's report folder of the level")
    parser.add_argument("--margin", type=float, required=True, help="the flow's hold repair margin, ps")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    modes = ("func", "shift")
    repaired = {mode: flow_slacks(Path(args.flow) / f"8_eco_hold_repaired_{mode}.tsv") for mode in modes}
    final = {mode: flow_slacks(Path(args.flow) / f"8_eco_hold_final_{mode}.tsv") for mode in modes}
    signoff_modes = {mode: signoff_slacks(Path(args.signoff) / "timing" / mode / "FF" / "sta.tsv") for mode in modes}
    worst_mode = {}
    for mode in modes:
        for pin, slack in signoff_modes[mode].items():
            if pin not in worst_mode or slack < signoff_modes[worst_mode[pin]][pin]:
                worst_mode[pin] = mode
    signoff = {pin: signoff_modes[mode][pin] for pin, mode in worst_mode.items()}
    worst = sorted(signoff, key=lambda pin: (signoff[pin], pin))[:args.count]

    missing = [pin for pin in worst if pin not in repaired[worst_mode[pin]] or pin not in final[worst_mode[pin]]]
    lines = []
    worst_repaired = worst_final = None
    for rank, pin in enumerate(worst, 1):
        mode = worst_mode[pin]
        flow_before = repaired[mode].get(pin)
        flow_after = final[mode].get(pin)
        delta_before = None if flow_before is None else flow_before - signoff[pin]
        delta_after = None if flow_after is None else flow_after - signoff[pin]
        if delta_before is not None and (worst_repaired is None or delta_before > worst_repaired[0]):
            worst_repaired = (delta_before, pin)
        if delta_after is not None and (worst_final is None or delta_after > worst_final[0]):
            worst_final = (delta_after, pin)
        lines.append("%4d  %-72s %-5s %8.2f %9s %9s %8s %8s" % (
            rank, pin, mode, signoff[pin], figure(flow_before), figure(flow_after),
            figure(delta_before), figure(delta_after)))
    if worst_repaired is None or worst_final is None:
        sys.exit("hold_table: no endpoint has a flow figure")

    disagreement = max(worst_repaired[0], worst_final[0])
    passed = not missing and disagreement < args.margin
    with open(args.report, "w") as out:
        out.write(f"# Hold at FF of {args.level}: the worst {len(worst)} endpoints by sign-off's slack (ps),\n")
        out.write("# written by scripts/hold_table.py from the flow's last session and sign-off's FF runs\n")
        out.write("%4s  %-72s %-5s %8s %9s %9s %8s %8s\n" % (
            "rank", "endpoint", "mode", "signoff", "repaired", "final", "d_rep", "d_final"))
        for line in lines:
            out.write(line + "\n")
        out.write("\n")
        out.write("largest excess of the flow after repair: %.2f ps at %s\n" % worst_repaired)
        out.write("largest excess of the flow on the final extraction: %.2f ps at %s\n" % worst_final)
        out.write("repair margin: %.1f ps\n" % args.margin)
        out.write("endpoints without a flow figure: %d\n" % len(missing))
        out.write("verdict: %s\n" % ("pass" if passed else "FAIL"))
    for pin in missing[:5]:
        print("  no flow figure: " + pin)
    print("%s: worst sign-off hold %.2f ps; flow above sign-off by up to %.2f ps after repair, %.2f ps on the "
          "final extraction; margin %.1f ps: %s" % (args.level, signoff[worst[0]], worst_repaired[0], worst_final[0],
                                                   args.margin, "pass" if passed else "FAIL"))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
