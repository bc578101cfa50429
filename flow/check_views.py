#!/usr/bin/env python3
"""Checks of the hand-off views against the routed block."""
import argparse
import re
import sys
from pathlib import Path

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unread(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")


# views

def read_lef(path, macro):
    """Pins and outline of one macro: {name: {direction, use, shapes}}, size, obstructions."""
    pins = {}
    obstructions = []
    size = None
    origin = (0.0, 0.0)
    state = None
    pin = None
    layer = None
    with open(path) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if state is None:
            if words[:2] == ["MACRO", macro]:
                state = "macro"
            continue
        if state == "macro":
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
                state = ("pin", words[1])
            elif words[0] == "OBS":
                state = "obs"
            elif words[0] in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                pass
            elif words[:2] == ["END", macro]:
                state = "closed"
                break
            else:
                raise Unread(f"{where}: unread line in macro {macro}: {line.strip()}")
        elif isinstance(state, tuple) and state[0] == "pin":
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "PORT":
                state = ("port", state[1])
                layer = None
            elif words[0].startswith("ANTENNA") or words[0] in ("SHAPE", "TAPERRULE", "MUSTJOIN", "PROPERTY"):
                pass
            elif words[:2] == ["END", state[1]]:
                state = "macro"
            else:
                raise Unread(f"{where}: unread line in pin {state[1]}: {line.strip()}")
        elif isinstance(state, tuple) and state[0] == "port":
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise Unread(f"{where}: unread rectangle: {line.strip()}")
                x1, y1, x2, y2 = (float(value) for value in values)
                pin["shapes"].append((layer, min(x1, x2) + origin[0], min(y1, y2) + origin[1],
                                      max(x1, x2) + origin[0], max(y1, y2) + origin[1]))
            elif words == ["END"]:
                state = ("pin", state[1])
            else:
                raise Unread(f"{where}: unread line in a port of {state[1]}: {line.strip()}")
        elif state == "obs":
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [float(word) for word in words[1:] if word != ";"]
                if len(values) != 4:
                    raise Unread(f"{where}: unread rectangle: {line.strip()}")
                obstructions.append((layer, values[0] + origin[0], values[1] + origin[1],
                                     values[2] + origin[0], values[3] + origin[1]))
            elif words == ["END"]:
                state = "macro"
            else:
                raise Unread(f"{where}: unread line in the obstructions: {line.strip()}")
    if state is None:
        raise Unread(f"{path}: no macro {macro}")
    if state != "closed":
        raise Unread(f"{path}: macro {macro} has no END")
    if size is None:
        raise Unread(f"{path}: macro {macro} has no SIZE")
    return pins, size, obstructions


def def_entries(handle, path):
    """Yield (line number, text) of each entry of the PINS section."""
    text = []
    start = None
    for number, line in handle:
        stripped = line.strip()
        if stripped.startswith("END PINS"):
            if text:
                raise Unread(f"{path}:{start}: pin entry without its closing ';'")
            return
        if not text:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise Unread(f"{path}:{number}: unread line in PINS: {stripped}")
            start = number
        text.append(stripped)
        if stripped.endswith(";"):
            yield start, " ".join(text)[:-1]
            text = []
    raise Unread(f"{path}: PINS has no END")


def read_def(path):
    """Pins and die of a DEF: {name: {direction, use, net, shapes}}, (x1, y1, x2, y2)."""
    pins = {}
    units = None
    die = None
    with open(path) as file:
        handle = enumerate(file, 1)
        for number, line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                if len(numbers) != 4:
                    raise Unread(f"{path}:{number}: only a rectangular die is read: {line.strip()}")
                die = numbers
            elif words[:1] == ["PINS"]:
                if units is None or die is None:
                    raise Unread(f"{path}: PINS before UNITS or DIEAREA")
                for start, entry in def_entries(handle, path):
                    name, pin = read_def_pin(entry, units, f"{path}:{start}")
                    pins[name] = pin
                break
    if die is None or units is None:
        raise Unread(f"{path}: no DIEAREA or UNITS")
    return pins, [value / units for value in die]


def read_def_pin(entry, units, where):
    words = entry.split()
    if words[0] != "-":
        raise Unread(f"{where}: unread pin entry: {entry[:80]}")
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "net": None, "shapes": []}
    ports = []
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise Unread(f"{where}: unread word '{words[index]}' in pin {name}")
        keyword = words[index + 1]
        index += 2
        if keyword == "NET":
            pin["net"] = words[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = words[index]
            index += 1
        elif keyword == "PORT":
            port = {"layers": [], "place": None}
            ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"layers": [], "place": None}
                ports.append(port)
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            if words[index] != "(" or words[index + 3] != ")" or words[index + 4] != "(" or words[index + 7] != ")":
                raise Unread(f"{where}: unread layer shape in pin {name}")
            x1, y1 = float(words[index + 1]), float(words[index + 2])
            x2, y2 = float(words[index + 5]), float(words[index + 6])
            port["layers"].append((layer, x1, y1, x2, y2))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None or words[index] != "(" or words[index + 3] != ")":
                raise Unread(f"{where}: unread placement in pin {name}")
            port["place"] = (float(words[index + 1]), float(words[index + 2]), words[index + 4])
            index += 5
        else:
            raise Unread(f"{where}: pin {name} has '+ {keyword}', which this check does not read")
    for port in ports:
        if port["place"] is None:
            raise Unread(f"{where}: pin {name} has a port without placement")
        x, y, orientation = port["place"]
        if orientation not in ORIENTATIONS:
            raise Unread(f"{where}: pin {name} has orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in port["layers"]:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            pin["shapes"].append((layer, (min(ax, bx) + x) / units, (min(ay, by) + y) / units,
                                  (max(ax, bx) + x) / units, (max(ay, by) + y) / units))
    return name, pin


