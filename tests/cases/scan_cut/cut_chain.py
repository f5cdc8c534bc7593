#!/usr/bin/env python3
"""Copy of a stitched netlist with one chain cut: a flop in the middle of one chain takes its SI from
a flop of another chain."""

import argparse
import re
import sys
from pathlib import Path


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines()[1:]:
        chain, position, instance, master, _ = line.split("\t")
        if master.startswith("SDF"):
            chains.setdefault(int(chain), []).append((int(position), instance.replace("\\", "")))
    return {chain: [name for _, name in sorted(rows)] for chain, rows in chains.items()}


def instance_block(text, name):
    """Span of an instance from its header to the closing ");"."""
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    start = text.find(f" {escaped} (")
    if start < 0:
        start = text.find(f" {escaped}(")
    if start < 0:
        sys.exit(f"cut_chain: {name} is not in the netlist")
    end = text.index(");\n", start) + 3
    return start, end


def pin_net(block, pin):
    match = re.search(r"\." + pin + r"\((.*?)\)(?=,\n|\);)", block, re.S)
    return match.group(1).strip() if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("table")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    chains = read_chains(arguments.table)
    if arguments.chain not in chains or len(chains) < 2:
        sys.exit(f"cut_chain: table has no chain {arguments.chain} or only one chain")
    others = sorted(chain for chain in chains if chain != arguments.chain)

    victim = chains[arguments.chain][len(chains[arguments.chain]) // 2]
    donor = chains[others[0]][len(chains[others[0]]) // 3]
    start, end = instance_block(text, donor)
    donor_net = pin_net(text[start:end], "QN")

    start, end = instance_block(text, victim)
    block = text[start:end]
    old_net = pin_net(block, "SI")
    if old_net is None or donor_net is None:
        sys.exit("cut_chain: SI or QN connection not found")
    block, count = re.subn(r"\.SI\(.*?\)(?=,\n|\);)", lambda match: f".SI({donor_net} )", block, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"cut_chain: SI of {victim} not rewritten")
    Path(arguments.output).write_text(text[:start] + block + text[end:])
    print(f"cut chain {arguments.chain} at {victim}: SI moved from {old_net} to {donor_net} "
          f"(QN of {donor}, chain {others[0]})")


if __name__ == "__main__":
    main()
