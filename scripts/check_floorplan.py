"""Floorplan and scan targets of both levels, read from their databases.

Run inside OpenROAD's Python:
  openroad -python -no_init -exit scripts/check_floorplan.py [--lane DB] [--top DB] [--lef FILE ...]

A database is an .odb file, or a .def read over the kit's LEFs and any --lef files. The start
utilization is read from 3_floorplan.odb beside a placed database when there is one.
"""

import argparse
import os
import re
import sys

import odb

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
KIT_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram_256x64.lef",
]

# Targets from the specification's physical requirements and the plan's floorplan
LANE_UTILIZATION = (55.0, 59.0)       # start 57%
# The top's start figure is a floor: nothing under 53% passes, and up to two points over it are
# rounding, as for the lane.
TOP_UTILIZATION = (53.0, 55.0)        # start 53%
OUTLINE_AREA = {"rtmr_lane": 9900.0, "rtmr_top": 63400.0}   # the specification's outline goals
ASPECT = (1.2, 1.4)                   # about 1.3 times as tall as wide
CHANNEL_MAX = 12.0                    # um, any gap between partitions or to the die edge
SRAM_HALO = 1.0                       # um free of cells around every SRAM
PORT_BUFFER_REACH = 5.0               # um from a top port to the nearest cell on its net
LANE_ORIENTATION = {"u_lane0": "R0", "u_lane1": "MX", "u_lane2": "R0", "u_lane3": "MX"}
TOP_LAYER = {"rtmr_lane": 6, "rtmr_top": 7}
SIDE_PIN_LAYER = "M4"                 # us_* and ds_* of the lane, and the top's PHY ports
# Spare groups: the placement stage's tile pitch (um), and the fewest flops for which a tile must
# hold a spare flop. The top places a group in every tile with a flop, but legalisation can move a
# lone flop into a tile next to its group, so the check asks it of tiles with four or more.
SPARE_GRID = {"rtmr_lane": (18.5, 14.2, 8), "rtmr_top": (30.0, 30.0, 4)}
SPARE_REACH = 5.0                     # um a group may leave its tile when legalised

results = []


def record(level, check, figure, target, passed, key=None):
    results.append((level, check, figure, target, passed, key))


# A miss listed in signoff/pending under an item's key (no colon) is printed as open and does not
# fail the check. A listed item that passes fails, because its row must then go.
def pending_keys():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "pending")
    keys = set()
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                keys.add(fields[0])
    return keys


def open_database(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in [os.path.join(PLATFORM, name) for name in KIT_LEFS] + lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    return db


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.xMax() - box.xMin()) * microns(block, box.yMax() - box.yMin())


def is_macro(inst):
    return inst.getMaster().isBlock()


def cell_area(block, macros):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() and master.getName() not in macros:
            continue
        total += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return total


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 0


def floorplan_beside(path):
    start = os.path.join(os.path.dirname(path), "3_floorplan.odb")
    return start if path.endswith(".odb") and os.path.exists(start) else None


