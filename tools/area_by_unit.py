#!/usr/bin/env python3
# Area by unit from a hierarchical synthesis

import argparse
import re
import sys
from collections import defaultdict

# Parts of the engine's own logic, by register, instance or port name, first match wins
ENGINE_PARTS = [
    ("lane coefficients", r"g_lane\[\d+\]\.(index|weight|coef)_|g_lane\[\d+\]\.u_table|chirp_[iq]\["),
    ("taper stages", r"g_lane\[\d+\]\.scaled_|g_taper_shared\."),
    ("lane operands", r"g_lane\[\d+\]\.operand_|slot_[ab]_"),
    ("product hold and join", r"hold_(re|im)_q|bypass_q|u_butterfly$"),
    ("read rotation and pre-shift", r"pre_(re|im)_q"),
    ("block floating point", r"win_peak_q|shift_q|exponent_q|peak_run_q|fwd_exp|spec_peak|magnitude_|lag_exp"),
    ("bank write interface", r"x_wr_|u_write_map$"),
    ("bank read ports", r"[bx]_rd_"),
    ("lag output", r"lag_n|lag\d_[iq]|lag_valid|lag2_valid"),
    ("tags and control", r"tag_|busy|done|chirp_|u_agu$|u_\w+_schedule$|u_osc$|u_\w+_gate$"),
]


def base_module(name):
    return re.sub(r"(__[0-9a-f]{8})?(\$v?\d+)?$", "", name)


def read_report(path):
    """Own cells of each module and its submodules, from the per-module cell report."""
    modules = {}
    current = None
    in_submodules = False
    complete = False
    with open(path) as report:
        for line in report:
            if line.startswith("=== design hierarchy ==="):
                complete = True
                break
            header = re.match(r"=== (\S+) ===", line)
            if header:
                current = {"cells": {}, "submodules": {}, "area": None}
                modules[header.group(1)] = current
                in_submodules = False
                continue
            if current is None:
                continue
            cell = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
            if cell and cell.group(3) != "cells":
                current["cells"][cell.group(3)] = (int(cell.group(1)), float(cell.group(2)))
                continue
            if re.match(r"\s+\d+\s+-\s+submodules$", line):
                in_submodules = True
                continue
            sub = re.match(r"\s+(\d+)\s+-\s+(\S+)$", line)
            if sub and in_submodules:
                current["submodules"][sub.group(2)] = int(sub.group(1))
                continue
            area = re.match(r"\s+Chip area for (?:top )?module '\\(\S+)': ([\d.]+)", line)
            if area:
                current["area"] = float(area.group(2))
    if not complete:
        sys.exit(f"area_by_unit: {path} has no design hierarchy section, so the run did not finish")
    return modules


