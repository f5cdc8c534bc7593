#!/usr/bin/env python3
"""Scan shift simulation of rtmr_lane and rtmr_top: harness generation and result check."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

LANE_CHAINS = 8
TOP_OWN_CHAINS = range(32, 36)
LANES = 4
TABLE_HEADER = ["chain", "position", "instance", "master", "clock"]

# Shift clock at 100 MHz in a 1 ns time unit
PERIOD = 10
EXTRA_BITS = 64


class SetupError(Exception):
    pass


# Netlist reading

PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;")
INSTANCE_LINE = re.compile(r"^ ([A-Za-z_][A-Za-z0-9_$]*) (\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) ?\(")
MODULE_LINE = re.compile(r"^module\s+([A-Za-z_][A-Za-z0-9_$]*)")


# The chain table writes odb names, whose brackets carry a Tcl escape (pack\[2\]), and the
# netlist writes escaped identifiers (\pack[2] ), so both drop every backslash.
def plain_name(name):
    return name.strip().replace("\\", "")


def read_netlist(path):
    """Module name, ports and instances (name -> master) of a flat netlist from write_verilog."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise SetupError(f"cannot read netlist {path}: {error}")

    module = None
    ports = []
    instances = {}
    connected = set()
    for line in text.splitlines():
        if module is None:
            match = MODULE_LINE.match(line)
            if match:
                module = match.group(1)
            continue
        if line.startswith("module"):
            raise SetupError(f"{path} holds more than one module")
        match = PORT_LINE.match(line)
        if match:
            direction, msb, lsb, name = match.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
            ports.append((direction, name, width))
            continue
        match = INSTANCE_LINE.match(line)
        if match and match.group(1) not in ("wire", "assign", "input", "output", "inout"):
            name = plain_name(match.group(2))
            if name in instances:
                raise SetupError(f"{path}: instance {name} appears twice")
            instances[name] = match.group(1)
            if not line.rstrip().endswith("();"):
                connected.add(match.group(1))

    if module is None or not instances:
        raise SetupError(f"{path}: no module with instances found")
    return {"module": module, "ports": ports, "instances": instances, "connected": connected, "path": str(path)}


# Chain tables

