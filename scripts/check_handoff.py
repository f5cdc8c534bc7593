#!/usr/bin/env python3
"""Read-back of a level's hand-off views, each loaded in a fresh session as the integrator loads it."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]

# The kit's Liberty files of a corner, as the flow reads them
KIT_PARTS = [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
             ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib")]
FLAVOURS = ["LVT", "RVT", "SLVT"]
LEF_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
SRAMS = ["fakeram_256x128", "fakeram_256x64"]

# A path of this machine: an absolute path that starts a word
HOME = os.path.expanduser("~").strip("/")
ROOTS = list(dict.fromkeys(["opt", "work", "var", "home", "root", "tmp"] + ([re.escape(HOME)] if HOME else [])))
MACHINE_PATH = re.compile(rf"(?<![\w\\\]$.])/(?:{'|'.join(ROOTS)})/")


class Check:
    def __init__(self, level, logs):
        self.level = level
        self.logs = logs
        self.lines = []
        self.failed = 0

    def result(self, passed, view, text):
        line = f"{self.level:<10} {view:<22} {'PASS' if passed else 'FAIL'}  {text}"
        print(line, flush=True)
        self.lines.append(line)
        self.failed += not passed

    def run(self, name, tool, script):
        """Run a Tcl script in openroad or sta; returns its exit code and output."""
        path = self.logs / f"{name}.tcl"
        path.write_text(script)
        if tool == "sta":
            command = ["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", str(path)]
        else:
            command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(path)]
        done = subprocess.run(command, cwd=self.logs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        (self.logs / f"{name}.log").write_text(done.stdout)
        return done.returncode, done.stdout


# The kit's clock gates carry their falling CLK-to-GCLK arc under a condition that, with the gate
# held open in shift mode, disables the default arc too, so no rising edge passes and the shift
# clocks start at the gates (240 ps of false hold at the top's scan pins, SS). We read a copy without
# that condition, as sign-off does.
GATE_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def kit_libs(flow_home, corner, mended):
    folder = Path(flow_home) / "platforms/asap7/lib/NLDM"
    libs = []
    for flavour in FLAVOURS:
        for part, end in KIT_PARTS:
            lib = folder / f"asap7sc7p5t_{part}_{flavour}_{corner}_nldm_{end}"
            if part == "SEQ":
                text, count = GATE_CONDITION.subn(r"\1", lib.read_text(errors="replace"))
                if count:
                    mended.mkdir(exist_ok=True)
                    lib = mended / lib.name
                    lib.write_text(text)
            libs.append(lib)
    return libs


def tcl_list(paths):
    return " ".join("{" + str(path) + "}" for path in paths)


# Each step is caught, so that a failed load ends the session with an error line and exit 1.
GUARD = """
proc step {name body} {
  puts "BEGIN $name"
  if {[catch {uplevel #0 $body} message]} {
    puts "STEP FAILED $name: $message"
    exit 1
  }
  puts "END $name"
}
"""


def section(output, name):
    match = re.search(rf"^BEGIN {name}\n(.*?)^END {name}$", output, re.S | re.M)
    return match.group(1) if match else None


def failure(output):
    match = re.search(r"^STEP FAILED (.*)$", output, re.M)
    if match:
        return match.group(1)[:300]
    error = re.search(r"^(?:Error|\[ERROR[^\]]*\]).*$", output, re.M)
    return error.group(0)[:300] if error else "the session ended early"


def warnings(text):
    return [line for line in text.splitlines() if re.match(r"(Warning|\[WARNING)", line)]


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.pg.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [sdc_name(level, mode, corner) for mode in MODES for corner in CORNERS]
    return names


def sdc_name(level, mode, corner):
    """The hand-off SDC of one mode at one corner, written in a session of that corner alone."""
    return f"{level}.{mode}.{corner}.sdc"


def check_files(check, handoff):
    missing = [name for name in expected_files(check.level)
               if not (handoff / name).is_file() or (handoff / name).stat().st_size == 0]
    # A file of another name, such as the single SDC of each mode of earlier hand-offs, is one
    # that an integrator could read in place of a view.
    extra = sorted(path.name for path in handoff.iterdir() if path.name not in expected_files(check.level))
    problems = ([f"missing or empty: {', '.join(missing)}"] if missing else []) + \
               ([f"not a view: {', '.join(extra)}"] if extra else [])
    check.result(not problems, "file list", "; ".join(problems) if problems
                 else f"{len(expected_files(check.level))} views in {handoff}")
    return not missing


def check_paths(check, handoff):
    for name in expected_files(check.level):
        if name.endswith(".gds"):
            continue
        found = []
        with open(handoff / name, errors="replace") as text:
            for number, line in enumerate(text, 1):
                if MACHINE_PATH.search(line) or (name.endswith(".sdc") and re.match(r"\s*source\b", line)):
                    found.append(f"line {number}: {line.strip()[:120]}")
                    break
        if name.endswith(".sdc") or found:
            check.result(not found, name, f"names a path of this machine or sources a file, {found[0]}" if found
                         else "stands alone (no source, no /opt, /work, /var or home path)")


def check_lef(check, handoff, flow_home, lef_out):
    lef = handoff / f"{check.level}.lef"
    tech = Path(flow_home) / "platforms/asap7/lef/asap7_tech_1x_201209.lef"
    script = GUARD + f"""
step lef {{ read_lef {{{tech}}}; read_lef {{{lef}}} }}
step macro {{
  set master [[ord::get_db] findMaster {check.level}]
  if {{$master eq "NULL"}} {{ error "no macro {check.level}" }}
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set signals 0
  set supplies {{}}
  foreach mterm [$master getMTerms] {{
    if {{[$mterm getSigType] in {{POWER GROUND}}}} {{ lappend supplies [$mterm getSigType] }} else {{ incr signals }}
  }}
  set width [expr {{double([$master getWidth]) / $units}}]
  set height [expr {{double([$master getHeight]) / $units}}]
  set obstructions [llength [$master getObstructions]]
  puts "MACRO [$master getType] $width $height $signals [lsort -unique $supplies] $obstructions"
}}
"""
    code, output = check.run("lef", "openroad", script)
    match = re.search(r"^MACRO (\S+) (\S+) (\S+) (\d+) (.*) (\d+)$", output, re.M)
    if code or not match:
        check.result(False, lef.name, f"does not load: {failure(output)}")
        return
    kind, width, height, signals, supplies, obstructions = match.groups()
    lef_out.update(width=float(width), height=float(height), signals=int(signals))
    problems = []
    if kind != "BLOCK":
        problems.append(f"class {kind}, not BLOCK")
    if set(supplies.split()) != {"POWER", "GROUND"}:
        problems.append("no POWER and GROUND pins")
    if not int(obstructions):
        problems.append("no obstructions")
    check.result(not problems, lef.name, "; ".join(problems) if problems else
                 f"{width} x {height} um, {signals} signal pins, VDD and VSS, {obstructions} obstructions")


def check_gds(check, handoff, lef):
    gds = handoff / f"{check.level}.gds"
    try:
        import klayout.db
    except ImportError as error:
        check.result(False, gds.name, f"cannot be read: no klayout module in {sys.executable} ({error})")
        return
    layout = klayout.db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        check.result(False, gds.name, f"does not load: {str(error)[:200]}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [check.level]:
        check.result(False, gds.name, f"top cells {tops}, expected {check.level} alone")
        return
    box = layout.top_cell().dbbox()
    problems = []
    if box.empty():
        problems.append("no shapes")
    elif lef and (box.left < -1e-3 or box.bottom < -1e-3 or box.right > lef["width"] + 1e-3
                  or box.top > lef["height"] + 1e-3):
        problems.append(f"extent {box} reaches past the abstract's {lef['width']} x {lef['height']} um")
    check.result(not problems, gds.name, "; ".join(problems) if problems else
                 f"top cell {check.level}, {layout.cells()} cells, extent {box.width():.3f} x {box.height():.3f} um")


def clock_to_output(lib):
    """Mean of the first cell_rise entry over the output arcs from a clock edge."""
    text = lib.read_text(errors="replace")
    arc = r"timing_type\s*:\s*(?:rising|falling)_edge\s*;\s*cell_rise\([^)]*\)\s*\{[^}]*?values\(\"\s*([-\d.eE+]+)"
    values = [float(match) for match in re.findall(arc, text)]
    return sum(values) / len(values) if values else None


def check_liberty(check, handoff):
    delays = {}
    for corner in CORNERS:
        lib = handoff / f"{check.level}_{corner}.lib"
        script = GUARD + f"""
step liberty {{ read_liberty {{{lib}}} }}
step cell {{
  set cells [get_lib_cells */{check.level}]
  if {{[llength $cells] != 1}} {{ error "no cell {check.level}" }}
  puts "CELL [get_name [lindex $cells 0]] [llength [get_lib_pins */{check.level}/*]]"
}}
"""
        code, output = check.run(f"liberty_{corner}", "sta", script)
        match = re.search(r"^CELL (\S+) (\d+)$", output, re.M)
        if code or not match:
            check.result(False, lib.name, f"does not load: {failure(output)}")
            continue
        delays[corner] = clock_to_output(lib)
        detail = (f"{delays[corner]:.1f} ps mean clock-to-output" if delays[corner] is not None
                  else "no clock-to-output arc")
        check.result(delays[corner] is not None, lib.name, f"cell {match.group(1)}, {match.group(2)} pins, {detail}")
    # A view written with several corners loaded carries the slow clock-to-output at FF.
    if len(delays) == len(CORNERS) and None not in delays.values():
        ordered = delays["SS"] > delays["TT"] > delays["FF"]
        check.result(ordered, "Liberty corners", " > ".join(f"{corner} {delays[corner]:.1f}" for corner in CORNERS)
                     + (" ps" if ordered else " ps, not slowest at SS and fastest at FF"))


def macro_libs(args, corner):
    libs = []
    if args.macros:
        libs += sorted(Path(args.macros).glob(f"*_{corner}.lib"))
        libs += [Path(args.flow_home) / f"platforms/asap7/lib/NLDM/{sram}.lib" for sram in SRAMS]
    return libs


# Sign-off times recovery, removal and clock gating checks too (an integrator's timer does by
# default), so the read-back does, and its worst slacks compare with sign-off's.
def check_timing(check, handoff, args, slacks_out):
    level = check.level
    for mode in MODES:
        for corner in CORNERS:
            name = f"{mode} {corner}"
            libs = kit_libs(args.flow_home, corner, check.logs / "liberty") + macro_libs(args, corner)
            script = GUARD + f"""
step liberty {{ foreach lib [list {tcl_list(libs)}] {{ read_liberty $lib }} }}
step netlist {{ read_verilog {{{handoff / f"{level}.v"}}}; link_design {level} }}
step spef {{ read_spef {{{handoff / f"{level}_{corner}.spef"}}} }}
step sdc {{ read_sdc {{{handoff / sdc_name(level, mode, corner)}}} }}
step annotation {{ report_parasitic_annotation -report_unannotated }}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
step setup {{ report_checks -path_delay max -format full -digits 1; report_worst_slack -max -digits 3 }}
step hold {{ report_checks -path_delay min -format full -digits 1; report_worst_slack -min -digits 3 }}
"""
            code, output = check.run(f"timing_{mode}_{corner}", "sta", script)
            if code or section(output, "hold") is None:
                check.result(False, name, f"does not load: {failure(output)}")
                continue
            problems = []
            for step in ("netlist", "spef", "sdc"):
                found = warnings(section(output, step))
                if found:
                    problems.append(f"{step}: {len(found)} warnings, first: {found[0][:160]}")
            # Spare cells' outputs are open, so they are drivers without a net, and count apart.
            annotation = section(output, "annotation") or ""
            unannotated = re.search(r"Found (\d+) unannotated drivers", annotation)
            listed = re.findall(r"^ (\S+)$", annotation, re.M)
            spare = sum(1 for pin in listed if pin.startswith("spare_"))
            if unannotated is None or not unannotated.group(1).isdigit():
                problems.append("no parasitic annotation report")
            elif len(listed) != int(unannotated.group(1)):
                problems.append(f"the annotation report lists {len(listed)} of {unannotated.group(1)} drivers without parasitics")
            elif len(listed) > spare:
                problems.append(f"{len(listed) - spare} drivers without parasitics")
            slacks = {}
            for check_type, side in (("setup", "max"), ("hold", "min")):
                report = section(output, check_type)
                worst = re.search(rf"^worst slack {side} (-?[\d.]+)", report, re.M)
                if re.search(r"slack \((?:MET|VIOLATED)\)", report) and worst:
                    slacks[check_type] = float(worst.group(1))
                else:
                    problems.append(f"no {check_type} path reported")
            if not problems:
                slacks_out.setdefault(mode, {})[corner] = slacks
            check.result(not problems, name, "; ".join(problems) if problems else
                         f"{level}.v, {level}_{corner}.spef and {sdc_name(level, mode, corner)} read, worst setup"
                         f" slack {slacks['setup']:.1f} ps, hold {slacks['hold']:.1f} ps")


def check_power_netlist(check, handoff, args):
    """The netlist with supplies, linked in openroad against the LEF views."""
    platform = Path(args.flow_home) / "platforms/asap7"
    lefs = [platform / "lef/asap7_tech_1x_201209.lef"]
    lefs += [platform / f"lef/asap7sc7p5t_28_{LEF_TAGS[flavour]}_1x_220121a.lef" for flavour in FLAVOURS]
    if args.macros:
        lefs += sorted(Path(args.macros).glob("*.lef"))
        lefs += [platform / f"lef/{sram}.lef" for sram in SRAMS]
    netlist = handoff / f"{check.level}.pg.v"
    script = GUARD + f"""
step lef {{ foreach lef [list {tcl_list(lefs)}] {{ read_lef $lef }} }}
step netlist {{ read_verilog {{{netlist}}}; link_design {check.level} }}
step count {{
  set block [ord::get_db_block]
  set unconnected 0
  foreach inst [$block getInsts] {{
    foreach iterm [$inst getITerms] {{
      if {{[[$iterm getMTerm] getSigType] in {{POWER GROUND}} && [$iterm getNet] eq "NULL"}} {{ incr unconnected }}
    }}
  }}
  puts "COUNT [llength [$block getInsts]] $unconnected"
}}
"""
    code, output = check.run("power_netlist", "openroad", script)
    match = re.search(r"^COUNT (\d+) (\d+)$", output, re.M)
    if code or not match:
        check.result(False, netlist.name, f"does not load: {failure(output)}")
        return
    instances, unconnected = map(int, match.groups())
    # Masters read from LEF alone have no Liberty here (ORD-2011), which is expected.
    found = [line for line in warnings(section(output, "netlist")) if "ORD-2011" not in line]
    problems = [f"{unconnected} supply pins on no net"] if unconnected else []
    if found:
        problems.append(f"{len(found)} warnings, first: {found[0][:160]}")
    check.result(not problems, netlist.name, "; ".join(problems) if problems else
                 f"{instances} instances, every supply pin connected")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("handoff", type=Path, help="the level's hand-off folder")
    parser.add_argument("--macros", help="hand-off folder of the blocks that the level instantiates")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--logs", type=Path, required=True, help="folder for each session's script and log")
    parser.add_argument("--report", type=Path, help="written only when every view reads back")
    parser.add_argument("--slacks", type=Path, help="worst setup and hold slack (ps) of each mode and corner, as JSON,"
                        " written with the report (scripts/compare_handoff.py compares them with sign-off's)")
    args = parser.parse_args()

    # Sessions run in the logs folder, so every path is made absolute first.
    args.logs = args.logs.resolve()
    if args.macros:
        args.macros = str(Path(args.macros).resolve())
    args.logs.mkdir(parents=True, exist_ok=True)
    handoff = args.handoff.resolve()
    check = Check(args.level, args.logs)
    slacks = {}
    for written in (args.report, args.slacks):
        if written and written.exists():
            written.unlink()

    if check_files(check, handoff):
        check_paths(check, handoff)
        lef = {}
        check_lef(check, handoff, args.flow_home, lef)
        check_gds(check, handoff, lef)
        check_liberty(check, handoff)
        check_timing(check, handoff, args, slacks)
        check_power_netlist(check, handoff, args)

    verdict = (f"{args.level}: {len(check.lines) - check.failed} passed, {check.failed} failed"
               f" (session logs in {args.logs})")
    print(verdict)
    if check.failed:
        sys.exit(1)
    if args.report:
        args.report.write_text("\n".join(check.lines + [verdict]) + "\n")
    if args.slacks:
        args.slacks.write_text(json.dumps({"level": args.level, "handoff": str(handoff), "unit": "ps",
                                           "slacks": slacks}, indent=1) + "\n")


if __name__ == "__main__":
    main()
