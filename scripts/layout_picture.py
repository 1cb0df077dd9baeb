# Layout picture from the final DEF

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("transform engine", "#3366cc", r"u_engine"),
    ("peak picker", "#ee8a12", r"u_picker"),
    ("canceller", "#2e9e4f", r"u_canc"),
    ("configuration registers", "#8a56c2", r"u_regs"),
    ("sample FIFO and buffer writer", "#a0522d", r"u_fifo|u_writer"),
    ("ID decoder and detection FIFO", "#d63c8c", r"u_dec|u_det_fifo"),
    ("sequencer, APB bridge, resets", "#8c8c1a", r"u_seq|u_bridge|u_rst_\w+"),
    ("SRAM bank logic", "#16a3b5", r"u_[bx]bank\d+"),
]
UNASSIGNED = ("not traced to a unit", "#a6a6a6")

PIN_GROUPS = [
    ("pt_in", r"pt_in\["),
    ("samples", r"smp_|clk_smp|rst_smp_n"),
    ("pt_out", r"pt_out\["),
    ("APB", r"apb_|clk_apb|rst_apb_n"),
    ("detections", r"det_"),
    ("test, clk_core", r"scan_|test_mode|clk_core|rst_core_n"),
]

PHYSICAL_CELL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
TURNED = {"W", "E", "FW", "FE"}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--bin", type=float, default=10.0, help="density bin in um")
    parser.add_argument("--max-fanout", type=int, default=32)
    parser.add_argument("--mark", action="append", default=[],
                        help="pattern of cells to draw as markers, such as the cells of an ECO; repeatable. A pattern "
                             "with a capture group draws one marker for each value that it captures, at the middle "
                             "of those cells, such as one for each spare group")
    parser.add_argument("--mark-label", action="append", default=[], help="legend entry of each --mark")
    parser.add_argument("--wires", help="file listing nets whose routed wires are drawn over the rest, "
                                        "such as the nets that an ECO routed")
    parser.add_argument("--wires-label", default="ECO wiring", help="legend entry of --wires")
    return parser.parse_args()


def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return sizes, outputs


def read_def(path, wire_prefix, drawn_nets=frozenset()):
    design = {"components": {}, "pins": {}, "nets": [], "wires": collections.defaultdict(list),
              "drawn": collections.defaultdict(list)}
    section = None
    pin = None
    net = None
    routing = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    design["scale"] = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    corners = POINT.findall(text)
                    design["die"] = [int(value) / design["scale"] for corner in corners[:2] for value in corner]
                elif text.split(" ")[0] in ("COMPONENTS", "PINS", "NETS") and text.endswith(";"):
                    section = text.split(" ")[0]
                continue
            if text == "END " + section:
                section = None
                continue

            # Keep placed components
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, x, y, orientation = match.groups()
                    design["components"][name] = (master, int(x), int(y), orientation)

            # Keep port places
            elif section == "PINS":
                if text.startswith("- "):
                    pin = {"special": "+ SPECIAL" in text}
                    design["pins"][text.split()[1]] = pin
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    pin["place"] = (int(match.group(1)), int(match.group(2)))

            # Collect connections and the routed wires of the clock trunk
            elif section == "NETS":
                if text.startswith("- "):
                    net = {"name": text.split()[1], "connections": []}
                    design["nets"].append(net)
                    routing = False
                    text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
                if text.startswith("+ ROUTED") or text.startswith("NEW"):
                    routing = True
                    points = POINT.findall(text)
                    if net["name"].startswith(wire_prefix) and "RECT" not in text and len(points) > 1:
                        design["wires"][net["name"]].append(points)
                    if net["name"] in drawn_nets and "RECT" not in text and len(points) > 1:
                        design["drawn"][net["name"]].append(points)
                elif not routing and not text.startswith("+"):
                    net["connections"].extend(CONNECTION.findall(text))
                elif text.startswith("+"):
                    routing = True
    return design


def cell_box(component, sizes, scale):
    master, x, y, orientation = component
    width, height = sizes[master]
    if orientation in TURNED:
        width, height = height, width
    return db.DBox(x / scale, y / scale, x / scale + width, y / scale + height)