def edge_of(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    return sides


def check_pins(level, block, rules):
    wrong = []
    placed = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        for pattern, side, span in rules:
            if re.match(pattern, name):
                break
        else:
            continue
        if not bterm.getBPins() or bterm.getFirstPinPlacementStatus() == "NONE":
            wrong.append(name + " unplaced")
            continue
        placed += 1
        sides = edge_of(block, bterm)
        if side not in sides:
            wrong.append("%s on %s, not %s" % (name, "/".join(sides) or "no edge", side))
            continue
        if span:
            low, high = span(name)
            box = bterm.getBBox()
            middle = microns(block, (box.yMin() + box.yMax()) / 2) if side in ("west", "east") \
                else microns(block, (box.xMin() + box.xMax()) / 2)
            if not low <= middle <= high:
                wrong.append("%s at %.2f um, outside %.2f to %.2f" % (name, middle, low, high))
    record(level, "pin sides", "%d placed, %d wrong" % (placed, len(wrong)), "0 wrong", not wrong)
    for line in wrong[:10]:
        print("  pin: " + line)


def check_layers(level, block):
    limit = TOP_LAYER[level]
    setting = block.getMaxRoutingLayer()
    tech = block.getTech()
    setting_name = tech.findRoutingLayer(setting).getName() if setting > 0 else "unset"
    if not re.match(r"M\d+$", setting_name):
        setting, setting_name = 0, "unset"
    highest = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                highest = max(highest, layer_number(box.getTechLayer().getName()))
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    highest = max(highest, layer_number(box.getTechLayer().getName()))
        # A lane blocks the top on its own layers only, so its obstructions stay under the top's
        if master.getName() == "rtmr_lane":
            for box in master.getObstructions():
                lane_layer = layer_number(box.getTechLayer().getName())
                if lane_layer > TOP_LAYER["rtmr_lane"]:
                    highest = max(highest, lane_layer)
    setting_ok = setting <= 0 or layer_number(setting_name) <= limit
    passed = setting_ok and highest <= limit and (setting > 0 or highest > 0)
    record(level, "signal layers", "setting %s, highest in use M%d" % (setting_name, highest),
           "M1 to M%d" % limit, passed)


def check_scan(level, block):
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFF[HL]Q", inst.getMaster().getName())]
    scan = [inst for inst in block.getInsts()
            if inst.getMaster().getName().startswith("SDF") and not inst.getName().startswith("spare_")]
    record(level, "scan swap", "%d plain flops, %d scan flops" % (len(plain), len(scan)),
           "no DFF left", not plain and scan)
    for name in plain[:5]:
        print("  plain flop: " + name)
    check_chains(level, block, scan)
    check_spares(level, block, scan)


def tied_low(net):
    if net is None or net.getBTerms():
        return False
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("TIELO") \
        and drivers[0].getInst().getName().startswith("spare_")


# Spare cells: every input on a spare tie-low cell, every output open, gates dont_touch; and every
# tile of the placement stage's grid that holds enough of the level's flops has a spare flop.
def check_spares(level, block, scan):
    spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
    kinds = {"flop": 0, "tie": 0, "gate": 0}
    faults = []
    for inst in spares:
        master = inst.getMaster().getName()
        kind = "flop" if master.startswith("SDF") else "tie" if master.startswith("TIELO") else "gate"
        kinds[kind] += 1
        if kind == "gate" and not inst.isDoNotTouch():
            faults.append("%s is not dont_touch" % inst.getName())
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pin = "%s/%s" % (inst.getName(), iterm.getMTerm().getName())
            if iterm.isInputSignal() and not tied_low(net):
                faults.append("%s is not tied low" % pin)
            elif iterm.isOutputSignal() and kind != "tie" and net is not None and \
                    (net.getBTerms() or len(net.getITerms()) > 1):
                faults.append("%s drives a load" % pin)
    for fault in faults[:5]:
        print("  spare: " + fault)
    cells = sum(1 for inst in block.getInsts() if not inst.getMaster().isBlock()
                and not re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName()))
    used = kinds["flop"] + kinds["gate"]
    record(level, "spare cells", "%d gates, %d flops, %d ties (%.2f%% of %d cells), %d faults"
           % (kinds["gate"], kinds["flop"], kinds["tie"], 100.0 * used / max(cells, 1), cells, len(faults)),
           "about 1%, tied, open", used > 0 and not faults)

    pitch_x, pitch_y, fewest = SPARE_GRID[level]
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    columns = max(1, round((core.xMax() - core.xMin()) / (pitch_x * units)))
    rows = max(1, round((core.yMax() - core.yMin()) / (pitch_y * units)))
    tile_w = (core.xMax() - core.xMin()) / columns
    tile_h = (core.yMax() - core.yMin()) / rows
    counts = {}
    for inst in scan:
        x, y = inst.getLocation()
        tile = (min(rows - 1, int((y - core.yMin()) // tile_h)), min(columns - 1, int((x - core.xMin()) // tile_w)))
        counts[tile] = counts.get(tile, 0) + 1
    spare_flops = [inst.getLocation() for inst in spares if inst.getMaster().getName().startswith("SDF")]
    reach = SPARE_REACH * units
    empty = []
    for (row, column), count in sorted(counts.items()):
        if count < fewest:
            continue
        x0 = core.xMin() + column * tile_w - reach
        y0 = core.yMin() + row * tile_h - reach
        if not any(x0 <= x <= x0 + tile_w + 2 * reach and y0 <= y <= y0 + tile_h + 2 * reach for x, y in spare_flops):
            empty.append("tile %d,%d (%d flops)" % (row, column, count))
    tiles = sum(1 for count in counts.values() if count >= fewest)
    farthest = max((min(((x - sx) ** 2 + (y - sy) ** 2) ** 0.5 for sx, sy in spare_flops)
                    for x, y in (inst.getLocation() for inst in scan)), default=float("inf")) / units \
        if spare_flops else float("inf")
    for line in empty[:5]:
        print("  no spare flop: " + line)
    record(level, "spare regions", "%d of %d tiles with %d+ flops hold one; farthest flop %.1f um away"
           % (tiles - len(empty), tiles, fewest, farthest), "every such tile", tiles > 0 and not empty)


# Clock tree of a flop or latch: its clock pin traced up through buffers and inverters to the
# gate, mux or port that roots the tree.
def clock_root(iterm):
    net = iterm.getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if not drivers:
            return net.getName()
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if not re.match(r"(BUF|INV|HB|CKINV)", master):
            return inst.getName()
        inputs = [it for it in inst.getITerms() if it.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


def chain_loads(net):
    """Scan inputs, lockup latches and output ports that a chain net reaches through buffers.

    Hold repair puts delay cells (HB*) on chain hops, and they are followed like buffers.
    """
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDF") and pin == "SI":
            found.append(("flop", inst))
        elif master.startswith("DLL") and pin == "D":
            found.append(("latch", inst))
        elif master == "rtmr_lane" and pin.startswith("scan_in"):
            found.append(("lane", inst.getName() + "/" + pin))
        elif re.match(r"(BUF|HB)", master) and iterm.isInputSignal():
            found.extend(chain_loads(inst.findITerm("Y").getNet()))
    return found


# Chains: each scan input that no lane takes is traced to its scan output. Every scan flop must
# sit on exactly one chain, every change of clock tree must pass a lockup latch on the launching
# tree, and no chain may end on a synchroniser's first stage.
def check_chains(level, block, scan):
    expected = {"rtmr_lane": 8, "rtmr_top": 4}[level]
    chains, faults, lockups, on_chain = 0, [], 0, set()
    inputs = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")),
                    key=lambda bterm: int(re.search(r"\d+", bterm.getName()).group()))
    for bterm in inputs:
        name = bterm.getName()
        net = bterm.getNet()
        loads = chain_loads(net) if net is not None else []
        if any(kind == "lane" for kind, _ in loads):
            continue
        chains += 1
        previous_root, last_flop, length, visited = None, None, 0, set()
        while True:
            if len(loads) != 1:
                faults.append("%s: %d next elements after %d flops" % (name, len(loads), length))
                break
            kind, item = loads[0]
            if kind == "port":
                if item != name.replace("scan_in", "scan_out"):
                    faults.append("%s ends at %s" % (name, item))
                break
            if kind != "flop" and kind != "latch":
                faults.append("%s reaches %s" % (name, item))
                break
            if item.getName() in visited:
                faults.append("%s loops at %s" % (name, item.getName()))
                break
            visited.add(item.getName())
            root = clock_root(item.findITerm("CLK"))
            if kind == "latch":
                if root != previous_root:
                    faults.append("%s: lockup %s is not on the launching tree" % (name, item.getName()))
                lockups += 1
                previous_root = "lockup:" + root
                loads = chain_loads(item.findITerm("Q").getNet())
                continue
            if previous_root is not None and root != previous_root and not previous_root.startswith("lockup:"):
                faults.append("%s passes from %s to %s without a lockup" % (name, previous_root, root))
            if item.getName().startswith("spare_"):
                faults.append("%s takes the spare flop %s" % (name, item.getName()))
            on_chain.add(item.getName())
            length += 1
            last_flop = item
            previous_root = root
            loads = chain_loads(item.findITerm("QN").getNet())
        if last_flop is not None and "sync_first" in last_flop.getName():
            faults.append("%s ends on the synchroniser stage %s" % (name, last_flop.getName()))
    missing = len(scan) - len(on_chain)
    for fault in faults[:5]:
        print("  chain fault: " + fault)
    record(level, "scan chains", "%d chains, %d lockups, %d flops off chain, %d faults"
           % (chains, lockups, missing, len(faults)),
           "%d, every flop" % expected, chains == expected and missing == 0 and not faults)


def shape_layers(boxes):
    return sorted({box.getTechLayer().getName() for box in boxes})


# Side pins of the lane and, at the top, its PHY ports, on SIDE_PIN_LAYER alone
def check_side_layer(level, block, lane_master=None):
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if not re.match(r"(us|ds)\d?_", bterm.getName()):
            continue
        count += 1
        layers = shape_layers(box for bpin in bterm.getBPins() for box in bpin.getBoxes())
        if layers != [SIDE_PIN_LAYER]:
            wrong.append("%s on %s" % (bterm.getName(), "/".join(layers) or "nothing"))
    if lane_master is not None:
        for mterm in lane_master.getMTerms():
            if not re.match(r"(us|ds)_", mterm.getName()):
                continue
            count += 1
            layers = shape_layers(box for mpin in mterm.getMPins() for box in mpin.getGeometry())
            if layers != [SIDE_PIN_LAYER]:
                wrong.append("rtmr_lane %s on %s" % (mterm.getName(), "/".join(layers) or "nothing"))
    record(level, "side pin layer", "%d pins, %d off %s" % (count, len(wrong), SIDE_PIN_LAYER),
           "%s alone" % SIDE_PIN_LAYER, count > 0 and not wrong)
    for line in wrong[:5]:
        print("  side pin: " + line)


# Each placed lane's M4 and M5 signal pins on the top's tracks of their layer
def check_lane_tracks(level, block, lanes):
    tech = block.getTech()
    tracks = {}
    for layer, vertical in (("M4", False), ("M5", True)):
        grid = block.findTrackGrid(tech.findLayer(layer))
        if grid is not None:
            tracks[layer] = set(grid.getGridX() if vertical else grid.getGridY())
    off = []
    count = 0
    for lane in lanes:
        for iterm in lane.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() not in ("SIGNAL", "CLOCK") or not mterm.getMPins():
                continue
            layer = mterm.getMPins()[0].getGeometry()[0].getTechLayer().getName()
            if layer not in ("M4", "M5"):
                continue
            count += 1
            box = iterm.getBBox()
            doubled = box.xMin() + box.xMax() if layer == "M5" else box.yMin() + box.yMax()
            if layer not in tracks or doubled % 2 or doubled // 2 not in tracks[layer]:
                off.append("%s/%s" % (lane.getName(), mterm.getName()))
    record(level, "lane pins on track", "%d of %d M4 and M5 pins off track" % (len(off), count),
           "0 off", count > 0 and not off)
    for name in off[:5]:
        print("  off track: " + name)


# The lane's pins and obstructions stay inside its outline. Anything beyond it blocks the rows
# and channels beside each placed lane, on the far side for a mirrored one.
def check_lane_abstract(level, block, master):
    if master is None:
        record(level, "lane abstract", "no rtmr_lane master", "inside the outline", False)
        return
    width = master.getWidth()
    height = master.getHeight()
    boxes = list(master.getObstructions())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            boxes.extend(mpin.getGeometry())
    outside = [box for box in boxes
               if box.xMin() < 0 or box.yMin() < 0 or box.xMax() > width or box.yMax() > height]
    reach = max([0] + [max(-box.xMin(), -box.yMin(), box.xMax() - width, box.yMax() - height)
                       for box in outside])
    record(level, "lane abstract", "%d shapes outside the outline, by up to %.3f um" % (
        len(outside), microns(block, reach)), "none", not outside)
    for box in outside[:5]:
        print("  abstract: %s (%.3f %.3f) (%.3f %.3f)" % (
            box.getTechLayer().getName(), microns(block, box.xMin()), microns(block, box.yMin()),
            microns(block, box.xMax()), microns(block, box.yMax())))


def check_lane(path, lefs):
    level = "rtmr_lane"
    block = open_database(path, lefs).getChip().getBlock()
    core = block.getCoreArea()
    die = block.getDieArea()

    start = floorplan_beside(path)
    start_block = open_database(start, lefs).getChip().getBlock() if start else block
    utilization = 100 * cell_area(start_block, ()) / area(start_block, start_block.getCoreArea())
    record(level, "start utilization", "%.1f%%" % utilization, "57%", LANE_UTILIZATION[0] <= utilization <= LANE_UTILIZATION[1],
           key="floorplan_lane_utilization")
    die_area = area(block, die)
    record(level, "die area", "%.1f um2" % die_area, "at most %.0f um2" % OUTLINE_AREA[level], die_area <= OUTLINE_AREA[level])
    placed = 100 * cell_area(block, ()) / area(block, core)
    print("%s: placed utilization %.1f%%, outline %.3f x %.3f um" % (
        level, placed, microns(block, die.dx()), microns(block, die.dy())))

    check_pins(level, block, [
        (r"us_", "west", None),
        (r"ds_", "east", None),
        (r".*", "north", None),
    ])
    check_side_layer(level, block)
    check_layers(level, block)
    check_scan(level, block)


def check_top(path, lefs):
    level = "rtmr_top"
    block = open_database(path, lefs).getChip().getBlock()
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    insts = {inst.getName(): inst for inst in block.getInsts()}

    # Outline
    aspect = height / width
    record(level, "outline", "%.2f x %.2f um, %.3f tall/wide" % (width, height, aspect), "about 1.3",
           ASPECT[0] <= aspect <= ASPECT[1])
    record(level, "die area", "%.1f um2" % (width * height), "at most %.0f um2" % OUTLINE_AREA[level],
           width * height <= OUTLINE_AREA[level])

    # Utilization over the free area (die less the lanes) and as sign-off counts it
    start = floorplan_beside(path)
    start_block = open_database(start, lefs).getChip().getBlock() if start else block
    lanes = [inst for inst in start_block.getInsts() if inst.getMaster().getName() == "rtmr_lane"]
    lane_area = sum(area(start_block, inst.getBBox()) for inst in lanes)
    core_area = area(start_block, start_block.getCoreArea())
    own = cell_area(start_block, ("fakeram_256x128", "fakeram_256x64"))
    free = 100 * own / (core_area - lane_area)
    signoff = 100 * (own + lane_area) / core_area
    record(level, "start utilization", "%.1f%% of the free area (sign-off's figure %.1f%%)" % (free, signoff),
           "53%", TOP_UTILIZATION[0] <= free <= TOP_UTILIZATION[1], key="floorplan_top_utilization")
    placed = 100 * cell_area(block, ("fakeram_256x128", "fakeram_256x64")) / (area(block, block.getCoreArea()) - lane_area)
    print("%s: placed utilization %.1f%% of the free area" % (level, placed))

    # Lane orientations and channels
    wrong = ["%s %s" % (name, insts[name].getOrient() if name in insts else "missing")
             for name, orientation in LANE_ORIENTATION.items()
             if name not in insts or insts[name].getOrient() != orientation]
    record(level, "lane orientation", ", ".join(wrong) or "R0 MX R0 MX", "R0 MX R0 MX", not wrong)

    placed_lanes = sorted((insts[name].getBBox() for name in LANE_ORIENTATION if name in insts),
                          key=lambda box: box.yMin())
    gaps = []
    if placed_lanes:
        gaps.append(("south margin", placed_lanes[0].yMin() - die.yMin()))
        gaps.append(("west margin", min(box.xMin() for box in placed_lanes) - die.xMin()))
        gaps.append(("east margin", die.xMax() - max(box.xMax() for box in placed_lanes)))
        for index, (lower, upper) in enumerate(zip(placed_lanes, placed_lanes[1:])):
            gaps.append(("channel %d%d" % (index, index + 1), upper.yMin() - lower.yMax()))
    widest = max((microns(block, gap) for _, gap in gaps), default=0.0)
    listing = ", ".join("%s %.2f" % (name, microns(block, gap)) for name, gap in gaps)
    record(level, "channels", listing + " um", "at most %.0f um" % CHANNEL_MAX,
           bool(gaps) and widest <= CHANNEL_MAX and min(gap for _, gap in gaps) >= 0)

    # SRAM halos and the side their pins face
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")]
    halo = int(SRAM_HALO * block.getDbUnitsPerMicron())
    intruders = []
    facing = []
    for sram in srams:
        box = sram.getBBox()
        for inst in block.getInsts():
            if is_macro(inst) or not inst.isPlaced():
                continue
            cell = inst.getBBox()
            if cell.xMax() > box.xMin() - halo and cell.xMin() < box.xMax() + halo and \
               cell.yMax() > box.yMin() - halo and cell.yMin() < box.yMax() + halo:
                intruders.append("%s near %s" % (inst.getName(), sram.getName()))
        # The pin edge is the west one in R0 and the east one in MY; the logic that the SRAM's
        # signal pins reach must lie on that side.
        pin_side = "west" if sram.getOrient() in ("R0", "MX") else "east"
        xs = []
        for iterm in sram.getITerms():
            net = iterm.getNet()
            if net is None or iterm.getSigType() != "SIGNAL":
                continue
            for other in net.getITerms():
                inst = other.getInst()
                if inst != sram and not is_macro(inst) and inst.isPlaced():
                    xs.append((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2)
        if not xs:
            facing.append("%s: no placed logic" % sram.getName())
            continue
        centre = sum(xs) / len(xs)
        logic_side = "west" if centre < (box.xMin() + box.xMax()) / 2 else "east"
        if logic_side != pin_side:
            facing.append("%s %s, pins %s, logic %s" % (sram.getName(), sram.getOrient(), pin_side, logic_side))
    record(level, "SRAM halo", "%d SRAMs, %d cells inside %.1f um" % (len(srams), len(intruders), SRAM_HALO),
           "no cell", bool(srams) and not intruders)
    for line in intruders[:5]:
        print("  halo: " + line)
    record(level, "SRAM facing", "; ".join(facing) or "%d face their logic" % len(srams), "pins toward logic",
           bool(srams) and not facing)

    # Pins: PHY words beside their lane, phases at the middle of the sides
    def beside_lane(name):
        lane = insts.get("u_lane" + name[2])
        if lane is None:
            return (0.0, 0.0)
        return (microns(block, lane.getBBox().yMin()), microns(block, lane.getBBox().yMax()))

    middle = height / 2
    check_pins(level, block, [
        (r"us\d_", "west", beside_lane),
        (r"ds\d_", "east", beside_lane),
        (r"clk_phase_west", "west", lambda name: (middle - 10, middle + 10)),
        (r"clk_phase_east", "east", lambda name: (middle - 10, middle + 10)),
        (r"(axi_|irq|clk_phase_north|sbrx|sbtx)", "north", None),
        (r"clk_core$", "south", lambda name: (0.0, 5.0)),
        (r"(scan_|rst_)", "south", lambda name: (0.0, width / 4)),
    ])
    # Every top port meets a cell at the edge, its buffer
    far = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or bterm.getSigType() != "SIGNAL" or not bterm.getBPins():
            continue
        pin = bterm.getBBox()
        cells = [iterm.getInst().getBBox() for iterm in net.getITerms()
                 if not is_macro(iterm.getInst()) and iterm.getInst().isPlaced()]
        reach = min((abs((box.xMin() + box.xMax() - pin.xMin() - pin.xMax()) / 2) +
                     abs((box.yMin() + box.yMax() - pin.yMin() - pin.yMax()) / 2) for box in cells),
                    default=None)
        if reach is None or microns(block, reach) > PORT_BUFFER_REACH:
            far.append(bterm.getName())
    record(level, "port buffers", "%d ports without a cell within %.0f um" % (len(far), PORT_BUFFER_REACH),
           "0", not far)
    for name in far[:5]:
        print("  port: " + name)

    # Lane abstract and side pins
    lane_master = next((inst.getMaster() for inst in block.getInsts()
                        if inst.getMaster().getName() == "rtmr_lane"), None)
    check_lane_abstract(level, block, lane_master)
    check_side_layer(level, block, lane_master)
    check_lane_tracks(level, block, [insts[name] for name in LANE_ORIENTATION if name in insts])

    check_layers(level, block)
    check_scan(level, block)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lane", help="the lane's placed database")
    parser.add_argument("--top", help="the top's placed database")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files for a DEF")
    args = parser.parse_args()
    if not args.lane and not args.top:
        parser.error("give --lane, --top or both")

    for path, check in ((args.lane, check_lane), (args.top, check_top)):
        if path is None:
            continue
        if not os.path.exists(path):
            record(os.path.basename(path), "database", "missing: " + path, "present", False)
            continue
        check(path, args.lef)

    listed = pending_keys()
    counts = {"pass": 0, "open": 0, "FAIL": 0}
    print("%-10s %-18s %-58s %-18s %s" % ("level", "check", "figure", "target", "verdict"))
    for level, check, figure, target, passed, key in results:
        if key in listed:
            verdict = "FAIL (passes, but signoff/pending lists %s)" % key if passed else "open (signoff/pending: %s)" % key
        else:
            verdict = "pass" if passed else "FAIL"
        counts[verdict.split()[0]] += 1
        print("%-10s %-18s %-58s %-18s %s" % (level, check, figure, target, verdict))
    print("%d passed, %d open, %d failed" % (counts["pass"], counts["open"], counts["FAIL"]))
    sys.exit(1 if counts["FAIL"] else 0)


main()
