#!/usr/bin/env python3
"""Read-in test of the ctd hand-off views."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_handoff import parse_liberty, read_ports  # noqa: E402

# Ports that the neighbours' kit cells drive or receive, with their clock and side
SAMPLES = [
    ("smp_valid", "clk_smp", "west"),
    ("smp_i[0]", "clk_smp", "west"),
    ("smp_q[15]", "clk_smp", "west"),
    ("pt_in[0]", "clk_core", "west"),
    ("pt_in[40]", "clk_core", "west"),
    ("pt_in[79]", "clk_core", "west"),
    ("pt_out[0]", "clk_core", "east"),
    ("pt_out[40]", "clk_core", "east"),
    ("pt_out[79]", "clk_core", "east"),
    ("det_ready", "clk_core", "north"),
    ("det_valid", "clk_core", "north"),
    ("det_data[0]", "clk_core", "north"),
    ("det_data[63]", "clk_core", "north"),
    ("apb_psel", "clk_apb", "north"),
    ("apb_penable", "clk_apb", "north"),
    ("apb_pwrite", "clk_apb", "north"),
    ("apb_paddr[2]", "clk_apb", "north"),
    ("apb_pwdata[31]", "clk_apb", "north"),
    ("apb_prdata[0]", "clk_apb", "north"),
    ("apb_prdata[31]", "clk_apb", "north"),
    ("apb_pready", "clk_apb", "north"),
    ("apb_pslverr", "clk_apb", "north"),
]

# Chip-side budgets of the specification in ns, (input delay, output delay)
BUDGETS = [
    (r"smp_", (45.0, None)),
    (r"pt_", (5.8, 6.4)),
    (r"det_", (4.5, 4.5)),
    (r"apb_", (16.0, 18.0)),
]

# Ports whose model figures are compared with the flat block
FIGURE_PORTS = r"pt_in\[|pt_out\[|smp_|det_|apb_"

# Words of a warning about a name that the reader could not resolve
UNKNOWN = re.compile(r"not found|unknown|undefined|no such|missing|cannot find|could not find|mismatch"
                     r"|has no|no pin|no layer|no site|no cell|left out|not in|without|skipp", re.I)


def plain(name):
    return re.sub(r"\W", "_", name).strip("_")


def budget(name):
    return next(value for pattern, value in BUDGETS if re.match(pattern, name))


def buses(ports):
    """[(name, direction, left, right)] in header order, with None for a single bit."""
    found = []
    for name, direction in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        if found and found[-1][0] == base and bit is not None:
            found[-1][3] = bit
        else:
            found.append([base, direction, bit, bit])
    return found


def declarations(ports, extra=()):
    lines = [f"  {direction} {'' if left is None else f'[{left}:{right}] '}{name};"
             for name, direction, left, right in buses(ports)]
    return lines + [f"  {direction} {name};" for name, direction in extra]


def connection(name, left, right, sampled):
    """The net expression for one block port, with sampled bits on nets of their own."""
    if left is None:
        return f"block_{name}" if name in sampled else name
    if not any(re.fullmatch(rf"{name}\[\d+\]", port) for port in sampled):
        return name
    parts = []
    step = -1 if left > right else 1
    run = None
    for bit in range(left, right + step, step):
        if f"{name}[{bit}]" in sampled:
            if run:
                parts.append(run)
                run = None
            parts.append(f"block_{name}_{bit}")
        elif run and run[1] + step == bit:
            run = (run[0], bit)
        else:
            if run:
                parts.append(run)
            run = (bit, bit)
    if run:
        parts.append(run)
    text = [part if isinstance(part, str) else
            f"{name}[{part[0]}]" if part[0] == part[1] else f"{name}[{part[0]}:{part[1]}]" for part in parts]
    return text[0] if len(text) == 1 else "{" + ", ".join(text) + "}"


def write(args):
    ports = read_ports(args.rtl)
    directions = dict(ports)
    unknown = [name for name, clock, side in SAMPLES if name not in directions]
    if unknown:
        print(f"readin: sampled ports not in {args.rtl}: {', '.join(unknown)}", file=sys.stderr)
        return 2
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    names = [name for name, direction, left, right in buses(ports)]

    # Shell with the block's own ports, for the model's figures
    lines = [f"module ctd_shell ({', '.join(names)});"] + declarations(ports)
    lines += [f"  ctd u_ctd ({', '.join(f'.{name}({name})' for name in names)});", "endmodule"]
    (out / "ctd_shell.v").write_text("\n".join(lines) + "\n")
    print(f"readin: wrote {out / 'ctd_shell.v'}")

    # Test top: every port straight through, the sample through kit cells
    sampled = {name: (clock, side) for name, clock, side in SAMPLES}
    clock_ports = sorted({f"neighbour_{clock}_{side}" for clock, side in sampled.values()})
    lines = [f"module ctd_readin ({', '.join(names + clock_ports)});"]
    lines += declarations(ports, [(name, "input") for name in clock_ports])
    for name, clock, side in SAMPLES:
        stem = plain(name)
        clock_port = f"neighbour_{clock}_{side}"
        lines.append(f"  wire block_{stem}, neighbour_{stem};")
        if directions[name] == "input":
            lines.append(f"  sky130_fd_sc_hd__dfxtp_1 neighbour_launch_{stem} "
                         f"(.CLK({clock_port}), .D({name}), .Q(neighbour_{stem}));")
            lines.append(f"  sky130_fd_sc_hd__buf_4 neighbour_drive_{stem} (.A(neighbour_{stem}), .X(block_{stem}));")
        else:
            lines.append(f"  sky130_fd_sc_hd__buf_2 neighbour_receive_{stem} (.A(block_{stem}), .X(neighbour_{stem}));")
            lines.append(f"  sky130_fd_sc_hd__dfxtp_1 neighbour_capture_{stem} "
                         f"(.CLK({clock_port}), .D(neighbour_{stem}), .Q({name}));")
    lines.append("  ctd u_ctd (")
    lines += [f"    .{name}({connection(name, left, right, sampled)})," for name, direction, left, right in buses(ports)]
    lines[-1] = lines[-1].rstrip(",")
    lines += ["  );", "endmodule"]
    (out / "ctd_readin.v").write_text("\n".join(lines) + "\n")

    # Sample list for the layout script
    rows = [f"{name}\t{directions[name]}\t{clock}\t{side}\t{plain(name)}" for name, clock, side in SAMPLES]
    (out / "samples.tsv").write_text("\n".join(rows) + "\n")
    print(f"readin: wrote {out / 'ctd_readin.v'} with {len(SAMPLES)} sampled ports of {len(ports)}")
    return 0


class Report:
    def __init__(self, label):
        self.label = label
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {self.label} {name}: {detail}")
        self.failed += not passed


def some(names, count=3):
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def read_table(path):
    """Rows of a tab-separated file as lists of words, keyed by their first word."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        if line.strip():
            words = line.split("\t")
            rows.setdefault(words[0], []).append(words[1:])
    return rows