def unit_of(name, patterns):
    top = name.split(".")[0]
    for index, pattern in enumerate(patterns):
        if re.fullmatch(pattern, top):
            return index
    return None


def trace_units(design, sizes, outputs, max_fanout):
    patterns = [pattern for _, _, pattern in UNITS]
    logic = {name for name, component in design["components"].items()
             if not PHYSICAL_CELL.search(component[0]) and component[0] in sizes}
    units = {}
    for name in logic:
        unit = unit_of(name, patterns)
        if unit is not None:
            units[name] = unit

    # Seed the drivers of named nets
    for net in design["nets"]:
        unit = unit_of(net["name"], patterns)
        if unit is None:
            continue
        for instance, pin in net["connections"]:
            if instance in logic and instance not in units and pin in outputs.get(design["components"][instance][0], ()):
                units[instance] = unit

    # Give each open cell the most common unit of its neighbours, round by round
    # Nets with more pins than max_fanout are left out, because clocks, resets and scan enable touch every unit.
    neighbours = collections.defaultdict(list)
    for net in design["nets"]:
        members = [instance for instance, _ in net["connections"] if instance in logic]
        if 2 <= len(members) <= max_fanout:
            for instance in members:
                neighbours[instance].append(members)
    open_cells = logic - units.keys()
    rounds = 0
    while open_cells:
        found = {}
        for instance in open_cells:
            votes = collections.Counter(units[other] for members in neighbours[instance]
                                        for other in members if other in units)
            if votes:
                found[instance] = votes.most_common(1)[0][0]
        if not found:
            break
        units.update(found)
        open_cells -= found.keys()
        rounds += 1
    print(f"layout_picture: {len(logic)} logic cells, {len(logic) - len(open_cells)} traced to a unit "
          f"in {rounds} rounds, {len(open_cells)} left")
    return logic, units


def mix(colour, share):
    red, green, blue = (int(colour[index:index + 2], 16) for index in (1, 3, 5))
    return tuple(round(255 - (255 - value) * share) for value in (red, green, blue))


def as_int(rgb):
    return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, width=1, hollow=False):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame if frame is not None else fill, width, hollow))
        return self.top.shapes(index)

    def text_layer(self, background=(255, 255, 255)):
        # Give text layers the colour of what lies beneath, because the view marks each text origin with a dot in
        # the layer colour. The glyphs themselves take the view's text colour.
        return self.layer(background)

    def text(self, shapes, label, x, y, size, halign="center", valign="center", font=2):
        text = db.DText(label, db.DTrans(db.DVector(x, y)))
        text.size = size
        text.font = font
        text.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[halign]
        text.valign = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter,
                       "top": db.VAlign.VAlignTop}[valign]
        shapes.insert(text)

    def save(self, path, width, frame_box):
        view = lay.LayoutView()
        view.set_config("drawing-workers", "1")
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.set_config("background-color", "#ffffff")
        view.set_config("text-color", "#000000")
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, line_width, hollow in self.styles:
            info = self.layout.get_info(index)
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.fill_color = as_int(fill)
            node.frame_color = as_int(frame)
            node.dither_pattern = 1 if hollow else 0
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * frame_box.height() / frame_box.width())
        view.zoom_box(frame_box)
        view.save_image_with_options(path, width, height, 0, 1, 0, frame_box, False)
        return height


