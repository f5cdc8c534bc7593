#!/usr/bin/env python3
"""Compare the hand-off read-back of one level with sign-off's own figures, mode by mode and corner by corner.

The read-back (scripts/check_handoff.py --slacks) times the hand-off views as an integrator loads them: the
netlist, the SPEF and the SDC of each mode and corner. Sign-off's report (report.json of 'signoff run') gives
the worst setup and hold slack of each mode and corner as figures setup_slack_MODE_CORNER_ns and
hold_slack_MODE_CORNER_ns. Each pair must agree within the tolerance. Sign-off's timing folder also names the
register that the SDC helper chose for each clock (sta.tsv, rows 'nearest'); each hand-off SDC must keep that
one, since a different pin is what moved the read-back off sign-off before.
"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CHECKS = [("setup", "setup_slack"), ("hold", "hold_slack")]


class Report:
    def __init__(self, label):
        self.label = label
        self.lines = []
        self.failed = 0

    def result(self, passed, what, text):
        line = f"{self.label:<14} {what:<22} {'PASS' if passed else 'FAIL'}  {text}"
        print(line, flush=True)
        self.lines.append(line)
        self.failed += not passed


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# write_sdc names the reference pin as: -reference_pin [get_pins {PIN}], after -clock [get_clocks {CLOCK}]
NAME = r"(?:\{([^}]*)\}|([^\s\]]+))"
REFERENCE = re.compile(rf"-clock \[get_clocks {NAME}\].*?-reference_pin \[get_pins {NAME}\]")


def sdc_references(sdc):
    found = {}
    with open(sdc, errors="replace") as text:
        for line in text:
            match = REFERENCE.search(line)
            if match:
                clock, pin = match.group(1) or match.group(2), match.group(3) or match.group(4)
                found.setdefault(clock, set()).add(pin.replace("\\", ""))
    return found


def signoff_references(tsv):
    found = {}
    with open(tsv, errors="replace") as text:
        for line in text:
            if line.startswith("nearest\t"):
                clock, _, pin = line.rstrip("\n").split("\t", 1)[1].partition(",")
                found.setdefault(clock, set()).add(pin)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", help="the design's top, which names the hand-off files (LEVEL.MODE.CORNER.sdc)")
    parser.add_argument("handoff", type=Path, help="the hand-off folder")
    parser.add_argument("readback", type=Path, help="the read-back's worst slacks (check_handoff.py --slacks)")
    parser.add_argument("signoff", type=Path, help="sign-off's report folder (report.json, timing/MODE/CORNER/sta.tsv)")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference in ps (default 1)")
    parser.add_argument("--label", help="name of the configuration in the report (default: the level)")
    parser.add_argument("--report", type=Path, help="written only when every figure agrees")
    args = parser.parse_args()

    if args.report and args.report.exists():
        args.report.unlink()
    report = Report(args.label or args.level)
    signoff_json = args.signoff / "report.json"
    try:
        signoff = json.loads(signoff_json.read_text())
        readback = json.loads(args.readback.read_text())
    except (OSError, ValueError) as error:
        report.result(False, "inputs", f"cannot read: {error}")
        print(f"{report.label}: hand-off and sign-off not compared")
        sys.exit(1)

    # The same design, and sign-off of the layout that was handed off
    problems = []
    if signoff.get("top") != args.level:
        problems.append(f"sign-off's top is {signoff.get('top')}, not {args.level}")
    if readback.get("level") != args.level:
        problems.append(f"the read-back is of {readback.get('level')}, not {args.level}")
    gds = args.handoff / f"{args.level}.gds"
    recorded = {path: digest for path, digest in signoff.get("inputs", {}).items() if path.endswith(".gds")}
    if not gds.is_file():
        problems.append(f"no {gds.name} in {args.handoff}")
    else:
        same = [path for path, digest in recorded.items() if digest == sha256(gds)]
        if not same:
            problems.append(f"{gds.name} is not the GDS that sign-off read ({', '.join(recorded) or 'none recorded'})")
    report.result(not problems, "same layout", "; ".join(problems) if problems else
                  f"{gds.name} is sign-off's {', '.join(same)} (verdict {signoff.get('verdict')})")

    # Worst slacks, mode by mode and corner by corner
    figures = signoff.get("figures", {})
    slacks = readback.get("slacks", {})
    signed = sorted({" ".join(match.groups()) for match in
                     (re.fullmatch(r"(?:setup|hold)_slack_([^_]+)_([^_]+)_ns", key) for key in figures) if match})
    timed = sorted(f"{mode} {corner}" for mode, corners in slacks.items() for corner in corners)
    for missing, where in ((sorted(set(signed) - set(timed)), "read back"), (sorted(set(timed) - set(signed)), "signed off")):
        if missing:
            report.result(False, "modes and corners", f"{', '.join(missing)} not {where}")
    for mode, corners in slacks.items():
        for corner, values in corners.items():
            differences = []
            for check, figure in CHECKS:
                key = f"{figure}_{mode}_{corner}_ns"
                if key not in figures:
                    differences.append(f"{check}: no figure {key}")
                    continue
                signed_ps = figures[key] * 1000
                read_ps = values[check]
                differences.append((check, read_ps, signed_ps, read_ps - signed_ps))
            bad = [item for item in differences if isinstance(item, str) or abs(item[3]) > args.tolerance]
            text = ", ".join(item if isinstance(item, str) else
                             f"{item[0]} {item[1]:+.1f} ps read back, {item[2]:+.1f} ps signed off ({item[3]:+.3f})"
                             for item in differences)
            report.result(not bad, f"{mode} {corner}", text)

    # Reference pins of the port delays, as sign-off's helper chose them at this corner
    for mode, corners in slacks.items():
        for corner in corners:
            sdc = args.handoff / f"{args.level}.{mode}.{corner}.sdc"
            tsv = args.signoff / "timing" / mode / corner / "sta.tsv"
            if not tsv.is_file():
                report.result(False, f"pins {mode} {corner}", f"no {tsv}")
                continue
            ours, theirs = sdc_references(sdc), signoff_references(tsv)
            moved = [f"{clock}: {', '.join(sorted(ours.get(clock, {'none'})))} here, {', '.join(sorted(theirs.get(clock, {'none'})))}"
                     f" in sign-off" for clock in sorted(set(ours) | set(theirs)) if ours.get(clock) != theirs.get(clock)]
            report.result(not moved, f"pins {mode} {corner}", "; ".join(moved) if moved else
                          f"{sdc.name} keeps sign-off's reference pin of {', '.join(sorted(ours))}" if ours else
                          f"{sdc.name} has no reference pin, as in sign-off")

    verdict = (f"{report.label}: {len(report.lines) - report.failed} passed, {report.failed} failed"
               f" (read-back against {signoff_json}, tolerance {args.tolerance:g} ps)")
    print(verdict)
    if report.failed:
        sys.exit(1)
    if args.report:
        args.report.write_text("\n".join(report.lines + [verdict]) + "\n")


if __name__ == "__main__":
    main()
