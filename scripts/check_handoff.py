#!/usr/bin/env python3
"""Agreement of the ctd hand-off views."""

import argparse
import re
import sys
from pathlib import Path

SUPPLIES = {"VPWR", "VGND"}
SIDES = [
    (r"pt_in\[|smp_|clk_smp$|rst_smp_n$", "west", "met3"),
    (r"pt_out\[", "east", "met3"),
    (r".", "north", "met2"),
]
CLOCK = "clk_core"
CLOCKED_PORTS = r"pt_out\[|det_"


def read_ports(path):
    """[(bit name, direction)] in the order of the module header, each bus from its left index to its right."""
    text = Path(path).read_text()
    header = re.search(r"^module\s+ctd\b.*?^\);", text, re.M | re.S)
    if not header:
        raise ValueError(f"no module header of ctd in {path}")
    ports = []
    for direction, left, right, name in re.findall(
            r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$", header.group(0), re.M):
        if not left:
            ports.append((name, direction))
            continue
        step = -1 if int(left) > int(right) else 1
        ports.extend((f"{name}[{bit}]", direction) for bit in range(int(left), int(right) + step, step))
    if not ports:
        raise ValueError(f"no ports in the header of ctd in {path}")
    return ports


def read_lef(path):
    """The macro's size, and its pins in file order with direction, use and shapes {layer: [(x0, y0, x1, y1)]}."""
    macro = {"size": None, "pins": {}}
    pin = layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": None, "shapes": {}}
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = layer = None
        elif pin and words[0] == "DIRECTION":
            macro["pins"][pin]["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            macro["pins"][pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and layer and words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            macro["pins"][pin]["shapes"].setdefault(layer, []).append(box)
    if macro["size"] is None:
        raise ValueError(f"no SIZE in {path}")
    return macro


def read_def_pins(path):
    """The die and the signal pins of a DEF as rectangles in microns. Reading stops after the PINS section."""
    die = None
    unit = 1000
    pins = {}
    statement = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                unit = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = tuple(value / unit for value in numbers[:4])
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                statement.extend(words)
                if words[-1] == ";":
                    take_pin(statement, unit, pins)
                    statement = []
    if die is None:
        raise ValueError(f"no DIEAREA in {path}")
    if not pins:
        raise ValueError(f"no PINS in {path}")
    return die, pins


def take_pin(words, unit, pins):
    if "SPECIAL" in words:
        return
    name = words[1].replace("\\", "")
    layer = words[words.index("LAYER") + 1]
    numbers = [int(word) for word in words[words.index("LAYER") + 2:] if re.fullmatch(r"-?\d+", word)]
    place = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "FIRM", "COVER"))
    x, y, orient = int(words[place + 2]), int(words[place + 3]), words[place + 5]
    x0, y0, x1, y1 = numbers[:4]
    corners = {"N": [(x0, y0), (x1, y1)], "S": [(-x0, -y0), (-x1, -y1)],
               "W": [(-y0, x0), (-y1, x1)], "E": [(y0, -x0), (y1, -x1)]}
    if orient not in corners:
        raise ValueError(f"pin {name} has orientation {orient}, which this check does not read")
    (ax, ay), (bx, by) = corners[orient]
    box = (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))
    pins[name] = (layer, tuple(value / unit for value in box))


# Liberty reading

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]\']+|[(){}:;,]')


def parse_liberty(path):
    """The library group as nested dicts: {"type", "args", "attributes", "groups"}."""
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root, position = parse_group(tokens, 0)
    if root["type"] != "library":
        raise ValueError(f"{path} does not begin with a library group")
    return root