def read_verilog_ports(path, module):
    """{bit name: direction} of a module's ports, from its header declarations."""
    ports = {}
    listed = None
    header = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if listed is None:
                header += " " + stripped
                if re.search(rf"\bmodule\s+{re.escape(module)}\b", header) and ";" in header:
                    match = re.search(rf"\bmodule\s+{re.escape(module)}\s*\((.*?)\)\s*;", header)
                    if not match:
                        raise Unread(f"{path}:{number}: unread header of module {module}")
                    listed = [name.strip() for name in match.group(1).split(",")]
                continue
            if not stripped:
                continue
            match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;", stripped)
            if not match:
                break
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    if listed is None:
        raise Unread(f"{path}: no module {module}")
    declared = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if set(listed) != declared:
        raise Unread(f"{path}: the port list and the declarations of {module} differ: "
                     f"{sorted(set(listed) ^ declared)[:10]}")
    return ports


def read_liberty_pins(path, cell):
    """{pin: direction} and the supply pins of one cell."""
    pins = {}
    supplies = set()
    text = Path(path).read_text()
    match = re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text)
    if not match:
        raise Unread(f"{path}: no cell {cell}")
    body = text[match.end():]
    for found in re.finditer(r'\b(pg_pin|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', body):
        if found.group(1) == "pg_pin":
            supplies.add(found.group(2))
            continue
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", body[found.end():found.end() + 400])
        if not direction:
            raise Unread(f"{path}: pin {found.group(2)} has no direction right after its header")
        pins[found.group(2)] = direction.group(1)
    if not pins:
        raise Unread(f"{path}: cell {cell} has no pins")
    return pins, supplies


# pins

def sides(shapes, width, height, tolerance):
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 <= tolerance:
            found.add("west")
        if x2 >= width - tolerance:
            found.add("east")
        if y1 <= tolerance:
            found.add("south")
        if y2 >= height - tolerance:
            found.add("north")
    return " and ".join(sorted(found)) or "inside"


def match_shapes(lef_shapes, def_shapes, tolerance):
    """Pairs each LEF shape with the nearest DEF shape on its layer; returns the
    worst distance and the shapes left without a partner within tolerance."""
    left = list(def_shapes)
    unmatched = []
    worst = 0.0
    for shape in sorted(lef_shapes):
        candidates = [(max(abs(a - b) for a, b in zip(shape[1:], other[1:])), other)
                      for other in left if other[0] == shape[0]]
        if not candidates:
            unmatched.append(shape)
            continue
        distance, other = min(candidates)
        if distance > tolerance:
            unmatched.append(shape)
            continue
        worst = max(worst, distance)
        left.remove(other)
    return worst, unmatched, left