def read_liberty(path):
    """Area, kind and output pins of each cell."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = 0
    with open(path) as liberty:
        for line in liberty:
            text = line.strip()
            opened = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
            if opened:
                cell = {"area": 0.0, "kind": "logic", "outputs": set()}
                cells[opened.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                if text.startswith("area"):
                    cell["area"] = float(text.split(":")[1].strip(" ;"))
                elif text.startswith("clock_gating_integrated_cell"):
                    cell["kind"] = "gate"
                elif re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", text) and cell["kind"] == "logic":
                    cell["kind"] = "register"
                pin_open = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
                if pin_open:
                    pin = pin_open.group(1)
                    pin_depth = depth
                elif pin and re.match(r'direction\s*:\s*"?output', text):
                    cell["outputs"].add(pin)
            depth += line.count("{") - line.count("}")
            if pin and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def split_module(text, name):
    found = re.search(r"^module " + re.escape(name) + r"\(.*?^endmodule", text, re.S | re.M)
    if not found:
        sys.exit(f"area_by_unit: module {name} not in the netlist")
    return found.group(0)


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)(\s*\[(\d+)(?::(\d+))?\])?|(\d+'[bhdo][0-9a-fA-FxXzZ_]+)")


def net_bits(expression, widths):
    bits = []
    for escaped, name, select, high, low, constant in TOKEN.findall(expression):
        if escaped:
            bits.append(escaped)
        elif constant:
            bits.append(None)
        elif select and low:
            step = -1 if int(high) >= int(low) else 1
            bits += [f"{name}[{i}]" for i in range(int(high), int(low) + step, step)]
        elif select:
            bits.append(f"{name}[{high}]")
        elif name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            bits += [f"{name}[{i}]" for i in range(high, low + step, step)]
        else:
            bits.append(name)
    return bits


def read_module(body):
    """Ports, nets and instances of one netlist module."""
    widths = {}
    directions = {}
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        declared = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)$", statement, re.S)
        if declared:
            name = declared.group(5).lstrip("\\")
            if declared.group(2):
                widths[name] = (int(declared.group(3)), int(declared.group(4)))
            if declared.group(1) != "wire":
                directions[name] = declared.group(1)
            continue
        instance = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if instance and not statement.startswith(("module", "assign")):
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
                pins[pin] = expression
            instances.append((instance.group(1), instance.group(2).lstrip("\\"), pins))
    return widths, directions, instances


def port_bits(directions, widths, wanted):
    bits = []
    for name, direction in directions.items():
        if direction == wanted:
            bits += net_bits(name, widths)
    return bits


def part_of(name):
    for part, pattern in ENGINE_PARTS:
        if re.search(pattern, name):
            return part
    return "other"


def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def engine_split(netlist_path, engine, library, report_modules):
    """Attribute each cell of the engine's own netlist to the parts that its fan-out cone reaches."""
    print(f"area_by_unit: reading {netlist_path}", file=sys.stderr)
    text = open(netlist_path).read()
    widths, directions, instances = read_module(split_module(text, engine))

    # Sinks: register inputs, submodule inputs and output ports
    sink_names = []
    drivers = {}
    loads = defaultdict(list)
    cells = []
    for cell_type, name, pins in instances:
        if cell_type in library:
            kind = library[cell_type]["kind"]
            outputs = library[cell_type]["outputs"]
        else:
            if cell_type not in report_modules:
                sys.exit(f"area_by_unit: {cell_type} is neither a library cell nor a module of the report")
            _, sub_directions, _ = read_module(split_module(text, cell_type).split(";", 1)[1])
            kind = "module"
            outputs = {port for port, direction in sub_directions.items() if direction == "output"}
        index = len(cells)
        sink = None
        if kind != "logic":
            sink = len(sink_names)
            sink_names.append(name)
        cells.append({"type": cell_type, "name": name, "kind": kind, "sink": sink})
        for pin, expression in pins.items():
            for bit in net_bits(expression, widths):
                if bit is None:
                    continue
                if pin in outputs:
                    drivers[bit] = index
                else:
                    loads[bit].append(index)

    port_sink = {}
    for bit in port_bits(directions, widths, "output"):
        port_sink[bit] = len(sink_names)
        sink_names.append(bit)

    # Cone of each logic cell, as a mask of the sinks it reaches
    outputs_of = defaultdict(list)
    for bit, index in drivers.items():
        outputs_of[index].append(bit)
    cone = {}

    def reach(start):
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if index in cone:
                continue
            following = [load for bit in outputs_of[index] for load in loads[bit]
                         if cells[load]["kind"] == "logic" and load not in cone]
            if following and not expanded:
                stack.append((index, True))
                stack += [(load, False) for load in following]
                continue
            mask = 0
            for bit in outputs_of[index]:
                if bit in port_sink:
                    mask |= 1 << port_sink[bit]
                for load in loads[bit]:
                    mask |= cone.get(load, 0) if cells[load]["kind"] == "logic" else 1 << cells[load]["sink"]
            cone[index] = mask

    for index, cell in enumerate(cells):
        if cell["kind"] == "logic":
            reach(index)

    # Spread each logic cell over its parts in proportion to the sink bits it reaches there
    part_masks = defaultdict(int)
    group_masks = defaultdict(int)
    for sink, name in enumerate(sink_names):
        part_masks[part_of(name)] |= 1 << sink
        group_masks[(part_of(name), register_group(name))] |= 1 << sink

    parts = defaultdict(lambda: {"flops": 0, "register_area": 0.0, "logic_area": 0.0, "cells": 0.0, "shared": 0.0})
    groups = defaultdict(lambda: {"flops": 0, "register_area": 0.0, "logic_area": 0.0})
    unreached = 0.0
    for index, cell in enumerate(cells):
        if cell["kind"] == "module":
            continue
        area = library[cell["type"]]["area"]
        if cell["kind"] != "logic":
            part = part_of(cell["name"])
            parts[part]["flops"] += cell["kind"] == "register"
            parts[part]["register_area"] += area
            parts[part]["cells"] += 1
            group = groups[(part, register_group(cell["name"]))]
            group["flops"] += cell["kind"] == "register"
            group["register_area"] += area
            continue
        mask = cone[index]
        total = bin(mask).count("1")
        if not total:
            unreached += area
            continue
        reached = {part: bin(mask & part_mask).count("1") for part, part_mask in part_masks.items()}
        reached = {part: count for part, count in reached.items() if count}
        for part, count in reached.items():
            parts[part]["logic_area"] += area * count / total
            parts[part]["cells"] += count / total
            if len(reached) > 1:
                parts[part]["shared"] += area * count / total
        for key, group_mask in group_masks.items():
            count = bin(mask & group_mask).count("1")
            if count:
                groups[key]["logic_area"] += area * count / total

    submodules = [(cell["type"], cell["name"]) for cell in cells if cell["kind"] == "module"]
    return parts, groups, unreached, submodules


