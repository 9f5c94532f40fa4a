"""Gorlitz-SAB floorplan check."""

# Run with OpenROAD's Python:
#   openroad -python -exit flow/scripts/check_floorplan.py --odb PLACED.odb [--floorplan 2_floorplan.odb] [--chains]
#   openroad -python -exit flow/scripts/check_floorplan.py --def PLACED.def --floorplan 2_floorplan.odb [--chains]

import argparse
import os
import re
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
MACROS = ["fakeram_256x64", "fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_64x64"]

# floorplan targets
UTILIZATION = 54.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
# The planned figure is the starting utilization: the netlist that the
# floorplan places (after the scan swap and tie cells) with the macros, over
# the fixed core. Taps are left out, since they belong to the rows.
PLANNED_TOLERANCE = 0.5
# After placement the scan swap (about 2.3 points at 9,000 flops), port
# buffers and repair buffers (about 4) and taps (0.2) come on top of the
# planned 54%. A placed design above 62% has outgrown the fixed outline.
PLACED_MAX = 62.0
KEEP_OUT = 5.0
SHORT_ROW = 14.0
TAP_DISTANCE = 30.0
PASS_SPAN = (46.0, 94.0)
ZONE = 12.0
CHAINS = 16
# wire and slew buffers that repair may put on one chain hop
BUFFER_HOPS = 20

failures = []