def direction_word(direction):
    return {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get((direction or "").upper(), direction)


def check_pins(arguments):
    failures = 0
    lef_pins, size, obstructions = read_lef(arguments.lef, arguments.macro)
    def_pins, die = read_def(arguments.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    tolerance = arguments.tolerance
    # the LEF counts from the die's lower left corner
    for pin in def_pins.values():
        pin["shapes"] = [(layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
                         for layer, x1, y1, x2, y2 in pin["shapes"]]

    def judge(passed, item, detail):
        nonlocal failures
        if passed:
            print(f"PASS {item}: {detail}")
        else:
            failures += 1
            fail(f"{item}: {detail}")

    judge(abs(size[0] - width) <= tolerance and abs(size[1] - height) <= tolerance, "outline",
          f"LEF {size[0]:.3f} x {size[1]:.3f} um, DEF die {width:.3f} x {height:.3f} um")
    outside = [shape for shape in obstructions
               if shape[1] < -tolerance or shape[2] < -tolerance
               or shape[3] > size[0] + tolerance or shape[4] > size[1] + tolerance]
    judge(not outside, "obstructions",
          f"{len(outside)} of {len(obstructions)} obstruction rectangles reach outside the outline"
          + (f", first {outside[0][0]} {' '.join(f'{value:g}' for value in outside[0][1:])}" if outside else ""))

    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    for name in missing:
        fail(f"pin {name}: in the DEF, not in the LEF")
    for name in extra:
        fail(f"pin {name}: in the LEF, not in the DEF")
    failures += len(missing) + len(extra)

    worst = 0.0
    worst_pin = None
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef, placed = lef_pins[name], def_pins[name]
        problems = []
        if direction_word(lef["direction"]) != direction_word(placed["direction"]):
            problems.append(f"direction {lef['direction']} in the LEF, {placed['direction']} in the DEF")
        if lef["use"] != placed["use"]:
            problems.append(f"use {lef['use']} in the LEF, {placed['use']} in the DEF")
        lef_side = sides(lef["shapes"], size[0], size[1], tolerance)
        def_side = sides(placed["shapes"], width, height, tolerance)
        if lef_side != def_side:
            problems.append(f"side {lef_side} in the LEF, {def_side} in the DEF")
        lef_layers = sorted({shape[0] for shape in lef["shapes"]})
        def_layers = sorted({shape[0] for shape in placed["shapes"]})
        if lef_layers != def_layers:
            problems.append(f"layers {' '.join(lef_layers)} in the LEF, {' '.join(def_layers)} in the DEF")
        distance, unmatched, left = match_shapes(lef["shapes"], placed["shapes"], tolerance)
        if unmatched or left or not lef["shapes"]:
            shown = unmatched[0] if unmatched else (left[0] if left else None)
            problems.append(f"{len(unmatched)} of {len(lef['shapes'])} LEF shapes and {len(left)} of "
                            f"{len(placed['shapes'])} DEF shapes without a partner within {tolerance} um"
                            + (f", first {shown[0]} {' '.join(f'{value:.3f}' for value in shown[1:])}" if shown else ""))
        if distance > worst:
            worst, worst_pin = distance, name
        for problem in problems:
            fail(f"pin {name}: {problem}")
        failures += len(problems)
    supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
    signals = {name: direction_word(pin["direction"]) for name, pin in lef_pins.items() if name not in supplies}
    print(f"LEF and DEF: {len(lef_pins)} pins ({len(supplies)} supply), worst shape difference "
          f"{worst:.4f} um{f' at {worst_pin}' if worst_pin else ''}, tolerance {tolerance} um")

    def compare(kind, found, wanted):
        nonlocal failures
        problems = 0
        for name in sorted(set(wanted) - set(found)):
            fail(f"{kind} port {name}: in the LEF, not in the {kind}")
            problems += 1
        for name in sorted(set(found) - set(wanted)):
            fail(f"{kind} port {name}: in the {kind}, not in the LEF")
            problems += 1
        for name in sorted(set(found) & set(wanted)):
            if found[name] != wanted[name]:
                fail(f"{kind} port {name}: {found[name]} in the {kind}, {wanted[name]} in the LEF")
                problems += 1
        failures += problems
        print(f"{kind}: {len(found)} ports, {problems} differences from the LEF")

    compare("netlist", read_verilog_ports(arguments.netlist, arguments.macro), signals)
    with_supplies = dict(signals)
    with_supplies.update({name: direction_word(lef_pins[name]["direction"]) for name in supplies})
    compare("power netlist", read_verilog_ports(arguments.power_netlist, arguments.macro), with_supplies)
    for liberty in arguments.liberty:
        pins, liberty_supplies = read_liberty_pins(liberty, arguments.macro)
        compare(f"Liberty {Path(liberty).name}", pins, signals)
        if liberty_supplies != set(supplies):
            fail(f"Liberty {Path(liberty).name}: supply pins {' '.join(sorted(liberty_supplies))}, "
                 f"LEF {' '.join(supplies)}")
            failures += 1
    print("PASS pins" if not failures else f"FAIL pins: {failures} {'problem' if failures == 1 else 'problems'}")
    return 1 if failures else 0


# top netlist and constraints of the black-box session

def write_top(arguments):
    ports = read_verilog_ports(arguments.netlist, arguments.macro)
    buses = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [direction, []])[1].append(bit)
    lines = [f"module spu_view_top ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        if bits == [None]:
            lines.append(f"  {direction} {base};")
        else:
            lines.append(f"  {direction} [{max(bits)}:{min(bits)}] {base};")
    connections = ",\n    ".join(f".{base}({base})" for base in buses)
    lines += [f"  {arguments.macro} u_{arguments.macro} (", f"    {connections}", "  );", "endmodule", ""]
    Path(arguments.top).write_text("\n".join(lines))

    clocks = []
    for number, line in enumerate(Path(arguments.flat).read_text().splitlines(), 1):
        words = line.split()
        if words and words[0] == "clock":
            if len(words) != 4:
                raise Unread(f"{arguments.flat}:{number}: unread clock line: {line}")
            clocks.append(words[1:])
    if not clocks:
        raise Unread(f"{arguments.flat}: no clocks")
    # The top takes the block's clocks, derates and output load. The derates
    # matter, because the Liberty's delay arcs carry none of their own.
    kept = [line.strip() for line in Path(arguments.sdc).read_text().splitlines()
            if re.match(r"\s*set_timing_derate\s+(-\w+\s+)+[\d.]+\s*$", line) or re.match(r"\s*set_load\s", line)]
    if not any("derate" in line for line in kept):
        raise Unread(f"{arguments.sdc}: no set_timing_derate without objects")
    lines = [f"create_clock -name {name} -period {period} [get_ports {source}]" for name, period, source in clocks]
    # The arcs count the block's own clock tree, which an ideal clock would
    # take back out of them. Only paths within one clock are compared.
    lines.append("set_propagated_clock [all_clocks]")
    lines.append("set_clock_groups -asynchronous " + " ".join(f"-group {name}" for name, _, _ in clocks))
    Path(arguments.top_sdc).write_text("\n".join(lines + kept) + "\n")
    return 0


# timing

def read_figures(path):
    figures = {}
    count = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "clock":
            continue
        if words[0] not in ("input", "output") or len(words) != 8:
            raise Unread(f"{path}:{number}: unread line: {line}")
        _, port, kind, clock, edge, figure, _, end = words
        key = (port, kind, clock, edge)
        value = float(figure)
        count += 1
        keep_lowest = kind == "clock_to_output_min"
        if key not in figures or (value < figures[key][0] if keep_lowest else value > figures[key][0]):
            figures[key] = (value, end)
    if not count:
        raise Unread(f"{path}: no port figures")
    return figures


def check_timing(arguments):
    flat = read_figures(arguments.flat)
    block = read_figures(arguments.block)
    tolerance = arguments.tolerance_ps
    corner = f"{arguments.corner} slew {arguments.slew} ns"
    failures = 0
    for key in sorted(set(flat) - set(block)):
        fail(f"{corner} {key[1]} {key[0]} {key[2]} {key[3]}: flat timing has it, the Liberty has no such arc "
             f"({flat[key][0]:.3f} ns at {flat[key][1]})")
        failures += 1
    for key in sorted(set(block) - set(flat)):
        fail(f"{corner} {key[1]} {key[0]} {key[2]} {key[3]}: the Liberty has it, flat timing has no such path "
             f"({block[key][0]:.3f} ns)")
        failures += 1
    worst = {}
    for key in sorted(set(flat) & set(block)):
        difference = (block[key][0] - flat[key][0]) * 1000.0
        kind = key[1]
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key)
        if abs(difference) > tolerance:
            fail(f"{corner} {kind} {key[0]} {key[2]} {key[3]}: Liberty {block[key][0]:.4f} ns, flat "
                 f"{flat[key][0]:.4f} ns at {flat[key][1]}, difference {difference:+.1f} ps over {tolerance:g} ps")
            failures += 1
    print(f"{corner}: {len(set(flat) & set(block))} port arcs compared, tolerance {tolerance:g} ps")
    for kind in ("setup", "hold", "clock_to_output_max", "clock_to_output_min"):
        if kind not in worst:
            fail(f"{corner} {kind}: no arc of this kind was compared")
            failures += 1
            continue
        difference, key = worst[kind]
        count = sum(1 for other in set(flat) & set(block) if other[1] == kind)
        print(f"{corner} {kind}: {count} arcs, worst difference {difference:+.1f} ps at {key[0]} ({key[2]} {key[3]}), "
              f"Liberty {block[key][0]:.4f} ns, flat {flat[key][0]:.4f} ns")
    for kind in sorted(set(worst) - {"setup", "hold", "clock_to_output_max", "clock_to_output_min"}):
        fail(f"{corner} {kind}: an arc of a kind that this check does not compare")
        failures += 1
    print(f"PASS timing {corner}" if not failures
          else f"FAIL timing {corner}: {failures} {'problem' if failures == 1 else 'problems'}")
    return 1 if failures else 0


# failing cases

def apply_case(arguments):
    lines = Path(arguments.case).read_text().splitlines()
    edits = [line.split() for line in lines if line.strip() and not line.startswith("#")]
    if not edits:
        raise Unread(f"{arguments.case}: no edit")
    for edit in edits:
        if edit[0] == "mirror-pin" and len(edit) == 3:
            mirror_pin(Path(arguments.view_dir) / edit[1], Path(arguments.out_dir) / edit[1], edit[2], arguments.macro)
        elif edit[0] == "shift-arc" and len(edit) == 6:
            shift_arc(Path(arguments.view_dir) / edit[1], Path(arguments.out_dir) / edit[1], *edit[2:5], float(edit[5]))
        else:
            raise Unread(f"{arguments.case}: unread edit: {' '.join(edit)}")
    return 0


def mirror_pin(source, target, name, macro):
    """Moves a pin of the abstract to the opposite side of the block."""
    _, size, _ = read_lef(source, macro)
    text = source.read_text().splitlines(keepends=True)
    inside = False
    moved = 0
    for index, line in enumerate(text):
        if line.strip() == f"PIN {name}":
            inside = True
        elif inside and line.strip() == f"END {name}":
            inside = False
        elif inside and line.strip().startswith("RECT"):
            x1, y1, x2, y2 = (float(word) for word in line.replace(";", "").split()[1:5])
            if x1 <= 0.005 or x2 >= size[0] - 0.005:
                x1, x2 = size[0] - x2, size[0] - x1
            else:
                y1, y2 = size[1] - y2, size[1] - y1
            text[index] = f"        RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;\n"
            moved += 1
    if not moved:
        raise Unread(f"{source}: pin {name} has no rectangle to move")
    target.write_text("".join(text))


def shift_arc(source, target, pin, timing_type, related, shift):
    """Adds a shift to every value of one constraint arc of a pin."""
    text = source.read_text()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise Unread(f"{source}: no pin {pin}")
    end = text.find("\n    pin(", start + 1)
    block = text[start:end]
    pattern = re.compile(r'timing\(\) \{\s*related_pin : "' + re.escape(related) + r'";\s*timing_type : '
                         + re.escape(timing_type) + r';.*?\n        \}\n      \}', re.S)
    match = pattern.search(block)
    if not match:
        raise Unread(f"{source}: pin {pin} has no {timing_type} arc to {related}")
    group = match.group(0)
    edited = re.sub(r'values\((.*?)\);', lambda found: "values(" + re.sub(
        r"-?\d+(\.\d+)?(e-?\d+)?", lambda value: f"{float(value.group(0)) + shift:.5f}", found.group(1)) + ");",
        group, flags=re.S)
    target.write_text(text[:start] + block.replace(group, edited) + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="the abstract LEF against the DEF, both netlists and the Liberty")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--def", dest="def_file", required=True)
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--power-netlist", required=True)
    pins.add_argument("--liberty", action="append", default=[])
    pins.add_argument("--tolerance", type=float, default=0.005)
    top = commands.add_parser("top", help="a top netlist and constraints that hold the block as one cell")
    top.add_argument("--netlist", required=True)
    top.add_argument("--flat", required=True)
    top.add_argument("--sdc", required=True)
    top.add_argument("--top", required=True)
    top.add_argument("--top-sdc", required=True)
    timing = commands.add_parser("timing", help="port figures of the Liberty against flat timing")
    timing.add_argument("--flat", required=True)
    timing.add_argument("--block", required=True)
    timing.add_argument("--corner", required=True)
    timing.add_argument("--slew", required=True)
    timing.add_argument("--tolerance-ps", type=float, default=20.0)
    case = commands.add_parser("case", help="a copy of one view with the edit of a failing case")
    case.add_argument("--case", required=True)
    case.add_argument("--view-dir", required=True)
    case.add_argument("--out-dir", required=True)
    for command in (pins, top, case):
        command.add_argument("--macro", default="spu")
    arguments = parser.parse_args()
    run = {"pins": check_pins, "top": write_top, "timing": check_timing, "case": apply_case}[arguments.command]
    try:
        return run(arguments)
    except (Unread, OSError, ValueError, IndexError) as error:
        fail(f"{arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