def main():
    args = parse_args()

    # Read the cell sizes and the routed layout
    print(f"layout_picture: reading {', '.join(args.lef)}")
    sizes, outputs = read_lefs(args.lef)
    print(f"layout_picture: reading {args.def_file}")
    drawn_nets = set()
    if args.wires:
        with open(args.wires) as handle:
            drawn_nets = {line.strip() for line in handle if line.strip()}
    design = read_def(args.def_file, "clock_trunk_net_", drawn_nets)
    scale = design["scale"]
    die = db.DBox(*design["die"])
    missing = {component[0] for component in design["components"].values() if component[0] not in sizes}
    if missing:
        sys.exit(f"layout_picture: no LEF size for {', '.join(sorted(missing))}")
    macros = sorted(name for name, component in design["components"].items()
                    if re.search(r"sram", component[0]))
    if not macros:
        sys.exit("layout_picture: no SRAM macro in the DEF")
    if not design["wires"]:
        sys.exit("layout_picture: no routed clock trunk wire in the DEF")
    logic, units = trace_units(design, sizes, outputs, args.max_fanout)

    # Sum cell area per bin and unit
    bin_size = args.bin
    area = collections.defaultdict(collections.Counter)
    for name in logic:
        if name in macros:
            continue
        box = cell_box(design["components"][name], sizes, scale)
        centre = box.center()
        key = (int((centre.x - die.left) / bin_size), int((centre.y - die.bottom) / bin_size))
        area[key][units.get(name, len(UNITS))] += box.area()

    # Draw each bin in its leading unit, lighter where it holds less cell area
    picture = Picture()
    shades = (0.3, 0.6, 1.0)
    limits = (0.2, 0.45)
    colours = [colour for _, colour, _ in UNITS] + [UNASSIGNED[1]]
    regions = {}
    for key, counts in area.items():
        unit = counts.most_common(1)[0][0]
        density = sum(counts.values()) / (bin_size * bin_size)
        level = sum(density >= limit for limit in limits)
        box = db.DBox(die.left + key[0] * bin_size, die.bottom + key[1] * bin_size,
                      die.left + (key[0] + 1) * bin_size, die.bottom + (key[1] + 1) * bin_size)
        regions.setdefault((unit, level), db.Region()).insert(box.to_itype(picture.layout.dbu))
    for (unit, level), region in sorted(regions.items()):
        shade = mix(colours[unit], shades[level])
        picture.layer(shade).insert(region.merged())
    print(f"layout_picture: {len(area)} bins of {bin_size:g} um hold cells")

    # Draw the macros with their names
    macro_fill = mix("#606060", 0.25)
    macro_shapes = picture.layer(macro_fill, mix("#303030", 1.0))
    macro_names = picture.text_layer(macro_fill)
    for name in macros:
        box = cell_box(design["components"][name], sizes, scale)
        macro_shapes.insert(box)
        picture.text(macro_names, name.split(".")[0], box.center().x, box.center().y, 60)

    # Draw the die outline
    picture.layer((0, 0, 0), width=2, hollow=True).insert(die)

    # Draw the routed trunk wires
    wire_colour = mix("#d01010", 1.0)
    wire_shapes = picture.layer(wire_colour, width=2)
    segments = 0
    for routes in design["wires"].values():
        for points in routes:
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else int(x) / scale
                y = previous[1] if y == "*" else int(y) / scale
                if previous:
                    wire_shapes.insert(db.DBox(min(previous[0], x) - 1.5, min(previous[1], y) - 1.5,
                                               max(previous[0], x) + 1.5, max(previous[1], y) + 1.5))
                    segments += 1
                previous = (x, y)
    print(f"layout_picture: {len(design['wires'])} trunk nets, {segments} wire segments")

    # Draw the trunk buffers on top of their wires
    buffer_fill = mix("#600000", 1.0)
    buffer_shapes = picture.layer(buffer_fill, (255, 255, 255))
    buffers = [name for name in design["components"] if name.startswith("clock_trunk_")]
    for name in buffers:
        centre = cell_box(design["components"][name], sizes, scale).center()
        buffer_shapes.insert(db.DBox(centre.x - 13, centre.y - 13, centre.x + 13, centre.y + 13))
    print(f"layout_picture: {len(buffers)} trunk buffers")

    # Draw the pass-through ranks, the second over the first
    rank_styles = {"1": ((0, 0, 0), (0, 0, 0)), "2": ((255, 230, 0), (255, 230, 0))}
    rank_shapes = {rank: picture.layer(fill, frame) for rank, (fill, frame) in rank_styles.items()}
    rank_boxes = collections.defaultdict(db.DBox)
    for name, component in design["components"].items():
        match = re.match(r"u_pt\.rank(\d)_q", name)
        if match and match.group(1) in rank_shapes:
            centre = cell_box(component, sizes, scale).center()
            marker = db.DBox(centre.x - 8, centre.y - 8, centre.x + 8, centre.y + 8)
            rank_shapes[match.group(1)].insert(marker)
            rank_boxes[match.group(1)] += marker
    if sorted(rank_boxes) != sorted(rank_styles):
        sys.exit("layout_picture: expected pass-through registers u_pt.rank1_q and u_pt.rank2_q in the DEF")
    ranks = db.DBox()
    for box in rank_boxes.values():
        ranks += box
    picture.layer((0, 0, 0), width=1, hollow=True).insert(ranks.enlarged(12, 12))
    # Name the ranks beside their frame only where the frame leaves room inside the die; ranks that span the
    # die stand at its edges, beside the port names, and the legend names them.
    if ranks.right + 300 < die.right:
        rank_label = picture.text_layer()
        picture.text(rank_label, "pass-through", ranks.right + 25, ranks.center().y + 25, 40, halign="left")
        picture.text(rank_label, "ranks", ranks.right + 25, ranks.center().y - 25, 40, halign="left")
    print("layout_picture: pass-through ranks in "
          + ", ".join(f"{box.left:.0f} {box.bottom:.0f} {box.right:.0f} {box.top:.0f} um" for box in rank_boxes.values()))

    # Draw the ports as ticks out from the die edge and name each group
    port_colour = mix("#1a2a80", 1.0)
    port_shapes = picture.layer(port_colour)
    port_names = picture.text_layer()
    groups = collections.defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["special"] or "place" not in pin:
            continue
        label = next((label for label, pattern in PIN_GROUPS if re.match(pattern, name)), "other")
        groups[label].append((pin["place"][0] / scale, pin["place"][1] / scale))
    tick = 30.0
    for label, points in groups.items():
        x = sum(x for x, _ in points) / len(points)
        y = sum(y for _, y in points) / len(points)
        side = "west" if x <= die.left + 1 else "east" if x >= die.right - 1 else "north" if y >= die.top - 1 else "south"
        for px, py in points:
            if side == "west":
                port_shapes.insert(db.DBox(die.left - tick, py - 0.8, die.left, py + 0.8))
            elif side == "east":
                port_shapes.insert(db.DBox(die.right, py - 0.8, die.right + tick, py + 0.8))
            elif side == "north":
                port_shapes.insert(db.DBox(px - 0.4, die.top, px + 0.4, die.top + tick))
            else:
                port_shapes.insert(db.DBox(px - 0.4, die.bottom - tick, px + 0.4, die.bottom))
        count = f"{len(points)} ports"
        if side in ("west", "east"):
            edge = die.left - tick - 15 if side == "west" else die.right + tick + 15
            align = "right" if side == "west" else "left"
            picture.text(port_names, label, edge, y + 25, 42, halign=align)
            picture.text(port_names, count, edge, y - 25, 34, halign=align)
        elif side == "north":
            picture.text(port_names, f"{label}, {count}", x, die.top + tick + 15, 42, valign="bottom")
        else:
            picture.text(port_names, f"{label}, {count}", x, die.bottom - tick - 15, 42, valign="top")
    print("layout_picture: port groups " + ", ".join(f"{label} {len(points)}" for label, points in groups.items()))

    # Draw the listed nets' wires
    drawn_colour = (0, 170, 60)
    if args.wires:
        missing_wires = drawn_nets - set(design["drawn"])
        if missing_wires:
            sys.exit(f"layout_picture: no routed wire for {len(missing_wires)} listed nets, such as {sorted(missing_wires)[0]}")
        drawn_shapes = picture.layer(drawn_colour, width=2)
        for routes in design["drawn"].values():
            for points in routes:
                previous = None
                for x, y in points:
                    x = previous[0] if x == "*" else int(x) / scale
                    y = previous[1] if y == "*" else int(y) / scale
                    if previous:
                        drawn_shapes.insert(db.DBox(min(previous[0], x) - 2, min(previous[1], y) - 2,
                                                    max(previous[0], x) + 2, max(previous[1], y) + 2))
                    previous = (x, y)
        print(f"layout_picture: wires of {len(design['drawn'])} listed nets drawn")

    # Draw the marked cells over everything else
    mark_colours = [(230, 0, 200), (0, 200, 255), (255, 120, 0)]
    if len(args.mark_label) != len(args.mark):
        sys.exit("layout_picture: give one --mark-label for each --mark")
    marked = []
    for index, (pattern, label) in enumerate(zip(args.mark, args.mark_label)):
        colour = mark_colours[index % len(mark_colours)]
        mark_shapes = picture.layer(colour, (255, 255, 255))
        expression = re.compile(pattern)
        points = collections.defaultdict(list)
        for name in design["components"]:
            match = expression.search(name)
            if match:
                key = match.group(1) if expression.groups else name
                points[key].append(cell_box(design["components"][name], sizes, scale).center())
        if not points:
            sys.exit(f"layout_picture: no cell matches {pattern}")
        size = 9 if not expression.groups else 14
        for centres in points.values():
            x = sum(point.x for point in centres) / len(centres)
            y = sum(point.y for point in centres) / len(centres)
            mark_shapes.insert(db.DBox(x - size, y - size, x + size, y + size))
        marked.append((label, colour, len(points)))
        print(f"layout_picture: {len(points)} {label} marked")

    # List the legend entries
    used = {unit for counts in area.values() for unit in counts}
    legend = [(label, [mix(colour, 1.0)], None) for index, (label, colour, _) in enumerate(UNITS) if index in used]
    if len(UNITS) in used:
        legend.append((UNASSIGNED[0], [mix(UNASSIGNED[1], 1.0)], None))
    legend += [
        ("placement density, low to high", [mix("#505050", share) for share in shades], None),
        ("SRAM macro", [macro_fill], mix("#303030", 1.0)),
        ("clock trunk wire", [wire_colour], None),
        ("clock trunk buffer", [buffer_fill], None),
        ("pass-through rank 1", [(0, 0, 0)], None),
        ("pass-through rank 2", [(255, 230, 0)], None),
        ("port", [port_colour], None),
    ]
    for label, colour, count in marked:
        legend.append((f"{label} ({count})", [colour], None))
    if args.wires:
        legend.append((f"{args.wires_label} ({len(design['drawn'])} nets)", [drawn_colour], None))

    # Draw the legend below the die
    legend_text = picture.text_layer()
    legend_columns = 3
    margin = 350.0
    column_width = (die.width() + 2 * margin) / legend_columns
    left = die.left - margin + 20
    top = die.bottom - tick - 110
    row_pitch = 70.0
    for index, (label, fills, frame) in enumerate(legend):
        x = left + index % legend_columns * column_width
        y = top - index // legend_columns * row_pitch
        swatch = 90.0 / len(fills)
        for step, fill in enumerate(fills):
            picture.layer(fill, frame).insert(db.DBox(x + step * swatch, y - 22, x + (step + 1) * swatch, y + 22))
        picture.text(legend_text, label, x + 115, y, 40, halign="left")
    bottom = top - (len(legend) - 1) // legend_columns * row_pitch - 80
    notes = [
        f"Each {bin_size:g} um bin is coloured by the unit with most cell area in it, lighter below {limits[1]:.0%} and {limits[0]:.0%} density.",
        f"A cell without a unit in its name takes the unit of most of its neighbours on nets of up to {args.max_fanout} pins.",
        f"Routed layout of ctd read from {args.def_file}. The power grid is not drawn.",
    ]
    for line, note in enumerate(notes):
        picture.text(legend_text, note, left, bottom - line * 55, 36, halign="left")

    # Save the picture
    frame_box = db.DBox(die.left - margin, bottom - len(notes) * 55 - 20, die.right + margin, die.top + tick + 90)
    height = picture.save(args.out, args.width, frame_box)
    print(f"layout_picture: wrote {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