def parse_group(tokens, position):
    kind = tokens[position]
    args, position = parse_args(tokens, position + 1)
    if tokens[position] != "{":
        raise ValueError(f"group {kind} has no body")
    group = {"type": kind, "args": args, "attributes": {}, "groups": []}
    position += 1
    while tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            end = tokens.index(";", position)
            group["attributes"][name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif tokens[position + 1] == "(":
            args, after = parse_args(tokens, position + 1)
            if tokens[after] == "{":
                child, position = parse_group(tokens, position)
                group["groups"].append(child)
            else:
                group["attributes"].setdefault(name, args)
                position = after + (tokens[after] == ";")
        else:
            raise ValueError(f"cannot read the Liberty near '{' '.join(tokens[position:position + 6])}'")
    return group, position + 1


def parse_args(tokens, position):
    if tokens[position] != "(":
        raise ValueError("expected '('")
    end = tokens.index(")", position)
    return [token.strip('"') for token in tokens[position + 1:end] if token != ","], end + 1


def liberty_pins(cell):
    """{pin: {"direction", "arcs": [(related pin, timing type)]}}, bus members included."""
    pins = {}

    def visit(group, inherited):
        direction = group["attributes"].get("direction", inherited)
        if group["type"] == "pin":
            timings = [timing["attributes"] for timing in group["groups"] if timing["type"] == "timing"]
            arcs = [(timing.get("related_pin", ""), timing.get("timing_type", "combinational")) for timing in timings]
            for name in group["args"]:
                pins[name] = {"direction": direction, "arcs": arcs, "group": group}
        for child in group["groups"]:
            if child["type"] in ("bus", "pin"):
                visit(child, direction)

    for group in cell["groups"]:
        if group["type"] in ("bus", "pin"):
            visit(group, None)
    return pins


def first_delay(pin, kind):
    """The first entry of a clock-to-output table, the smallest slew and load."""
    for timing in pin["group"]["groups"]:
        if timing["type"] == "timing" and timing["attributes"].get("related_pin") == CLOCK:
            for table in timing["groups"]:
                if table["type"] == kind and "values" in table["attributes"]:
                    return float(table["attributes"]["values"][0].split(",")[0])
    return None


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed


def some(names, count=3):
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def check_lef(lef, ports, die, def_pins, report):
    directions = dict(ports)
    pins = lef["pins"]
    signal = [name for name in pins if name not in SUPPLIES]

    missing = [name for name in directions if name not in pins]
    extra = [name for name in signal if name not in directions]
    report.check("LEF ports", not missing and not extra,
                 f"{len(directions)} port bits" + (f", missing {some(missing)}" if missing else "")
                 + (f", extra {some(extra)}" if extra else ""))

    wrong = [name for name in directions if name in pins and pins[name]["direction"] != directions[name]]
    report.check("LEF directions", not wrong, "as in the RTL" if not wrong else f"differ on {some(wrong)}")

    order = [name for name in signal if name in directions] == [name for name in directions if name in pins]
    report.check("LEF pin order", order and list(pins)[len(signal):] == [name for name in pins if name in SUPPLIES],
                 "module header order, buses from the left index, supplies last" if order else
                 f"first out of order: {next((a for a, b in zip(signal, directions) if a != b), '?')}")

    supplies = {name: pins[name]["use"] for name in SUPPLIES if name in pins}
    report.check("LEF supplies", supplies == {"VPWR": "POWER", "VGND": "GROUND"}
                 and all(set(pins[name]["shapes"]) == {"met5"} for name in supplies),
                 ", ".join(f"{name} {use}" for name, use in sorted(supplies.items())) or "none")

    width, height = die[2] - die[0], die[3] - die[1]
    same = abs(lef["size"][0] - width) < 0.001 and abs(lef["size"][1] - height) < 0.001
    report.check("LEF size", same, f"{lef['size'][0]:.3f} x {lef['size'][1]:.3f} um, die {width:.3f} x {height:.3f} um")

    # Side and layer of each group
    astray = []
    for name in signal:
        shapes = pins[name]["shapes"]
        side, layer = next((side, layer) for pattern, side, layer in SIDES if re.match(pattern, name))
        boxes = [box for boxes in shapes.values() for box in boxes]
        edges = {"west": any(box[0] <= 0.001 for box in boxes),
                 "east": any(box[2] >= lef["size"][0] - 0.001 for box in boxes),
                 "north": any(box[3] >= lef["size"][1] - 0.001 for box in boxes)}
        if list(shapes) != [layer] or not edges[side]:
            astray.append(f"{name} ({' '.join(shapes) or 'no shape'})")
    report.check("LEF pin sides", not astray,
                 "west met3, east met3, north met2" if not astray else f"{len(astray)} astray, such as {some(astray)}")

    # Same shapes as the placed pins
    moved = []
    for name in signal:
        if name not in def_pins:
            moved.append(f"{name} (not in the DEF)")
            continue
        layer, box = def_pins[name]
        shapes = pins[name]["shapes"].get(layer, [])
        placed = tuple(value - origin for value, origin in zip(box, die[:2] * 2))
        if not any(all(abs(a - b) < 0.001 for a, b in zip(shape, placed)) for shape in shapes):
            moved.append(name)
    report.check("LEF pins as placed", not moved,
                 f"{len(signal)} pins on the DEF's layers and places" if not moved
                 else f"{len(moved)} differ, such as {some(moved)}")


def check_liberty(path, library, ports, report):
    label = Path(path).name
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    cell = next((group for group in cells if group["args"] == ["ctd"]), None)
    report.check(f"{label} cell", cell is not None and len(cells) == 1,
                 f"{len(cells)} cells, " + ("ctd among them" if cell else "no ctd"))
    if cell is None:
        return {}
    pins = liberty_pins(cell)
    directions = dict(ports)

    missing = [name for name in directions if name not in pins]
    extra = [name for name in pins if name not in directions]
    report.check(f"{label} ports", not missing and not extra,
                 f"{len(pins)} pins" + (f", missing {some(missing)}" if missing else "")
                 + (f", extra {some(extra)}" if extra else ""))

    wrong = [name for name in directions if name in pins and pins[name]["direction"] != directions[name]]
    report.check(f"{label} directions", not wrong, "as in the RTL" if not wrong else f"differ on {some(wrong)}")

    # Clock arcs to the pass-through and detection ports
    # Outputs need a rising-edge arc from the core clock, and det_ready its setup and hold checks.
    needed = {"output": {"rising_edge"}, "input": {"setup_rising", "hold_rising"}}
    clocked = [name for name in directions if re.match(CLOCKED_PORTS, name)]
    without = [name for name in clocked if name in pins
               and not needed[directions[name]] <= {kind for related, kind in pins[name]["arcs"] if related == CLOCK}]
    report.check(f"{label} {CLOCK} arcs", clocked and not without and not missing,
                 f"{len(clocked)} pt_out and det_* pins" + (f", without arcs: {some(without)}" if without else ""))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="top-level RTL with the module header")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF, for the die and the placed pins")
    parser.add_argument("--lef", required=True, help="LEF abstract")
    parser.add_argument("--lib", action="append", required=True, help="Liberty timing model, once a corner")
    args = parser.parse_args()

    try:
        print(f"check_handoff: reading {args.rtl}, {args.layout} and {args.lef}")
        ports = read_ports(args.rtl)
        die, def_pins = read_def_pins(args.layout)
        lef = read_lef(args.lef)
        libraries = {}
        for path in args.lib:
            print(f"check_handoff: reading {path}")
            libraries[path] = parse_liberty(path)
    except (OSError, ValueError, IndexError, StopIteration) as error:
        print(f"check_handoff: cannot read the inputs: {error}", file=sys.stderr)
        return 2

    report = Report()
    check_lef(lef, ports, die, def_pins, report)

    # Each model at its own corner
    # A model written with several corners loaded takes the slow clock-to-output, so the fast one must be faster.
    delays = {}
    for path, library in libraries.items():
        pins = check_liberty(path, library, ports, report)
        voltage = float(library["attributes"].get("nom_voltage", "nan"))
        delay = first_delay(pins["pt_out[0]"], "cell_rise") if "pt_out[0]" in pins else None
        report.check(f"{Path(path).name} corner", delay is not None,
                     f"{voltage:.2f} V, {CLOCK} to pt_out[0] {delay if delay is not None else 'not found'} ns")
        if delay is not None:
            delays[path] = (voltage, delay)
    if len(delays) > 1:
        ranked = sorted(delays.items(), key=lambda item: item[1][0])
        slower = all(low[1][1] > high[1][1] for low, high in zip(ranked, ranked[1:]))
        report.check("models by corner", slower and len({voltage for voltage, delay in delays.values()}) == len(delays),
                     ", ".join(f"{Path(path).name} {delay:.3f} ns at {voltage:.2f} V"
                               for path, (voltage, delay) in ranked))

    print(f"check_handoff: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