def check_log(path, report):
    text = Path(path).read_text()
    errors = [line for line in text.splitlines() if re.search(r"\[ERROR|^Error|^ERROR", line)]
    report.check("errors", not errors, "none" if not errors else f"{len(errors)}, first: {errors[0].strip()}")
    lines = re.findall(r"^.*\[WARNING \S+?\].*$", text, re.M)
    unknown = [line for line in lines if UNKNOWN.search(line)]
    other = [line for line in lines if not UNKNOWN.search(line)]
    report.check("warnings on names", not unknown,
                 "none about an unknown pin, layer, site or cell" if not unknown
                 else f"{len(unknown)}, first: {unknown[0].strip()}")
    report.check("other warnings", not other, "none" if not other else f"{len(other)}, first: {other[0].strip()}")
    if "readin: done" not in text:
        report.check("run", False, f"{path} does not end with 'readin: done'")


def check_layout(rows, ports, report):
    # Block ports on nets and routed
    nets = {words[0]: words[1] for words in rows.get("pin", [])}
    wired = {words[0]: words[1] for words in rows.get("wired", [])}
    missing = [name for name, direction in ports if name not in nets]
    open_pins = [name for name, net in nets.items() if net == "-"]
    on_nets = len(nets) - len(open_pins)
    report.check("block ports", nets and not missing and not open_pins,
                 f"{on_nets} of {len(ports)} on nets" + (f", not on the block: {some(missing)}" if missing else "")
                 + (f", open: {some(open_pins)}" if open_pins else ""))
    unrouted = [name for name, net in nets.items() if net != "-" and wired.get(name) != "1"]
    report.check("routing", nets and not unrouted,
                 "every block port's net routed" if not unrouted else f"{len(unrouted)} unrouted, such as {some(unrouted)}")
    violations = rows.get("violations", [["no count"]])[0][0]
    report.check("router violations", violations == "0", f"{violations} after detailed routing")

    # Supplies on the chip's rails
    supplies = {words[0]: [int(value) for value in words[1:]] for words in rows.get("supply", [])}
    for net in ("VPWR", "VGND"):
        if net not in supplies:
            report.check(f"{net} rails", False, "no supply row in the run's table")
            continue
        pins, landed, crossed, connected = supplies[net]
        report.check(f"{net} rails", pins > 0 and landed == pins and crossed == 0 and connected == 1,
                     f"{landed} of {pins} block rails under a chip rail of {net}, {crossed} under a rail of the other net, "
                     f"block pin {'on' if connected else 'not on'} {net}")
    for words in rows.get("grid", []):
        report.check(f"{words[0]} grid", words[1] == "pass", f"power grid check {words[1]}")