def check(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def read_settings(*paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip()
    return settings


def load(arguments):
    db = odb.dbDatabase.create()
    if arguments.odb:
        odb.read_db(db, arguments.odb)
    else:
        lefs = [os.path.join(PLATFORM, "lef/asap7_tech_1x_201209.lef")]
        lefs += [os.path.join(PLATFORM, f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
        lefs += [os.path.join(PLATFORM, f"lef/{macro}.lef") for macro in MACROS]
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), arguments.def_file)
    return db.getChip().getBlock()


def microns(value, dbu):
    return value / dbu


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(rect, dbu):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


def pin_side(inst, dbu):
    """Edge of the macro that holds its signal pins, from the placed pin shapes."""
    box = box_of(inst.getBBox(), dbu)
    centre = (box[0] + box[2]) / 2
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        xs.append((pin.xMin() + pin.xMax()) / 2 / dbu)
    if not xs:
        return None
    west = sum(1 for x in xs if x < centre)
    if west == len(xs):
        return "west"
    if west == 0:
        return "east"
    return "both"


def expected_side(name):
    if name.startswith("mesh_") or name == "core_clk":
        return "north", {"M5", "M7"}
    if name.startswith(("link_tx_", "link_rx_")) or name == "link_clk":
        return "south", {"M5", "M7"}
    if name.startswith("pass_out_data"):
        return "east", {"M4", "M6"}
    return "west", {"M4", "M6"}


def check_outline(block, settings, dbu, from_def):
    print("outline")
    core = box_of(block.getCoreArea(), dbu)
    if from_def:
        # A DEF carries no core area, and the one derived from its rows stops
        # where the macros cut them, so the outline's own figure stands in.
        core = tuple(float(value) for value in settings["CORE_AREA"].split())
        print("note  the core is taken from CORE_AREA, since a DEF does not record it")
    die = box_of(block.getDieArea(), dbu)
    width = core[2] - core[0]
    height = core[3] - core[1]
    check(width > height, f"core {width:.3f} x {height:.3f} um is wider east to west")
    check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
          f"core aspect {width / height:.3f}:1 within {ASPECT_TOLERANCE} of {ASPECT}:1")
    planned_core = [float(value) for value in settings.get("CORE_AREA", "0 0 0 0").split()]
    check(all(abs(a - b) < 0.001 for a, b in zip(core, planned_core)),
          f"core {core} matches CORE_AREA of flow/outline.mk")
    check(die[0] <= core[0] and die[1] <= core[1] and die[2] >= core[2] and die[3] >= core[3],
          "core lies inside the die")
    return core


def floorplan_areas(path):
    """Standard-cell and macro area of the floorplan's netlist, in um2."""
    if not os.path.isfile(path):
        check(False, f"floorplan database {path} found")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif master.getType() == "CORE_WELLTAP" or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        else:
            cells += area
    return cells, macros


def check_utilization(block, floorplan_path, core, dbu):
    print("utilization")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif master.getType() not in ("CORE_SPACER",) and not master.getName().startswith(("FILLER", "DECAP")):
            cells += area
        if not inst.isPlaced():
            unplaced += 1
    planned_areas = floorplan_areas(floorplan_path)
    if planned_areas:
        planned = 100 * sum(planned_areas) / core_area
        check(abs(planned - UTILIZATION) <= PLANNED_TOLERANCE,
              f"planned utilization {planned:.2f}% ({planned_areas[0]:.0f} um2 cells and {planned_areas[1]:.0f} um2 "
              f"macros in {os.path.basename(floorplan_path)}) within {PLANNED_TOLERANCE} of {UTILIZATION}%")
    placed = 100 * (cells + macros) / core_area
    check(UTILIZATION - PLANNED_TOLERANCE <= placed <= PLACED_MAX,
          f"placed utilization {placed:.2f}% ({cells:.0f} um2 cells and taps, {macros:.0f} um2 macros) "
          f"within {UTILIZATION - PLANNED_TOLERANCE}% to {PLACED_MAX}%")
    check(unplaced == 0, f"{unplaced} instances unplaced")


def check_macros(block, core, dbu):
    print("macros")
    grid = block.getTech().getManufacturingGrid() or 1
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(macros) == 24, f"{len(macros)} macros placed, 24 expected")
    boxes = {inst.getName(): box_of(inst.getBBox(), dbu) for inst in macros}
    rows = [box_of(row.getBBox(), dbu) for row in block.getRows()]
    for inst in macros:
        name = inst.getName()
        box = boxes[name]
        label = f"{inst.getMaster().getName()} {name}"
        status = inst.getPlacementStatus()
        check(status in ("FIRM", "LOCKED", "COVER"), f"{label} is fixed ({status})")
        check(inst.getOrient() in ("R0", "MY", "MX", "R180"),
              f"{label} orientation {inst.getOrient()} keeps its M4 pins horizontal")
        check(core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3],
              f"{label} lies inside the core")
        x, y = inst.getLocation()
        check(x % grid == 0 and y % grid == 0, f"{label} at ({x}, {y}) is on the manufacturing grid")
        others = [other for other, other_box in boxes.items() if other != name and overlaps(box, other_box)]
        check(not others, f"{label} overlaps no other macro {others if others else ''}".rstrip())

        # pins face the logic across a channel free of macros and rows
        side = pin_side(inst, dbu)
        check(side in ("west", "east"), f"{label} has its signal pins on one edge ({side})")
        if side == "west":
            strip = (box[0] - KEEP_OUT, box[1], box[0], box[3])
        else:
            strip = (box[2], box[1], box[2] + KEEP_OUT, box[3])
        inside = core[0] <= strip[0] + 1e-6 and strip[2] <= core[2] + 1e-6
        blocking = [other for other, other_box in boxes.items() if other != name and overlaps(strip, other_box)]
        crowded = sum(1 for row in rows if overlaps(strip, row))
        check(inside and not blocking and crowded == 0,
              f"{label} pins face {side} into a {KEEP_OUT} um channel inside the core, "
              f"free of macros and rows {blocking if blocking else ''}".rstrip())

        # flush with the west or east edge, or far enough from it for a tapped row
        for edge, gap in (("west", box[0] - core[0]), ("east", core[2] - box[2])):
            if gap < SHORT_ROW:
                check(gap < 1e-6, f"{label} stands flush with the {edge} edge or {SHORT_ROW} um from it ({gap:.3f} um)")


