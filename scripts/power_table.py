#!/usr/bin/env python3
"""Power of a sign-off run by unit, by SRAM macro and by class"""

import argparse
import json
import re
import sys
from pathlib import Path

MACRO_CELL = "sky130_sram_2kbyte_1rw1r_32x512_8"
CLASSES = ["clock", "sequential", "combinational", "macro", "pad", "internal", "switching", "leakage"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<name>.+)\)" \{(?P<density>\S+) (?P<duty>\S+)\}$')
ACTIVITY_TAIL = "foreach {objects setter}"

CLOCK_TREE = re.compile(r"^(clock_trunk_|clock_delay_|clkbuf_|cts)|_copy\d+$")
REPAIR = re.compile(r"^(rebuffer|load_slew|hold|input|output|antbuf|antload|max_cap|max_length|split|wire)\d+$")
FLAT_LOGIC = re.compile(r"^(_\d+_|remap\d+)$")


class InputError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off output folder, such as build/signoff/ctd_eco")
    parser.add_argument("--title", help="title line of the output")
    return parser.parse_args()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


# Unit of one instance, by its name and cell
def unit_of(name, cell):
    if cell.startswith("sky130_sram_"):
        return "SRAM macros"
    if CLOCK_TREE.search(name):
        return "clock tree"
    if name.startswith("FILLER_"):
        return "decap" if "decap" in cell else "fill"
    if name.startswith("TAP_"):
        return "taps"
    if name.startswith("ANTENNA_"):
        return "antenna diodes"
    if name.startswith("PHY_"):
        return "end caps"
    if REPAIR.match(name):
        return "repair and port buffers"
    if name.startswith("eco_"):
        return "ECO cells"
    if "." in name:
        return name.split(".", 1)[0]
    if FLAT_LOGIC.match(name):
        return "logic without hierarchy"
    return "other"


def read_instances(path):
    if not path.is_file():
        raise InputError(f"missing {path}")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}:1: header is '{' '.join(header)}', expected '{' '.join(HEADER)}'")
        for line_number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if len(fields) != len(HEADER):
                raise InputError(f"{where}: {len(fields)} fields, expected {len(HEADER)}: '{line.strip()}'")
            rows.append((fields[0], fields[1], *(number(text, where) for text in fields[2:])))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


# Pin activity as the sign-off applies it: transitions per second and the fraction of time high
def read_activity(path):
    if not path.is_file():
        raise InputError(f"missing {path}")
    activity = {}
    tail = False
    with open(path) as script:
        for line_number, line in enumerate(script, start=1):
            line = line.rstrip("\n")
            if line.startswith(ACTIVITY_TAIL):
                tail = True
            if tail or not line.strip():
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise InputError(f"{path}:{line_number}: unparsed line '{line[:120]}'")
            where = f"{path}:{line_number}"
            name = match["name"].replace("\\", "")
            activity[name] = (number(match["density"], where), number(match["duty"], where))
    if not tail:
        raise InputError(f"{path}: no '{ACTIVITY_TAIL}' block, so the file may be cut short")
    return activity


