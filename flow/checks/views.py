#!/usr/bin/env python3
"""Check the hand-off views that flow/scripts/views.tcl writes.

    views.py DIR

Fails unless every view is there and not empty, and:
- the LEF abstract is one macro of the die's size whose pins are the
  netlist's ports;
- each Liberty model (func and shift, slow and fast) has one cell with the
  same pins, and clock-to-output arcs;
- in each mode, every clock-to-output arc of the slow model takes at least
  1.5 times as long as the same arc of the fast model. Each such arc runs
  through the clock tree and a register, whose cells slow down by 1.55 to
  1.85 from FF to SS. A fast model written in a session with the slow corner
  loaded too mixes in the slow corner's delays (its arcs came out only 1.19
  times faster), which hides hold misses at the top;
- each mode's SDC creates that mode's clocks and nothing else.

A line of a view that the check cannot read fails it too.
"""

import re
import sys
from pathlib import Path

DESIGN = "gorlitz_sab"
DIE = (223.560, 141.480)
MODES = {"func": {"core_clk", "link_clk", "ring_clk"}, "shift": {"scan_clk"}}
CORNERS = ("slow", "fast")
RATIO = 1.5
SUPPLIES = {"VDD", "VSS"}


class Failure(Exception):
    pass


def bus_bits(name, msb, lsb):
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def netlist_ports(path):
    """Port bits of the top module of a flat netlist."""
    text = path.read_text()
    match = re.search(r"\bmodule\s+" + DESIGN + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Failure(f"{path.name}: no module {DESIGN}")
    ports = set()
    for direction, width, names in re.findall(
        r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", match.group(1), re.M
    ):
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                raise Failure(f"{path.name}: cannot read port declaration '{name}'")
            if width:
                msb, lsb = re.findall(r"\d+", width)
                ports.update(bus_bits(name, msb, lsb))
            else:
                ports.add(name)
    if not ports:
        raise Failure(f"{path.name}: module {DESIGN} declares no ports")
    return ports


def lef_macro(path):
    text = path.read_text()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if macros != [DESIGN]:
        raise Failure(f"{path.name}: macros {macros}, not {DESIGN} alone")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise Failure(f"{path.name}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    if abs(width - DIE[0]) > 0.001 or abs(height - DIE[1]) > 0.001:
        raise Failure(f"{path.name}: size {width} x {height} um, not the die's {DIE[0]} x {DIE[1]} um")
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", text, re.M))
    return pins, (width, height)


def liberty_groups(text, path):
    """Nested groups of a Liberty file as (kind, name, attributes, children)."""
    pos = 0
    root = ("library", None, {}, [])
    stack = [root]
    token = re.compile(
        r'\s*(?:'
        r'(?P<comment>/\*.*?\*/)|'
        r'(?P<open>(?P<kind>[A-Za-z_][\w.]*)\s*\((?P<name>[^)]*)\)\s*\{)|'
        r'(?P<close>\})|'
        r'(?P<simple>(?P<attribute>[A-Za-z_][\w.]*)[ \t]*:[ \t]*(?P<value>"[^"\n]*"|[^;\n]*?)[ \t]*;?[ \t]*(?=\n|$))|'
        r'(?P<complex>(?P<function>[A-Za-z_][\w.]*)\s*\((?P<arguments>.*?)\)\s*;)|'
        r'(?P<cont>\\\n)'
        r')',
        re.S,
    )
    first = True
    end = len(text.rstrip())
    while pos < end:
        match = token.match(text, pos)
        if not match:
            line = text.count("\n", 0, pos) + 1
            raise Failure(f"{path.name}: cannot read line {line}: {text[pos:pos + 60].strip()!r}")
        pos = match.end()
        if match.group("comment") or match.group("cont"):
            continue
        if match.group("open"):
            kind, name = match.group("kind"), match.group("name").strip().strip('"')
            group = (kind, name, {}, [])
            if first:
                if kind != "library":
                    raise Failure(f"{path.name}: starts with {kind}, not library")
                stack[-1] = group
                root = group
                first = False
                continue
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                stack.pop()
                if text[pos:].strip():
                    raise Failure(f"{path.name}: text after the library's end")
                break
            stack.pop()
        elif match.group("simple"):
            stack[-1][2][match.group("attribute")] = match.group("value").strip().strip('"')
        elif match.group("complex"):
            stack[-1][2].setdefault(match.group("function"), []).append(match.group("arguments"))
    if stack:
        raise Failure(f"{path.name}: the library group is not closed")
    return root


def numbers(entries):
    values = []
    for entry in entries:
        for number in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", entry):
            values.append(float(number))
    return values


def liberty_model(path):
    """Pins and the worst clock-to-output delay of each arc of a model."""
    library = liberty_groups(path.read_text(), path)
    cells = [group for group in library[3] if group[0] == "cell"]
    if [cell[1] for cell in cells] != [DESIGN]:
        raise Failure(f"{path.name}: cells {[cell[1] for cell in cells]}, not {DESIGN} alone")
    pins = set()
    arcs = {}

    def visit_pin(pin, name):
        pins.add(name)
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type", "combinational")
            if kind not in ("rising_edge", "falling_edge"):
                continue
            related = timing[2].get("related_pin")
            if not related:
                raise Failure(f"{path.name}: an arc of pin {name} has no related_pin")
            values = []
            for table in timing[3]:
                if table[0] in ("cell_rise", "cell_fall"):
                    values += numbers(table[2].get("values", []))
            if not values:
                raise Failure(f"{path.name}: arc {related} -> {name} has no delay table")
            arcs[(related, name, kind)] = max(values)

    for group in cells[0][3]:
        if group[0] == "pin":
            visit_pin(group, group[1])
        elif group[0] == "bus":
            width = None
            for child in group[3]:
                if child[0] == "pin":
                    visit_pin(child, child[1])
            bus_type = group[2].get("bus_type")
            if bus_type:
                for library_group in library[3]:
                    if library_group[0] == "type" and library_group[1] == bus_type:
                        width = (library_group[2].get("bit_from"), library_group[2].get("bit_to"))
            if width is None or None in width:
                raise Failure(f"{path.name}: bus {group[1]} has no type with its bits")
            pins.update(bus_bits(group[1], *width))
    return pins, arcs


def sdc_clocks(path):
    clocks = set(re.findall(r"^create_clock\s+-name\s+(\S+)", path.read_text(), re.M))
    if not clocks:
        raise Failure(f"{path.name}: creates no clock")
    return clocks


def check(directory):
    names = [f"{DESIGN}.gds", f"{DESIGN}.v", f"{DESIGN}.lef", f"{DESIGN}.spef"]
    names += [f"{DESIGN}_{mode}.sdc" for mode in MODES]
    names += [f"{DESIGN}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    for name in names:
        path = directory / name
        if not path.is_file() or path.stat().st_size == 0:
            raise Failure(f"{name} is missing or empty")
    ports = netlist_ports(directory / f"{DESIGN}.v")
    lef_pins, size = lef_macro(directory / f"{DESIGN}.lef")
    if not SUPPLIES <= lef_pins:
        raise Failure(f"LEF has no supply pin {sorted(SUPPLIES - lef_pins)}")
    if lef_pins - SUPPLIES != ports:
        raise Failure(f"LEF pins and netlist ports differ: {sorted((lef_pins - SUPPLIES) ^ ports)[:8]}")
    print(f"views: LEF {size[0]} x {size[1]} um with {len(ports)} signal pins, as the netlist's ports")
    for mode, expected in MODES.items():
        clocks = sdc_clocks(directory / f"{DESIGN}_{mode}.sdc")
        if clocks != expected:
            raise Failure(f"{DESIGN}_{mode}.sdc creates {sorted(clocks)}, not {sorted(expected)}")
        models = {}
        for corner in CORNERS:
            name = f"{DESIGN}_{mode}_{corner}.lib"
            pins, arcs = liberty_model(directory / name)
            pins -= SUPPLIES
            if pins != ports:
                raise Failure(f"{name}: pins differ from the netlist's ports: {sorted(pins ^ ports)[:8]}")
            if not arcs:
                raise Failure(f"{name}: no clock-to-output arc")
            models[corner] = arcs
        slow, fast = models["slow"], models["fast"]
        if set(slow) != set(fast):
            raise Failure(f"{mode}: the slow and fast models have different arcs")
        too_close = [arc for arc in slow if fast[arc] <= 0 or slow[arc] < RATIO * fast[arc]]
        if too_close:
            arc = too_close[0]
            raise Failure(
                f"{mode}: {len(too_close)} of {len(slow)} clock-to-output arcs of the slow model take less than "
                f"{RATIO} times the fast model's, e.g. {arc[0]} -> {arc[1]} {slow[arc]:.1f} slow, {fast[arc]:.1f} fast"
            )
        worst = max(slow, key=slow.get)
        ratio = min(slow[arc] / fast[arc] for arc in slow)
        print(
            f"views: {mode} clocks {' '.join(sorted(clocks))}; {len(slow)} clock-to-output arcs, "
            f"each at least {ratio:.2f} times slower in the slow model; "
            f"slowest {worst[0]} -> {worst[1]} {slow[worst]:.1f} slow, {fast[worst]:.1f} fast"
        )


def main():
    if len(sys.argv) != 2:
        print("usage: views.py DIR")
        return 2
    directory = Path(sys.argv[1])
    try:
        check(directory)
    except (Failure, OSError) as error:
        print(f"views: FAIL {error}")
        return 1
    print(f"views: PASS {directory}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
