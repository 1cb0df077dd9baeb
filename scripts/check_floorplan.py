#!/usr/bin/env python3
"""Floorplan and scan check of a placed ctd DEF."""

import argparse
import os
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
FLOP = re.compile(r"sky130_fd_sc_hd__s?e?df")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|dlygate4sd3)_[0-9]+$")
TIE = "sky130_fd_sc_hd__conb_1"
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_[0-9]+$")
FIRST_STAGE = re.compile(r"(^|[./])stage_q\[0\](\[[0-9]+\])?($|\$)")
CHAIN_CLOCKS = ["clk_core"] * 6 + ["clk_smp", "clk_apb"]

GAP = 85.0
END = 45.0
CHANNEL = 125.0
UTILIZATION = 45.0


def kit_paths():
    flow = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd" / "lef"
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_sram_macros" / "lef"
    return [flow / "sky130_fd_sc_hd_merged.lef", kit / f"{SRAM}.lef"]


def read_lef(paths):
    """{master: (width, height, {pin: direction})}"""
    masters = {}
    for path in paths:
        name, pin, size, pins = None, None, (0.0, 0.0), {}
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, size, pins = words[1], (0.0, 0.0), {}
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                pins[pin] = words[1]
            elif name and words[:2] == ["END", name]:
                masters[name] = (size[0], size[1], pins)
                name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {}, "routed_layers": set()}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = numbers
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.extend(words)
                if words[-1] == ";":
                    take(design, section, statement)
                    statement = []
    if "die" not in design:
        raise ValueError("no DIEAREA")
    return design


