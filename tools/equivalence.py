#!/usr/bin/env python3
"""Equivalence of a layout netlist to the RTL, with eqcheck."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

# Findings of the reference that leave an x for the netlist to fill
X_FINDINGS = ("x", "undriven", "full_case", "parallel_case")

INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
GATE_COPY = re.compile(r"^(.*)_copy[0-9]+$")
REPEATER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*)_[0-9]+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_[0-9]+$")
SIZE = re.compile(r"_[0-9]+$")


def say(message):
    print(f"equivalence: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def run(command, log, cwd=None, timeout=None):
    say(" ".join(command))
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} still ran after {timeout} s, see {log}")
    return result.returncode


def drop_ports(netlist, top, ports):
    """Turn the named outputs of the top module into plain wires."""
    header = re.compile(r"(\bmodule\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    found = header.search(netlist)
    if not found:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in found.group(2).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist has no port {port}")
        names.remove(port)
    start, end = found.span()
    netlist = netlist[:start] + found.group(1) + ",\n    ".join(names) + found.group(3) + netlist[end:]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        netlist, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", netlist, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return netlist


def bare(name):
    return name.strip().lstrip("\\")


def merge_gate_copies(netlist):
    """Join each copy of a clock gate back onto its original."""
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(netlist):
        master, name = match.group(1), bare(match.group(2))
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[name] = (master, pins, match.span())
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name

    # Follow a net back through buffers and inverters to its source and parity
    def source(net):
        inverted = False
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                break
            master, pins, _ = instances[driver]
            if REPEATER.search(master):
                net = pins["A"]
            elif INVERTER.search(master):
                net = pins["A"]
                inverted = not inverted
            else:
                break
        return net, inverted

    # The layout's repair can rebuild an enable's logic in a copy of the same gate, so two sources that differ
    # by name are also equal when the same cell function drives them from equal inputs, a few levels deep
    def same(net_a, net_b, depth=3):
        (net_a, parity_a), (net_b, parity_b) = source(net_a), source(net_b)
        if parity_a != parity_b:
            return False
        if net_a == net_b:
            return True
        driver_a, driver_b = drivers.get(net_a), drivers.get(net_b)
        if depth == 0 or driver_a is None or driver_b is None:
            return False
        master_a, pins_a, _ = instances[driver_a]
        master_b, pins_b, _ = instances[driver_b]
        if SIZE.sub("", master_a) != SIZE.sub("", master_b) or "df" in master_a or "dlclkp" in master_a:
            return False
        inputs = sorted(pin for pin in pins_a if pin not in ("X", "Y", "Q", "Q_N", "GCLK"))
        if inputs != sorted(pin for pin in pins_b if pin not in ("X", "Y", "Q", "Q_N", "GCLK")):
            return False
        return all(same(pins_a[pin], pins_b[pin], depth - 1) for pin in inputs)

    renames = {}
    removed = []
    for name, (master, pins, span) in instances.items():
        found = GATE_COPY.match(name)
        if "dlclkp" not in master or not found:
            continue
        original = instances.get(found.group(1))
        if original is None or "dlclkp" not in original[0]:
            fail(f"clock gate copy {name} has no original {found.group(1)}")
        for pin in ("CLK", "GATE", "SCE"):
            if not same(pins[pin], original[1][pin]):
                fail(f"clock gate copy {name} differs from {found.group(1)} at {pin}")
        renames[pins["GCLK"]] = original[1]["GCLK"]
        removed.append(span)
    if not removed:
        return netlist, 0

    # Drop the copies and move their loads onto the original gates
    for start, end in sorted(removed, reverse=True):
        netlist = netlist[:start] + netlist[end:]

    def rename(match):
        net = match.group(2).strip()
        return f".{match.group(1)}({renames[net]})" if net in renames else match.group(0)

    return PIN.sub(rename, netlist), len(removed)


def read_instance_map(path):
    renames = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 2:
                fail(f"{path}:{number} needs a netlist instance and the instance it stands for")
            if fields[0] in renames:
                fail(f"{path}:{number} names {fields[0]} twice")
            renames[fields[0]] = fields[1]
    if not renames:
        fail(f"{path} names no instance")
    if len(set(renames.values())) != len(renames):
        fail(f"{path} gives one name to two instances")
    return renames


def rename_instances(netlist, renames):
    """Give cells that took over an RTL register or clock gate the synthesized name of that instance."""
    names = {bare(match.group(2)) for match in INSTANCE.finditer(netlist)}
    for old, new in renames.items():
        if old not in names:
            fail(f"the netlist has no instance {old}")
        if new in names and new not in renames:
            fail(f"{new} is already an instance of the netlist, so {old} cannot take its name")

    def rename(match):
        name = bare(match.group(2))
        if name not in renames:
            return match.group(0)
        start, end = match.span(2)
        offset = match.start()
        text = match.group(0)
        return text[:start - offset] + "\\" + renames[name] + " " + text[end - offset:]

    return INSTANCE.sub(rename, netlist)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--top", default="ctd")
    parser.add_argument("--parameter", action="append", default=[], help="NAME=VALUE of the top")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--stages", help="inner netlists of the synthesis, as hints")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1 held through the proof")
    parser.add_argument("--remove-port", action="append", default=[], help="output that only layout drives")
    parser.add_argument("--merge-gate-copies", action="store_true",
                        help="join the copies of each clock gate that layout made")
    parser.add_argument("--instance-map", help="file of netlist instances, each with the instance that it stands for")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600, help="wall seconds for eqcheck")
    parser.add_argument("--mode", default="replace", choices=["replace", "settled"],
                        help="how eqcheck pairs registers; settled lets a register be merged, copied or moved")
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    args = parser.parse_args()
    started = time.time()

    # Check the inputs
    sources = sorted(path for pattern in args.rtl for path in glob.glob(pattern))
    if not sources:
        fail(f"no RTL in {' '.join(args.rtl)}")
    for path in [args.netlist, *args.lib]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if args.stages and not os.path.isdir(args.stages):
        fail(f"{args.stages} is missing")
    renames = read_instance_map(args.instance_map) if args.instance_map else {}

    # Lay out the work folder
    # eqcheck refuses a path through a link and an input in its own folder, so it runs in the real folder and
    # reads everything from the folder below.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    say(f"work folder {work}")

    # Write the reference from the RTL
    reference = os.path.join(inputs, "ref.v")
    command = [args.gatesyn, "ref", "--top", args.top, "-o", reference, "--findings", reference + ".findings"]
    for parameter in args.parameter:
        command += ["-G", parameter]
    for lib in args.lib:
        command += ["--lib", lib]
    for port in args.remove_port:
        command += ["--remove-port", port]
    if run(command + sources, os.path.join(work, "ref.log")) != 0 or not os.path.isfile(reference):
        fail(f"no reference, see {work}/ref.log")
    kinds = {}
    with open(reference + ".findings") as stream:
        for line in stream:
            kind, _, place = line.strip().partition(" ")
            kinds.setdefault(kind, []).append(place)
    if "stop" in kinds:
        fail(f"the reference stopped: {kinds['stop'][0]}")

    # An x of the RTL may take any value in the netlist, which is what synthesis was allowed to do
    loose = [f"{kind} {place}" for kind in X_FINDINGS for place in kinds.get(kind, [])]
    golden_x = "dont_care" if loose else "free"
    for finding in loose:
        say(f"reference leaves an x: {finding}")

    # Copy the netlist without the ports that the reference lacks
    say(f"netlist {args.netlist}")
    with open(args.netlist) as stream:
        netlist = stream.read()

    # eqcheck pairs a clock gate by name and leaves its copies' latches free at power-up, which it then reports as a
    # difference. Each copy is joined back only where its clock, enable and test enable come from the same nets.
    if args.merge_gate_copies:
        netlist, merged = merge_gate_copies(netlist)
        say(f"joined {merged} clock gate copies onto their originals")

    # eqcheck pairs clock gates by name, and registers by name where it can. Spare cells that an ECO wired up as an
    # RTL register or clock gate take that instance's name in the copy, or their gate and flop stay without partner.
    if renames:
        netlist = rename_instances(netlist, renames)
        for old, new in renames.items():
            say(f"instance {old} taken as {new}")
    with open(os.path.join(inputs, "net.v"), "w") as stream:
        stream.write(drop_ports(netlist, args.top, args.remove_port))
    hints = []
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # Write the job
    constants = {}
    for constant in args.constant:
        name, _, value = constant.partition("=")
        if value not in ("0", "1"):
            fail(f"--constant {constant} needs a value of 0 or 1")
        constants[name] = value

    def quoted(names):
        return "[" + ", ".join(f"'{name}'" for name in names) + "]"

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        f"mode: {args.mode}",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # Several clocks need the pulse rule off, which leaves glitches and crossings to timing and sign-off
    if len(args.clock) > 1:
        job.append("control_rule: off")
    if constants:
        job.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if hints:
        job.append(f"hints: {quoted(hints)}")
    job += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as stream:
        stream.write("\n".join(job) + "\n")

    # Prove, with a margin over the budget for reading and the certificate check
    code = run([args.eqcheck, "--config", "job.yaml"], os.path.join(work, "run.log"), cwd=work,
               timeout=args.budget + 300)
    verdict = ""
    with open(os.path.join(work, "run.log")) as stream:
        for line in stream:
            if "Verdict:" in line or "diagnosis:" in line:
                say(line.split("] ", 3)[-1].strip())
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    elapsed = time.time() - started
    if code != 0:
        fail(f"eqcheck exit {code} after {elapsed:.0f} s, see {work}/run.log")
    if not verdict.startswith("EQUIVALENT"):
        fail(f"eqcheck gave no verdict of equivalence, see {work}/run.log")
    say(f"PASS {args.netlist} equals the RTL, {elapsed:.0f} s")


if __name__ == "__main__":
    main()