def read_report(path):
    if not path.is_file():
        raise InputError(f"missing {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    figures = report.get("figures", {})
    wanted = ["power_mw", "workload_ns", "workload_energy_nj"] + [f"{name}_power_mw" for name in CLASSES]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    return report, figures


# Window of the activity count, from the command line of the gate simulation
def read_window(path, workload_ns):
    if not path.is_file():
        raise InputError(f"missing {path}")
    text = path.read_text()
    bounds = {}
    for name in ("from", "to"):
        match = re.search(rf"\+so_{name}_ns=(\S+)", text)
        if match:
            bounds[name] = number(match[1], str(path))
    if not bounds:
        return None, workload_ns
    start, end = bounds.get("from", 0.0), bounds.get("to", workload_ns)
    if end <= start:
        raise InputError(f"{path}: window {start} to {end} ns is empty")
    return (start, end), end - start


def table(headings, rows, aligns):
    cells = [headings] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) if align == "l" else text.rjust(width)
                         for text, width, align in zip(row, widths, aligns)).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def milliwatts(watts):
    return f"{round(watts * 1e3, 4) + 0.0:.4f}"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def main():
    args = parse_args()
    folder = Path(args.folder)
    print(f"power table: reading {folder}", file=sys.stderr)
    try:
        if not folder.is_dir():
            raise InputError(f"missing folder {folder}")
        instances = read_instances(folder / "power" / "instances.tsv")
        activity = read_activity(folder / "activity" / "activity.tcl")
        report, figures = read_report(folder / "report.json")
        window, duration_ns = read_window(folder / "activity" / "run.log.cmd", figures["workload_ns"])
    except InputError as error:
        sys.exit(f"power table: FAIL: {error}")
    print(f"power table: {len(instances)} instances, {len(activity)} pins with activity", file=sys.stderr)

    # Sum instances by unit
    units = {}
    for name, cell, internal, switching, leakage, total in instances:
        entry = units.setdefault(unit_of(name, cell), [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
    liberty_mw = sum(entry[4] for entry in units.values()) * 1e3

    # The figure power_mw adds power.macro_mw to every macro, which the instance table leaves out
    macros = [row for row in instances if row[1] == MACRO_CELL]
    added_mw = figures["power_mw"] - liberty_mw
    if added_mw < -1e-6 * figures["power_mw"]:
        sys.exit(f"power table: FAIL: the instances add up to {liberty_mw:.4f} mW, more than power_mw "
                 f"{figures['power_mw']:.4f}")
    if added_mw > 1e-6 * figures["power_mw"] and not macros:
        sys.exit(f"power table: FAIL: power_mw exceeds the instances by {added_mw:.4f} mW and there is no macro")
    added_each_mw = added_mw / len(macros) if macros else 0.0

    title = args.title or f"Power of {report.get('name', folder.name)} ({folder})"
    out = [heading(title, "="), ""]
    out.append(f"The run gives {figures['power_mw']:.2f} mW at the corner of its power check, with "
               f"workload_ns {figures['workload_ns']:.1f} and workload_energy_nj "
               f"{figures['workload_energy_nj']:.1f}.")
    if window:
        out.append(f"Activity is counted from {window[0]:.1f} to {window[1]:.1f} ns of the workload run "
                   f"({duration_ns:.1f} ns), as the gate simulation's command line gives it.")
    else:
        out.append("Activity is counted over the whole workload run.")
    out.append("")

    # Units
    out += [heading("Power by unit", "-"), ""]
    out.append("Cells are grouped by the first level of their instance names. Cells that synthesis or the "
               "layout left without a hierarchical name (the flat names _N_ and remapN) are not assigned to a unit. "
               "Clock gate copies of the clock tree stage (*_copyN) are counted with the clock tree, and the "
               "clock gates that synthesis placed stay in their units.")
    out.append("")
    rows = []
    order = sorted(units.items(), key=lambda item: -item[1][4])
    for unit, (count, internal, switching, leakage, total) in order:
        rows.append([unit, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                     milliwatts(total), f"{100 * total * 1e3 / figures['power_mw']:.2f}"])
    if macros:
        rows.append([f"power.macro_mw ({len(macros)} x {added_each_mw:.3f})", "", "", "", "",
                     f"{added_mw:.4f}", f"{100 * added_mw / figures['power_mw']:.2f}"])
    sums = [sum(entry[column] for entry in units.values()) for column in range(5)]
    rows.append(["total", sums[0], f"{sums[1] * 1e3:.4f}", f"{sums[2] * 1e3:.4f}", f"{sums[3] * 1e3:.4f}",
                 f"{sums[4] * 1e3 + added_mw:.4f}", "100.00"])
    out.append(table(["unit", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"],
                     rows, "lrrrrrr"))
    out.append("")

    # SRAM macros
    out += [heading("SRAM macros", "-"), ""]
    out.append("Each clock pin has a transition density (transitions per second, rising and falling) and the "
               "fraction of time it is high in activity/activity.tcl. Rising edges are half the transitions, "
               f"counted over the activity window ({duration_ns:.1f} ns). The macro power is an estimate: the Liberty "
               "of these SRAMs is typical only, and power.macro_mw is a fixed figure of the configuration.")
    out.append("")
    rows = []
    for name, cell, internal, switching, leakage, total in sorted(macros):
        pins = []
        for pin in ("clk0", "clk1"):
            key = f"{name}.{pin}"
            if key not in activity:
                sys.exit(f"power table: FAIL: no activity for {key} in activity/activity.tcl")
            density, duty = activity[key]
            pins.append((density / 2 * duration_ns * 1e-9, density / 2 / 1e6))
        macro_total_mw = total * 1e3 + added_each_mw
        rows.append([name, f"{total * 1e3:.4f}", f"{macro_total_mw:.4f}",
                     f"{pins[0][0]:.0f}", f"{pins[0][1]:.3f}", f"{pins[1][0]:.0f}", f"{pins[1][1]:.3f}",
                     f"{macro_total_mw / 2:.4f}"])
    if rows:
        out.append(table(["instance", "Liberty mW", "with macro_mw", "clk0 edges", "clk0 MHz", "clk1 edges",
                          "clk1 MHz", "mW per clock pin"], rows, "lrrrrrrr"))
    else:
        out.append(f"The run has no {MACRO_CELL} instance.")
    out.append("")

    # Classes
    out += [heading("Power classes of report.json", "-"), ""]
    rows = [[f"{name}_power_mw", f"{figures[f'{name}_power_mw']:.4f}"] for name in CLASSES]
    rows += [["power_mw", f"{figures['power_mw']:.4f}"], ["workload_ns", f"{figures['workload_ns']:.1f}"],
             ["workload_energy_nj", f"{figures['workload_energy_nj']:.1f}"]]
    out.append(table(["figure", "value"], rows, "lr"))
    print("\n".join(out))
    print(f"power table: {len(units)} units, {len(macros)} macros", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