def check_taps(block, dbu):
    print("taps")
    rows = {}
    taps = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = box_of(inst.getBBox(), dbu)
        key = round(box[1] * 1000)
        centre = (box[0] + box[2]) / 2
        if master.getName().startswith("TAPCELL"):
            taps.setdefault(key, []).append(centre)
        elif master.getType() == "CORE":
            rows.setdefault(key, []).append(centre)
    pitch = round(0.27 * 1000)
    far = 0
    for key, centres in rows.items():
        for centre in centres:
            below = taps.get(key, []) + taps.get(key - pitch, [])
            above = taps.get(key, []) + taps.get(key + pitch, [])
            if not any(abs(tap - centre) <= TAP_DISTANCE for tap in below) or \
               not any(abs(tap - centre) <= TAP_DISTANCE for tap in above):
                far += 1
    check(far == 0, f"{far} cells lie more than {TAP_DISTANCE} um from a tap along one of their wells")
    short = [row for row in block.getRows() if (row.getBBox().xMax() - row.getBBox().xMin()) / dbu < SHORT_ROW]
    untapped = 0
    for row in short:
        key = round(row.getBBox().yMin() / dbu * 1000)
        if not taps.get(key):
            untapped += 1
    check(untapped == 0, f"{untapped} of {len(short)} rows under {SHORT_ROW} um have no tap")


def check_pins(block, core, dbu):
    print("pins")
    die = box_of(block.getDieArea(), dbu)
    tech = block.getTech()
    wrong = {}
    count = 0
    band = (core[1] + PASS_SPAN[0], core[1] + PASS_SPAN[1])
    outside_band = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = bterm.getBPins()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in pins for box in pin.getBoxes()}
            check(bool(layers) and layers <= {"M8", "M9"}, f"supply {name} pins on {sorted(layers)} (M8, M9 only)")
            continue
        count += 1
        boxes = [box for pin in pins for box in pin.getBoxes()]
        if not boxes or str(pins[0].getPlacementStatus()) not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            wrong.setdefault("unplaced", []).append(name)
            continue
        box = box_of(boxes[0], dbu)
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distance, key=distance.get)
        layer = boxes[0].getTechLayer().getName()
        want_side, want_layers = expected_side(name)
        if side != want_side or layer not in want_layers:
            wrong.setdefault(f"{want_side} on {sorted(want_layers)}", []).append(f"{name} ({side}, {layer})")
        if name.startswith("pass_") and not band[0] <= y <= band[1]:
            outside_band += 1
    check(count > 0, f"{count} signal pins")
    for rule, names in wrong.items():
        check(False, f"{len(names)} pins break '{rule}', e.g. {names[:3]}")
    if not wrong:
        check(True, "every signal pin on its interface's edge and layers")
    check(outside_band == 0, f"{outside_band} pass-through pins outside y = {band[0]:.1f} to {band[1]:.1f} um")


def pass_register(bterm):
    """The register behind a pass-through port, through at most two buffers or inverters."""
    net = bterm.getNet()
    want_input = bterm.getIoType() == "INPUT"
    for _ in range(3):
        following = None
        for iterm in net.getITerms():
            if iterm.isInputSignal() != want_input:
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith(("SDFH", "DFFHQN")):
                return inst
            if master.startswith(("BUF", "INV", "HB")):
                for other in inst.getITerms():
                    if other.getSigType() == "SIGNAL" and other.isInputSignal() != want_input:
                        following = other.getNet()
        if following is None:
            return None
        net = following
    return None


def check_pass_zones(block, core, dbu):
    print("pass-through zones")
    band = (core[1] + PASS_SPAN[0], core[1] + PASS_SPAN[1])
    for prefix, edge in (("pass_in_data", "west"), ("pass_out_data", "east")):
        missing = outside = 0
        for bit in range(576):
            bterm = block.findBTerm(f"{prefix}[{bit}]")
            inst = pass_register(bterm) if bterm else None
            if inst is None:
                missing += 1
                continue
            box = box_of(inst.getBBox(), dbu)
            near = box[0] - core[0] <= ZONE if edge == "west" else core[2] - box[2] <= ZONE
            if not (near and band[0] <= box[1] and box[3] <= band[1]):
                outside += 1
        check(missing == 0 and outside == 0,
              f"{prefix} registers within {ZONE} um of the {edge} edge between y = {band[0]:.1f} and {band[1]:.1f} um "
              f"({missing} not found, {outside} outside)")