def read_table(path):
    """Rows of a scan_chains.tsv, grouped by chain and ordered by position."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise SetupError(f"cannot read chain table {path}: {error}")
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        raise SetupError(f"{path}: first line is not the header {' '.join(TABLE_HEADER)}")

    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(TABLE_HEADER):
            raise SetupError(f"{path}:{number}: {len(fields)} fields instead of {len(TABLE_HEADER)}")
        try:
            chain, position = int(fields[0]), int(fields[1])
        except ValueError:
            raise SetupError(f"{path}:{number}: chain and position must be integers")
        row = {"position": position, "instance": plain_name(fields[2]), "master": fields[3],
               "clock": fields[4]}
        chains.setdefault(chain, []).append(row)

    for chain, rows in chains.items():
        rows.sort(key=lambda row: row["position"])
        if [row["position"] for row in rows] != list(range(len(rows))):
            raise SetupError(f"{path}: positions of chain {chain} are not 0 to {len(rows) - 1}")
    return chains


def is_scan_flop(master):
    return master.startswith("SDF")


# Repair after stitching may resize a listed cell (SDFHx1 to SDFHx2 of another flavour), so rows and
# netlist are compared by cell family.
def cell_family(master):
    return re.sub(r"x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$", "", master)


def stage_effect(master):
    """Cycles and inversions that one table row adds to its chain."""
    if is_scan_flop(master):
        return 1, 1
    if master.startswith(("DLL", "DHL", "BUF", "HB")):
        return 0, 0
    if master.startswith("INV"):
        return 0, 1
    raise SetupError(f"chain table lists an instance of {master}, which is no scan stage")


def check_coverage(level, netlist, chains, problems):
    """Every scan flop of the netlist on exactly one chain, and every row in the netlist."""
    seen = {}
    for chain, rows in chains.items():
        for row in rows:
            name = row["instance"]
            if row["master"] == "rtmr_lane":
                continue
            if name in seen:
                problems.append(f"{level}: {name} is on chain {seen[name]} and chain {chain}")
                continue
            seen[name] = chain
            master = netlist["instances"].get(name)
            if master is None:
                problems.append(f"{level}: chain {chain} lists {name}, which the netlist lacks")
            elif cell_family(master) != cell_family(row["master"]):
                problems.append(f"{level}: chain {chain} lists {name} as {row['master']}, netlist has {master}")

    # Spare flops have their scan pins tied low until an ECO takes one into use.
    flops = [name for name, master in netlist["instances"].items()
             if is_scan_flop(master) and not name.startswith("spare_")]
    missing = [name for name in flops if name not in seen]
    for name in seen:
        if name.startswith("spare_"):
            problems.append(f"{level}: the spare flop {name} is on chain {seen[name]}")
    if missing:
        problems.append(f"{level}: {len(missing)} of {len(flops)} scan flops are on no chain "
                        f"(first: {', '.join(missing[:3])})")
    return len(flops)


def chain_totals(rows):
    length = 0
    inversions = 0
    for row in rows:
        cycles, inverts = stage_effect(row["master"])
        length += cycles
        inversions += inverts
    return length, inversions


def expected_chains(lane, top, problems):
    """Expected length and inversions of every scan_out bit that the run drives."""
    expected = {}
    lane_totals = {}
    if lane:
        for bit in range(LANE_CHAINS):
            if bit not in lane["chains"]:
                problems.append(f"rtmr_lane: chain table has no chain {bit}")
            lane_totals[bit] = chain_totals(lane["chains"].get(bit, []))
        extra = sorted(set(lane["chains"]) - set(range(LANE_CHAINS)))
        if extra:
            problems.append(f"rtmr_lane: chain table has chains {extra} beyond scan_in[7:0]")

    if not top:
        return dict(lane_totals)

    for lane_index in range(LANES):
        name = f"u_lane{lane_index}"
        if top["netlist"]["instances"].get(name) != "rtmr_lane":
            problems.append(f"rtmr_top: netlist has no rtmr_lane instance {name}")

    own = set(TOP_OWN_CHAINS)
    for bit in sorted(own - set(top["chains"])):
        problems.append(f"rtmr_top: chain table has no chain {bit}")
    for bit in sorted(set(top["chains"]) - own - set(range(LANES * LANE_CHAINS))):
        problems.append(f"rtmr_top: chain table has chain {bit} beyond scan_in[35:0]")

    explicit_lanes = any(row["master"] == "rtmr_lane" for rows in top["chains"].values() for row in rows)
    for bit in range(LANES * LANE_CHAINS + len(own)):
        length = 0
        inversions = 0
        rows = top["chains"].get(bit, [])
        for row in rows:
            if row["master"] == "rtmr_lane":
                if row["instance"] != f"u_lane{bit // LANE_CHAINS}":
                    problems.append(f"rtmr_top: chain {bit} passes {row['instance']}")
                lane_rows = lane_totals.get(bit % LANE_CHAINS, (0, 0))
                length += lane_rows[0]
                inversions += lane_rows[1]
            else:
                cycles, inverts = stage_effect(row["master"])
                length += cycles
                inversions += inverts
        if bit < LANES * LANE_CHAINS:
            if not lane:
                continue
            if not explicit_lanes:
                length += lane_totals[bit % LANE_CHAINS][0]
                inversions += lane_totals[bit % LANE_CHAINS][1]
        expected[bit] = (length, inversions)
    return expected


# Harness

def port_connection(level, name, width):
    if name == "scan_clk":
        return "scan_clk"
    if name in ("clk_core", "clk_half", "clk_quarter"):
        return "scan_clk" if level == "rtmr_lane" else "1'b0"
    if name in ("scan_mode", "scan_en"):
        return "1'b1"
    if name == "scan_in":
        return "scan_in"
    if name.startswith("rst_"):
        return f"{{{width}{{1'b1}}}}"
    return f"{width}'d0"


def write_harness(path, dut, scan_width, cycles, pattern_file, samples_file):
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        "  reg scan_clk;",
        f"  reg [{scan_width - 1}:0] scan_in;",
        f"  wire [{scan_width - 1}:0] scan_out;",
        f"  reg [{scan_width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer samples;",
        "",
        f"  {dut['module']} dut (",
    ]
    connections = []
    for direction, name, width in dut["ports"]:
        if direction == "input":
            connections.append(f"    .{name}({port_connection(dut['module'], name, width)})")
        elif name == "scan_out":
            connections.append("    .scan_out(scan_out)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  // Input changes on the falling edge, output is sampled just before the rising edge",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    samples = $fopen(\"{samples_file}\", \"w\");",
        "    scan_clk = 1'b0;",
        "    for (cycle = 0; cycle < " + str(cycles) + "; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        f"      #{PERIOD // 2 - 1};",
        "      $fdisplay(samples, \"%b\", scan_out);",
        "      #1 scan_clk = 1'b1;",
        f"      #{PERIOD // 2} scan_clk = 1'b0;",
        "    end",
        "    $fclose(samples);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def write_lane_stub(path, lane_ports):
    """An empty rtmr_lane for a run of the top alone, with the ports that the top connects."""
    declarations = []
    for direction, name, width in lane_ports:
        span = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {direction} {span}{name};")
    names = ", ".join(name for _, name, _ in lane_ports)
    Path(path).write_text(f"module rtmr_lane ({names});\n" + "\n".join(declarations) + "\nendmodule\n")


def lane_ports_from_top(top_path):
    """Port names of rtmr_lane as the top connects them, widths from the connection syntax."""
    text = Path(top_path).read_text()
    match = re.search(r"\n rtmr_lane u_lane0 \((.*?)\);", text, re.S)
    if not match:
        raise SetupError(f"{top_path}: no u_lane0 instance of rtmr_lane")
    ports = []
    for pin, net in re.findall(r"\.(\w+)\((.*?)\)(?=,\s*\.|\s*$)", match.group(1), re.S):
        net = net.strip()
        width = len(net.split(",")) if net.startswith("{") else 1
        ports.append(("inout", pin, width))
    return ports


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []

    lane = top = None
    if arguments.lane:
        netlist = read_netlist(arguments.lane[0])
        if netlist["module"] != "rtmr_lane":
            raise SetupError(f"{arguments.lane[0]} defines {netlist['module']}, not rtmr_lane")
        lane = {"netlist": netlist, "chains": read_table(arguments.lane[1])}
    if arguments.top:
        netlist = read_netlist(arguments.top[0])
        if netlist["module"] != "rtmr_top":
            raise SetupError(f"{arguments.top[0]} defines {netlist['module']}, not rtmr_top")
        top = {"netlist": netlist, "chains": read_table(arguments.top[1])}
    if not lane and not top:
        raise SetupError("no netlist given")

    # Flop coverage, level by level
    counts = {}
    for level, data in (("rtmr_lane", lane), ("rtmr_top", top)):
        if data:
            counts[level] = check_coverage(level, data["netlist"], data["chains"], problems)
            on_chains = sum(1 for rows in data["chains"].values() for row in rows if is_scan_flop(row["master"]))
            print(f"{level}: {counts[level]} scan flops in the netlist, {on_chains} on the chains of the table")

    expected = expected_chains(lane, top, problems)
    dut = top["netlist"] if top else lane["netlist"]
    scan_width = next((width for direction, name, width in dut["ports"] if name == "scan_out"), 0)
    if scan_width == 0:
        raise SetupError(f"{dut['module']} has no scan_out port")
    for bit in list(expected):
        if bit >= scan_width:
            problems.append(f"{dut['module']}: chain {bit} has no scan_out bit")
            del expected[bit]

    # Pattern long enough that every chain shows more bits than it holds
    longest = max((length for length, _ in expected.values()), default=0)
    cycles = 2 * longest + EXTRA_BITS
    generator = random.Random(arguments.seed)
    pattern = [[generator.getrandbits(1) for _ in range(scan_width)] for _ in range(cycles)]
    pattern_file = out / "pattern.mem"
    pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))

    samples_file = out / "samples.txt"
    write_harness(out / "scan_shift_tb.v", dut, scan_width, cycles, pattern_file.resolve(), samples_file.resolve())
    if top and not lane:
        write_lane_stub(out / "rtmr_lane_stub.v", lane_ports_from_top(top["netlist"]["path"]))

    # Every master needs a model. Taps, fillers and decaps have no signal pins and get an empty one.
    defined = set()
    for model in arguments.models:
        defined.update(re.findall(r"^module\s+([A-Za-z_][A-Za-z0-9_$]*)", Path(model).read_text(), re.M))
    masters = set()
    connected = set()
    for data in (lane, top):
        if data:
            masters.update(data["netlist"]["instances"].values())
            connected.update(data["netlist"]["connected"])
    unmodelled = sorted(masters - defined - {"rtmr_lane"})
    without_pins = [master for master in unmodelled if master not in connected]
    with_pins = [master for master in unmodelled if master in connected]
    if with_pins:
        raise SetupError(f"no model for {', '.join(with_pins)}")
    (out / "physical_cells.v").write_text("".join(f"module {master} ();\nendmodule\n\n" for master in without_pins))

    (out / "expected.json").write_text(json.dumps({
        "chains": {str(bit): list(value) for bit, value in sorted(expected.items())},
        "cycles": cycles,
        "width": scan_width,
        "problems": problems,
    }, indent=1))
    print(f"{len(expected)} chains, longest {longest}, {cycles} shift cycles")


# Result check

def find_shift(samples, pattern, bit):
    """Length and polarity under which the chain's output matches the pattern, if any."""
    cycles = len(samples)
    for length in range(cycles - EXTRA_BITS):
        for polarity in (0, 1):
            if all(samples[cycle][bit] == str(pattern[cycle - length][bit] ^ polarity)
                   for cycle in range(length, cycles)):
                return length, polarity
    return None