def take(design, section, words):
    if words[0] != "-":
        return
    if section == "COMPONENTS":
        name, master = unescape(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        design["components"][name] = (master, place)
    elif section == "PINS":
        name = unescape(words[1])
        layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][name] = (layers, place, "SPECIAL" in words)
    elif section == "BLOCKAGES":
        numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
        design["blockages"].append(("PLACEMENT" in words, "SOFT" in words, numbers[-4:]))
    elif section == "NETS":
        name = unescape(words[1])
        connections = []
        position = 2
        while position < len(words) and words[position] == "(":
            connections.append((unescape(words[position + 1]), words[position + 2]))
            position += 4
        design["nets"][name] = connections
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW") and index + 1 < len(words):
                design["routed_layers"].add(words[index + 1])


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--setup", default="flow/setup.tcl", help="layout settings with the routing layers")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, for the synchronizer register name")
    parser.add_argument("--utilization", type=float, default=UTILIZATION, help="largest utilization in percent")
    args = parser.parse_args()

    try:
        print(f"check_floorplan: reading {args.layout}")
        design = read_def(args.layout)
        masters = read_lef(kit_paths())
        setup = Path(args.setup).read_text()
        rtl = {path.name: path.read_text() for path in Path(args.rtl).glob("*.sv")}
    except (OSError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot read the inputs: {error}", file=sys.stderr)
        return 2
    report = Report()
    unit = design.get("units", 1000)
    um = lambda value: value / unit
    die_x0, die_y0, die_x1, die_y1 = (um(v) for v in design["die"])
    width, height = die_x1 - die_x0, die_y1 - die_y0

    # Outline
    report.check("outline", width > height and 1.3 <= width / height <= 1.7,
                 f"{width:.1f} x {height:.1f} um, {width / height:.2f}:1")

    # Macro rows
    macros = {name: place for name, (master, place) in design["components"].items() if master == SRAM}
    macro_width, macro_height = masters[SRAM][0], masters[SRAM][1]
    rows = {"north": {}, "south": {}}
    for name, place in macros.items():
        match = re.search(r"([bx])bank([0-3])", name)
        if match and place:
            rows["north" if match.group(1) == "b" else "south"][int(match.group(2))] = (name, um(place[0]), um(place[1]), place[2])
    report.check("macro count", len(macros) == 8 and all(len(row) == 4 for row in rows.values()),
                 f"{len(macros)} SRAMs, {len(rows['north'])} buffer banks, {len(rows['south'])} transform banks")
    if report.failed:
        return 1
    expected = {"north": "FS", "south": "N"}
    for side, row in rows.items():
        orients = [row[i][3] for i in range(4)]
        report.check(f"{side} row orientation", all(o == expected[side] for o in orients), " ".join(orients))
        xs = [row[i][1] for i in range(4)]
        ys = {row[i][2] for i in range(4)}
        gaps = [xs[i + 1] - xs[i] - macro_width for i in range(3)]
        ends = [xs[0] - die_x0, die_x1 - xs[3] - macro_width]
        report.check(f"{side} row order", xs == sorted(xs) and len(ys) == 1, "west to east by bank, one height")
        report.check(f"{side} row gaps", min(gaps) >= GAP and min(ends) >= END,
                     "gaps " + " ".join(f"{g:.1f}" for g in gaps) + ", ends " + " ".join(f"{e:.1f}" for e in ends))
    north_y, south_y = rows["north"][0][2], rows["south"][0][2]
    channels = [die_y1 - north_y - macro_height, south_y - die_y0]
    band = (south_y + macro_height, north_y)
    report.check("outer channels", min(channels) >= CHANNEL and north_y > south_y,
                 f"north {channels[0]:.1f}, south {channels[1]:.1f}, middle band {band[1] - band[0]:.1f} um")
    on_grid = all(place[0] % 5 == 0 and place[1] % 5 == 0 for place in macros.values())
    report.check("manufacturing grid", on_grid, "macro origins on 5 nm")

    # Channels kept free
    missing = []
    for side, row in rows.items():
        edges = [die_x0] + [x for i in range(4) for x in (row[i][1], row[i][1] + macro_width)] + [die_x1]
        for left, right in zip(edges[0::2], edges[1::2]):
            middle_x, middle_y = (left + right) / 2, row[0][2] + macro_height / 2
            covered = any(placement and soft and um(box[0]) <= middle_x <= um(box[2]) and um(box[1]) <= middle_y <= um(box[3])
                          for placement, soft, box in design["blockages"])
            if not covered:
                missing.append(f"{side} {left:.0f}-{right:.0f}")
    report.check("channel blockages", not missing, "soft blockage over every gap" if not missing else "none over " + ", ".join(missing))

    # Pins
    sides = {}
    for name, (layers, place, special) in design["pins"].items():
        if special or not place:
            continue
        x, y = um(place[0]), um(place[1])
        side = min((abs(x - die_x0), "west"), (abs(die_x1 - x), "east"), (abs(die_y1 - y), "north"), (abs(y - die_y0), "south"))[1]
        sides[name] = (side, layers[0] if layers else "", x, y)

    def gap_of(row, left):
        return rows[row][left][1] + macro_width, rows[row][left + 1][1]

    groups = [
        ("samples", r"smp_|clk_smp|rst_smp_n", 35, "west", "met3", None),
        ("pass-through in", r"pt_in", 80, "west", "met3", None),
        ("pass-through out", r"pt_out", 80, "east", "met3", None),
        ("APB", r"apb_|clk_apb|rst_apb_n", 83, "north", "met2", gap_of("north", 0)),
        ("core clock and test", r"clk_core|rst_core_n|scan_|test_mode", 20, "north", "met2", gap_of("north", 1)),
        ("detection", r"det_", 66, "north", "met2", gap_of("north", 2)),
    ]
    placed = set()
    for label, pattern, count, side, layer, span in groups:
        members = {n: s for n, s in sides.items() if re.match(pattern, n)}
        placed |= members.keys()
        wrong = [n for n, (s, l, x, y) in members.items()
                 if s != side or l != layer
                 or (span and not span[0] <= x <= span[1])
                 or (side in ("west", "east") and not band[0] <= y <= band[1])]
        report.check(f"{label} pins", len(members) == count and not wrong,
                     f"{len(members)} of {count} on {side} {layer}" + (f", {len(wrong)} astray, such as {wrong[0]}" if wrong else ""))
    unlevel = [n for n in sides if n.startswith("pt_in[")
               and abs(sides[n][3] - sides.get(n.replace("pt_in", "pt_out"), (0, 0, 0, -1))[3]) > 0.01]
    report.check("pass-through heights", not unlevel, "pt_out[i] beside pt_in[i]" if not unlevel else f"{len(unlevel)} differ")
    stray = sorted(set(sides) - placed)
    report.check("every port placed", not stray, f"{len(sides)} ports" + (f", unexpected: {stray[:3]}" if stray else ""))

    # Routing layers
    layers = re.search(r"set routing_layers \{([^}]*)\}", setup)
    settings = layers.group(1) if layers else ""
    signal = re.search(r"-signal\s+(\S+)", settings)
    clock = re.search(r"-clock\s+(\S+)", settings)
    good_setting = bool(signal and clock) and signal.group(1) == "met1-met4" and clock.group(1).endswith("met4")
    pin_layers = {s[1] for s in sides.values()}
    above = {layer for layer in design["routed_layers"] | pin_layers if layer == "met5"}
    report.check("routing layers", good_setting and not above,
                 f"signal {signal.group(1) if signal else '?'}, clock {clock.group(1) if clock else '?'}, "
                 f"pins on {' '.join(sorted(pin_layers))}" + (", signals on met5" if above else ""))

    # Utilization
    x0 = min(r[0] for r in design["rows"]) if design["rows"] else 0
    y0 = min(r[1] for r in design["rows"]) if design["rows"] else 0
    x1 = max(r[0] + r[2] * r[3] for r in design["rows"]) if design["rows"] else 0
    y1 = max(r[1] for r in design["rows"]) + 2720 if design["rows"] else 0
    core = um(x1 - x0) * um(y1 - y0)
    area = sum(masters[m][0] * masters[m][1] for m, p in design["components"].values() if m in masters)
    unknown = {m for m, p in design["components"].values() if m not in masters}
    utilization = 100 * area / core if core else 100
    report.check("utilization", core and not unknown and utilization <= args.utilization,
                 f"{utilization:.1f}% of {core / 1e6:.3f} mm2 (at most {args.utilization:.0f}%)"
                 + (f", unknown masters {sorted(unknown)[:3]}" if unknown else ""))

    # Scan chains
    only_syncs = [name for name, text in rtl.items() if "stage_q" in text and name not in ("ctd_sync.sv", "ctd_reset_sync.sv")]
    report.check("synchronizer names", bool(rtl) and not only_syncs,
                 "stage_q only in ctd_sync and ctd_reset_sync" if rtl and not only_syncs else f"also in {only_syncs or 'no RTL'}")
    check_chains(design, masters, report)

    print(f"check_floorplan: {report.failed} failed")
    return 1 if report.failed else 0


def check_chains(design, masters, report):
    components = design["components"]
    loads = defaultdict(list)
    drives = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            direction = masters.get(components.get(inst, ("", None))[0], (0, 0, {}))[2].get(pin, "INPUT")
            if direction == "OUTPUT":
                drives[(inst, pin)] = net
            else:
                loads[net].append((inst, pin))
    port_net = {pin: net for net, connections in design["nets"].items() for inst, pin in connections if inst == "PIN"}
    outputs = defaultdict(list)
    for (inst, pin), net in drives.items():
        outputs[inst].append(net)

    # Clock of each flop, traced from the port through buffers and clock gates
    domain = {}
    for clock in ("clk_core", "clk_smp", "clk_apb"):
        queue = deque([port_net.get(clock)])
        seen = set()
        while queue:
            net = queue.popleft()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in loads[net]:
                master = components[inst][0]
                if FLOP.match(master) and pin.startswith("CLK"):
                    domain[inst] = clock
                elif BUFFER.match(master) or CLOCK_GATE.match(master):
                    queue.extend(outputs[inst])

    def next_in_chain(net):
        found = []
        queue, seen = deque([net]), set()
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for connection in design["nets"].get(net, []):
                if connection[0] == "PIN" and connection[1].startswith("scan_out["):
                    found.append(("PIN", connection[1]))
            for inst, pin in loads[net]:
                master = components[inst][0]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append((inst, pin))
                elif BUFFER.match(master):
                    queue.extend(outputs[inst])
        return found

    scan_flops = {name for name, (master, place) in components.items() if SCAN_FLOP.match(master)}
    plain = [name for name, (master, place) in components.items() if FLOP.match(master) and name not in scan_flops]
    report.check("scan flops", scan_flops and not plain,
                 f"{len(scan_flops)} scan flops" + (f", {len(plain)} plain, such as {plain[0]}" if plain else ""))
    stitched = set()
    lengths = []
    faults = []
    for index, clock in enumerate(CHAIN_CLOCKS):
        net = port_net.get(f"scan_in[{index}]")
        chain = []
        if net is None:
            faults.append(f"scan_in[{index}] drives nothing")
        while net is not None:
            following = next_in_chain(net)
            if len(following) != 1:
                faults.append(f"chain {index} forks or stops after {len(chain)} flops")
                break
            inst, pin = following[0]
            if inst == "PIN":
                if pin != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends on {pin}")
                break
            if inst in stitched or inst in chain:
                faults.append(f"chain {index} meets {inst} twice")
                break
            chain.append(inst)
            net = next((drives.get((inst, q)) for q in ("Q", "Q_N") if drives.get((inst, q))), None)
        stitched.update(chain)
        lengths.append(len(chain))
        if not chain:
            faults.append(f"chain {index} holds no flop")
        clocks = {domain.get(inst) for inst in chain}
        if chain and clocks != {clock}:
            faults.append(f"chain {index} runs on {sorted(map(str, clocks))}, not {clock}")
        if chain and FIRST_STAGE.search(chain[-1]):
            faults.append(f"chain {index} ends on synchronizer first stage {chain[-1]}")
    core = lengths[:6]
    report.check("scan chains", not faults, " ".join(map(str, lengths)) + " flops" + (f"; {faults[0]}" if faults else ""))
    report.check("core chains balanced", bool(core) and min(core) > 0 and max(core) - min(core) <= 1, f"{min(core)} to {max(core)} flops")
    # Spare flops (flow/spares.tcl) join no chain: each has its clock pin on its group's tie net until a metal-only
    # change clocks it. Only flops named spare_ whose clock net is driven by a tie cell are set aside, and there must
    # be exactly two for each spare group's tie cell.
    def tied_clock(inst):
        net = next((net for net, connections in design["nets"].items() if (inst, "CLK") in connections), None)
        return net is not None and any(components.get(driver, ("", None))[0] == TIE and pin in ("HI", "LO")
                                       for driver, pin in design["nets"][net])
    left = scan_flops - stitched
    set_aside = {inst for inst in left if inst.startswith("spare_") and tied_clock(inst)}
    groups = [name for name, (master, place) in components.items() if master == TIE and name.startswith("spare_")]
    report.check("spare flops set aside", len(set_aside) == 2 * len(groups),
                 f"{len(set_aside)} with a tied clock, 2 in each of {len(groups)} spare groups expected")
    left -= set_aside
    report.check("every scan flop stitched", not left,
                 f"{len(stitched)} of {len(scan_flops) - len(set_aside)}, {len(set_aside)} spare flops set aside"
                 + (f"; {sorted(left)[0]} left out" if left else ""))


if __name__ == "__main__":
    sys.exit(main())