def check_layers(block, settings):
    print("layers")
    check(settings.get("MAX_ROUTING_LAYER") == "M7", f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')} (M7)")
    signal_layers = set()
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None:
                signal_layers.add(layer.getName())
    if routed == 0:
        print("note  no signal net is routed yet: only pin layers and settings are judged")
    high = {layer for layer in signal_layers if layer in ("M8", "M9", "Pad")}
    check(not high, f"no signal wire above M7 {sorted(high) if high else ''}".rstrip())
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getName())
    check({"M8", "M9"} <= supply_layers, f"supply straps on {sorted(supply_layers)} reach M8 and M9")


def chain_step(net, seen, index, depth=0):
    """The next flop's SI pin from a chain net, through lockup latches and
    buffers. A flop's output also feeds its functional loads, so a buffer is
    followed only where it leads on to a scan input."""
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() not in seen:
            return iterm
    if depth >= BUFFER_HOPS:
        return None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith(("DLL", "BUF", "HB")) and iterm.isInputSignal():
            output = inst.findITerm("Q") or inst.findITerm("Y")
            if output is not None and output.getNet() is not None:
                found = chain_step(output.getNet(), seen, index, depth + 1)
                if found is not None:
                    return found
    return None


def chain_reaches(net, port, visited, depth):
    """Whether a net reaches the port through repair's wire buffers and the
    scan_en gate at the port."""
    if net.getName() in visited or depth > BUFFER_HOPS:
        return False
    visited.add(net.getName())
    if port in {b.getName() for b in net.getBTerms()}:
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        gate = inst.getName().startswith("scan_gate_") and iterm.getMTerm().getName() == "A"
        if (gate or inst.getMaster().getName().startswith(("BUF", "HB"))) and iterm.isInputSignal():
            output = inst.findITerm("Y")
            if output is not None and output.getNet() is not None and chain_reaches(output.getNet(), port, visited, depth + 1):
                return True
    return False


def check_scan(block, chains):
    print("scan")
    scan = plain = latches = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            scan += 1
        elif master.startswith("DFF"):
            plain += 1
        elif master.startswith(("DLL", "DHL")):
            latches += 1
    check(scan > 0 and plain == 0, f"{scan} scan flops, {plain} flops without scan, {latches} latches")
    if not chains:
        print("note  chains are not stitched yet: the chain checks run with --chains")
        return
    lengths = []
    seen = set()
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        length = 0
        net = bterm.getNet() if bterm else None
        while net is not None and length <= 20000:
            step = chain_step(net, seen, index)
            if step is None:
                check(chain_reaches(net, f"scan_out[{index}]", set(), 0),
                      f"chain {index} ends on scan_out[{index}] after {length} flops")
                break
            inst = step.getInst()
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
        lengths.append(length)
    check(sum(lengths) == scan, f"chains hold {sum(lengths)} of {scan} scan flops")
    check(max(lengths) - min(lengths) <= 1, f"chains balanced within one flop ({min(lengths)} to {max(lengths)})")


def main():
    parser = argparse.ArgumentParser(description="Check the placed design against the floorplan and scan targets.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--layout", default="flow/layout.mk")
    parser.add_argument("--outline", default="flow/outline.mk")
    parser.add_argument("--floorplan", help="the floorplan's database (default: 2_floorplan.odb beside --odb)")
    parser.add_argument("--chains", action="store_true", help="also trace the stitched scan chains")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config, arguments.layout, arguments.outline)
    block = load(arguments)
    dbu = block.getDbUnitsPerMicron()
    print(f"check_floorplan: {arguments.odb or arguments.def_file}")
    core = check_outline(block, settings, dbu, arguments.def_file is not None)
    source = arguments.odb or arguments.def_file
    floorplan_path = arguments.floorplan or os.path.join(os.path.dirname(os.path.abspath(source)), "2_floorplan.odb")
    check_utilization(block, floorplan_path, core, dbu)
    check_macros(block, core, dbu)
    check_taps(block, dbu)
    check_pins(block, core, dbu)
    check_pass_zones(block, core, dbu)
    check_layers(block, settings)
    check_scan(block, arguments.chains)
    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} failed")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