def own_figures(modules, name, library):
    figures = {"cells": 0, "area": 0.0, "flops": 0, "macro_area": 0.0, "macros": 0}
    for cell_type, (count, area) in modules[name]["cells"].items():
        figures["cells"] += count
        figures["area"] += area
        if cell_type not in library:
            figures["macros"] += count
            figures["macro_area"] += area
        elif library[cell_type]["kind"] == "register":
            figures["flops"] += count
    return figures


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(value)) for value in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="cells by module, from the hierarchical synthesis")
    parser.add_argument("--netlist", required=True, help="hierarchical netlist of the same run")
    parser.add_argument("--lib", required=True, help="standard-cell Liberty of the run")
    parser.add_argument("--top", default="ctd")
    parser.add_argument("--engine", default="ctd_engine")
    parser.add_argument("--out", help="table file, printed when not given")
    args = parser.parse_args()

    print(f"area_by_unit: reading {args.report}", file=sys.stderr)
    modules = read_report(args.report)
    print(f"area_by_unit: reading {args.lib}", file=sys.stderr)
    library = read_liberty(args.lib)

    # Check each module's listed cells against its own total
    for name, module in modules.items():
        listed = sum(area for _, area in module["cells"].values())
        if module["area"] is not None and abs(listed - module["area"]) > 0.01 * max(1, len(module["cells"])):
            sys.exit(f"area_by_unit: {name} lists {listed:.3f} um2 of cells, its total says {module['area']:.3f}")

    # Totals with submodules rolled up
    memo = {}

    def total_of(name):
        if name in memo:
            return memo[name]
        figures = dict(own_figures(modules, name, library))
        for sub, count in modules[name]["submodules"].items():
            inner = total_of(sub)
            for key in figures:
                figures[key] += count * inner[key]
        memo[name] = figures
        return figures

    # Units of the top, variants of one module taken together
    units = defaultdict(lambda: {"count": 0, "own": defaultdict(float), "total": defaultdict(float)})
    for sub, count in modules[args.top]["submodules"].items():
        unit = units[base_module(sub)]
        unit["count"] += count
        for key, value in own_figures(modules, sub, library).items():
            unit["own"][key] += count * value
        for key, value in total_of(sub).items():
            unit["total"][key] += count * value
    top_own = own_figures(modules, args.top, library)
    top_total = total_of(args.top)

    rows = []
    for name, unit in sorted(units.items(), key=lambda item: -(item[1]["total"]["area"] - item[1]["total"]["macro_area"])):
        own, total = unit["own"], unit["total"]
        rows.append([name, unit["count"], f"{own['cells'] - own['macros']:,.0f}", f"{own['area'] - own['macro_area']:,.0f}",
                     f"{total['cells'] - total['macros']:,.0f}", f"{total['area'] - total['macro_area']:,.0f}",
                     f"{total['flops']:,.0f}"])
    rows.append([f"{args.top} own logic", 1, f"{top_own['cells']:,}", f"{top_own['area']:,.0f}",
                 f"{top_own['cells']:,}", f"{top_own['area']:,.0f}", f"{top_own['flops']:,}"])
    logic_cells = top_total["cells"] - top_total["macros"]
    logic_area = top_total["area"] - top_total["macro_area"]
    rows.append(["logic total", "", "", "", f"{logic_cells:,}", f"{logic_area:,.0f}", f"{top_total['flops']:,}"])
    rows.append([f"macros ({top_total['macros']})", "", "", "", "", f"{top_total['macro_area']:,.0f}", ""])
    rows.append(["total", "", "", "", f"{top_total['cells']:,}", f"{top_total['area']:,.0f}", ""])
    unit_table = table(["unit", "instances", "own cells", "own um2", "cells", "um2", "flops"], rows)
    print(f"area_by_unit: {len(units)} units, logic {logic_area:,.0f} um2, macros {top_total['macro_area']:,.0f} um2",
          file=sys.stderr)

    # Engine: submodules, then the own logic by part
    parts, groups, unreached, submodules = engine_split(args.netlist, args.engine, library, modules)
    sub_rows = defaultdict(lambda: [0, 0, 0.0, 0])
    for cell_type, name in submodules:
        figures = total_of(cell_type)
        row = sub_rows[base_module(cell_type)]
        row[0] += 1
        row[1] += figures["cells"]
        row[2] += figures["area"]
        row[3] += figures["flops"]
    engine_rows = []
    for name, (count, cells, area, flops) in sorted(sub_rows.items(), key=lambda item: -item[1][2]):
        engine_rows.append([name, count, f"{cells:,}", f"{flops:,}", "", f"{area:,.0f}"])
    own_area = 0.0
    for part, _ in ENGINE_PARTS + [("other", "")]:
        if part not in parts:
            continue
        figures = parts[part]
        area = figures["register_area"] + figures["logic_area"]
        own_area += area
        engine_rows.append([part, "", f"{figures['cells']:,.0f}", f"{figures['flops']:,}",
                            f"{figures['shared']:,.0f}", f"{area:,.0f}"])
    if unreached:
        own_area += unreached
        engine_rows.append(["logic that reaches no register or port", "", "", "", "", f"{unreached:,.0f}"])
    engine_total = total_of(args.engine)
    engine_rows.append([f"{args.engine} total", "", f"{engine_total['cells']:,}", f"{engine_total['flops']:,}", "",
                        f"{engine_total['area']:,.0f}"])
    engine_table = table(["part", "instances", "cells", "flops", "shared um2", "um2"], engine_rows)
    engine_own = own_figures(modules, args.engine, library)["area"]
    print(f"area_by_unit: {args.engine} own logic split {own_area:,.1f} um2 against {engine_own:,.1f} in the report",
          file=sys.stderr)
    if abs(own_area - engine_own) > 1.0:
        sys.exit(f"area_by_unit: the split of {args.engine} does not add up to its own area")

    # Largest register groups of the own logic, with the logic that feeds them
    group_rows = []
    for (part, group), figures in sorted(groups.items(),
                                         key=lambda item: -(item[1]["register_area"] + item[1]["logic_area"]))[:25]:
        group_rows.append([group, part, figures["flops"], f"{figures['register_area']:,.0f}",
                           f"{figures['logic_area']:,.0f}", f"{figures['register_area'] + figures['logic_area']:,.0f}"])
    group_table = table(["register or sink", "part", "flops", "register um2", "logic um2", "um2"], group_rows)

    text = "\n\n".join([unit_table, engine_table, group_table]) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
        print(f"area_by_unit: wrote {args.out}", file=sys.stderr)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