def check(arguments):
    out = Path(arguments.out)
    expected = json.loads((out / "expected.json").read_text())
    width = expected["width"]
    pattern = [[int(bit) for bit in reversed(line.strip())] for line in (out / "pattern.mem").read_text().split()]
    try:
        samples = [list(reversed(line.strip())) for line in (out / "samples.txt").read_text().split()]
    except OSError:
        samples = []
    if len(samples) != expected["cycles"] or any(len(row) != width for row in samples):
        print(f"ERROR simulation wrote {len(samples)} of {expected['cycles']} samples")
        print("SCAN SHIFT FAIL")
        return 1

    failed = len(expected["problems"])
    for problem in expected["problems"]:
        print(f"ERROR {problem}")

    print(f"{'chain':>5} {'length':>7} {'inversions':>10}  result")
    for key, (length, inversions) in expected["chains"].items():
        bit = int(key)
        polarity = inversions % 2
        flushed = range(length, len(samples))
        unknown = sum(1 for cycle in flushed if samples[cycle][bit] not in "01")
        wrong = sum(1 for cycle in flushed if samples[cycle][bit] != str(pattern[cycle - length][bit] ^ polarity))
        if wrong == 0:
            result = "PASS"
        else:
            result = f"FAIL {wrong} of {len(flushed)} bits wrong, {unknown} of them X or Z, "
            found = find_shift(samples, pattern, bit)
            if found:
                result += f"output matches length {found[0]} {'inverted' if found[1] else 'true'}"
            else:
                result += "output matches no shift of the input"
        if result != "PASS":
            failed += 1
        print(f"{bit:>5} {length:>7} {inversions:>10}  {result}")

    print("SCAN SHIFT PASS" if failed == 0 else "SCAN SHIFT FAIL")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--lane", nargs=2, metavar=("NETLIST", "TABLE"))
    setup.add_argument("--top", nargs=2, metavar=("NETLIST", "TABLE"))
    setup.add_argument("--out", required=True)
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--models", nargs="+", default=[])
    result = commands.add_parser("check")
    result.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return check(arguments)
    except SetupError as error:
        print(f"ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