def check_paths(rows, report):
    paths = rows.get("path", [])
    report.check("sampled paths", len(paths) == len(SAMPLES), f"{len(paths)} timed of {len(SAMPLES)}")
    setup = [(float(words[4]), words[0]) for words in paths]
    hold = [(float(words[5]), words[0]) for words in paths]
    if setup:
        worst = min(setup)
        report.check("setup", worst[0] >= 0, f"worst slack {worst[0]:+.3f} ns at {worst[1]}")
        worst = min(hold)
        report.check("hold", worst[0] >= 0, f"worst slack {worst[0]:+.3f} ns at {worst[1]}")
    over = []
    for name, direction, clock, period, setup_slack, hold_slack, share in paths:
        limit = budget(name)[0 if direction == "input" else 1]
        if limit is None or float(share) > limit:
            over.append(f"{name} {float(share):.3f} ns of {limit}")
    report.check("chip-side budgets", paths and not over,
                 "no path timed" if not paths else "every sampled path within its budget" if not over
                 else f"over: {some(over)}")


def compare_figures(flat, model, tolerance, report):
    flat_rows = {words[0]: words[1:] for words in flat.get("port", [])}
    model_rows = {words[0]: words[1:] for words in model.get("port", [])}
    names = [name for name in flat_rows if re.match(FIGURE_PORTS, name)]
    missing = [name for name in names if name not in model_rows]
    report.check("model ports", names and not missing,
                 f"{len(names)} ports with figures" + (f", not in the model: {some(missing)}" if missing else ""))
    worst = (0.0, "", "")
    over = []
    for name in names:
        if name in missing:
            continue
        direction = flat_rows[name][0]
        labels = ("setup", "hold") if direction == "input" else ("clock to output max", "clock to output min")
        for index, label in enumerate(labels):
            block_value = float(flat_rows[name][2 + index])
            model_value = float(model_rows[name][2 + index])
            difference = model_value - block_value
            if abs(difference) > abs(worst[0]):
                worst = (difference, name, label)
            if abs(difference) > tolerance:
                over.append(f"{label} of {name} {model_value:.3f} ns against {block_value:.3f} ns")
    report.check("model figures", names and not over,
                 f"worst difference {worst[0]:+.4f} ns ({worst[2]} of {worst[1]}), tolerance {tolerance:.3f} ns"
                 if not over else f"{len(over)} over {tolerance:.3f} ns, such as {some(over, 2)}")
    print(f"FIGURE readin_model_worst_ns {worst[0]:+.4f} {worst[2]} {worst[1]}")


def clock_tree(path):
    """{clock: (earliest, latest)} from the model's clock tree arcs, at the smallest slew."""
    library = parse_liberty(path)
    cell = next(group for group in library["groups"] if group["type"] == "cell")
    found = {}
    for pin in cell["groups"]:
        kinds = {}
        for timing in pin["groups"]:
            kind = timing["attributes"].get("timing_type")
            if timing["type"] == "timing" and kind in ("min_clock_tree_path", "max_clock_tree_path"):
                table = next(group for group in timing["groups"] if group["type"] == "cell_rise")
                kinds[kind] = float(table["attributes"]["values"][0].split(",")[0])
        if len(kinds) == 2 and pin["type"] == "pin":
            found[pin["args"][0]] = (kinds["min_clock_tree_path"], kinds["max_clock_tree_path"])
    return found


def check(args):
    work = Path(args.work)
    report = Report(args.corner)
    try:
        ports = read_ports(args.rtl)
        log = work / f"readin_{args.corner}.log"
        table = read_table(work / f"readin_{args.corner}.tsv")
        flat = read_table(work / f"figures_flat_{args.corner}.tsv")
        model = read_table(work / f"figures_model_{args.corner}.tsv")
        print(f"readin: judging {log} and the figures of {args.corner}")
        check_log(log, report)
        check_layout(table, ports, report)
        check_paths(table, report)
        compare_figures(flat, model, args.tolerance, report)
        tree = clock_tree(args.lib) if args.lib else {}
        for clock, value in (words for words in flat.get("mean", [])):
            earliest, latest = tree.get(clock, (float("nan"), float("nan")))
            print(f"FIGURE readin_insertion_{clock}_ns mean {float(value):.3f} earliest {earliest:.3f} latest {latest:.3f}")
    except (OSError, ValueError, IndexError, StopIteration) as error:
        report.check("inputs", False, f"cannot read the run's results: {error}")
    print(f"readin {args.corner}: {report.failed} failed")
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl/ctd.sv", help="top-level RTL with the module header")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the shell and the test top")
    writer.add_argument("--out", required=True)
    checker = commands.add_parser("check", help="judge one corner's read-in run")
    checker.add_argument("--work", required=True)
    checker.add_argument("--corner", required=True)
    checker.add_argument("--tolerance", type=float, default=0.02, help="model against flat block, ns")
    checker.add_argument("--lib", help="the corner's model, for its clock tree figures")
    args = parser.parse_args()
    return write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    sys.exit(main())
