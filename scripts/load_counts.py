#!/usr/bin/env python3
"""Register loads and SRAM port accesses over the workload run"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
BANK_HEADER = ["bank", "width", "bits", "clock", "gate"]
MACRO_HEADER = ["macro", "cell", "clock"]
RESULT = re.compile(r"^LOADS (cycles|port|bank|outside) (\S+)(?: (\d+))?(?: (\d+))?$")
KEYWORDS = {"module", "begin", "end", "if", "else", "for", "case", "assign", "always", "always_ff", "always_comb",
            "initial", "function", "task", "return", "generate", "endgenerate", "localparam", "parameter"}
BLOCK_WORDS = r"\b(?:begin|end(?:case|function|task|generate)?|generate)\b(?:\s*:\s*\w+)?"
TYPES = {"input", "output", "inout", "logic", "reg", "wire", "bit", "int", "integer", "byte", "shortint", "longint",
         "var", "signed", "unsigned", "genvar"}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL under test")
    parser.add_argument("--banks", required=True, help="bank table of scripts/register_banks.tcl")
    parser.add_argument("--macros", required=True, help="SRAM table of scripts/register_banks.tcl")
    parser.add_argument("--database", required=True, help="layout database that the tables were read from")
    parser.add_argument("--out", default="build/power/load_counts")
    parser.add_argument("--table", default="build/power/load_counts.rst")
    parser.add_argument("--run", default="+test=workload", help="plusargs of the bench run")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds for the simulation")
    return parser.parse_args()


def fail(message):
    sys.exit(f"load counts: FAIL: {message}")


def design_files(rtl):
    design = json.loads((ROOT / "design.json").read_text())
    files = []
    for name in design["files"]:
        path = Path(name)
        if path.parts[0] == "rtl":
            path = Path(rtl, *path.parts[1:])
        files.append(path if path.is_absolute() else ROOT / path)
    missing = [str(f) for f in files if not f.is_file()]
    if missing:
        fail(f"missing RTL files: {' '.join(missing)}")
    return design, files


# Read a table of the layout script, with its header checked and every line split into exactly its fields
def read_rows(path, header):
    path = Path(path)
    if not path.is_file():
        fail(f"no table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        fail(f"{path} does not begin with the header {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not all(fields):
            fail(f"{path} line {number}: {len(fields)} fields where {len(header)} are expected: '{line}'")
        rows.append((number, fields))
    if not rows:
        fail(f"{path} lists nothing")
    return rows


# Expand bit ranges such as 33:15,3 into their indices
def expand_bits(text):
    bits = []
    for part in text.split(","):
        match = re.fullmatch(r"(\d+)(?::(\d+))?", part)
        if not match:
            raise ValueError(f"bits '{text}' are not ranges such as 31:0 or 33:15,3")
        high = int(match[1])
        low = int(match[2]) if match[2] else high
        if low > high:
            raise ValueError(f"range {part} runs upwards")
        bits += range(high, low - 1, -1)
    if len(set(bits)) != len(bits):
        raise ValueError(f"bits '{text}' name a bit twice")
    return bits


def read_banks(path, clocks):
    banks = {}
    for number, (name, width, bits, clock, gate) in read_rows(path, BANK_HEADER):
        where = f"{path} line {number}"
        if not re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*", name):
            fail(f"{where}: '{name}' is not a hierarchical name")
        if name in banks:
            fail(f"{where}: bank {name} listed twice")
        if not width.isdigit() or int(width) == 0:
            fail(f"{where}: width '{width}' of {name}")
        try:
            indices = None if bits == "-" else expand_bits(bits)
        except ValueError as error:
            fail(f"{where}: {error}")
        if len(indices or [None]) != int(width):
            fail(f"{where}: {name} has width {width} but bits {bits}")
        if clock not in clocks:
            fail(f"{where}: clock {clock} of {name} is none that design.json names")
        gates = gate.split(",")
        banks[name] = {"width": int(width), "bits": indices, "clock": clock,
                       "gates": ["" if g == "free" else g for g in gates]}
    return banks


def read_macros(path, clocks):
    macros = []
    for number, (name, cell, clock) in read_rows(path, MACRO_HEADER):
        if cell != MACRO or clock not in clocks:
            fail(f"{path} line {number}: {name} is a {cell} on {clock}, expected a {MACRO} on a clock of design.json")
        macros.append(name)
    return sorted(macros)


# Instances, generate blocks and declared names of every RTL module
def rtl_index(files):
    text = "\n".join(f.read_text() for f in files)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    bodies = dict(re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S))
    known = set(bodies) | {MACRO}
    for module, body in bodies.items():
        instances = {}
        for match in re.finditer(r"\b(\w+)\s*(#\s*\()?", body):
            if match[1] not in known and not match[1].startswith("sky130_fd_sc_"):
                continue
            position = match.end()
            if match[2]:
                depth = 1
                while depth and position < len(body):
                    depth += {"(": 1, ")": -1}.get(body[position], 0)
                    position += 1
            name = re.match(r"\s*(\w+)\s*(\[[^\]]*\])?\s*\(", body[position:])
            if name and name[1] not in KEYWORDS:
                instances[name[1]] = match[1]
        blocks = set(re.findall(r"\bbegin\s*:\s*(\w+)", body))
        types = set(re.findall(r"\btypedef\b[^;]*?(\w+)\s*;", body)) | TYPES
        names, arrays = set(), set()
        header, _, rest = body.partition(";")
        statements = re.split(r"[,()]", re.sub(r"\[[^\]]*\]", " ", header)) + rest.split(";")
        for statement in statements:
            statement = re.split(BLOCK_WORDS, statement)[-1]
            words = re.findall(r"\w+", statement)
            if not words or words[0] not in types:
                continue
            for piece in statement.split(","):
                piece = piece.split("=")[0].strip()
                unpacked = re.search(r"\w\s*\[[^\]]*\]$", piece)
                word = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", piece))
                if word:
                    names.add(word[-1])
                    if unpacked:
                        arrays.add(word[-1])
        modules[module] = {"instances": instances, "blocks": blocks, "names": names, "arrays": arrays}
    return modules


# Follow a hierarchical name down from ctd to the module that holds its last part, or say why it can't be followed
def resolve(path, modules, want):
    module = "ctd"
    parts = path.split(".")
    for part in parts[:-1]:
        name = re.match(r"\w+", part)[0]
        scope = modules.get(module)
        if scope is None:
            return f"{path}: module {module} is not in the RTL"
        if name in scope["instances"]:
            module = scope["instances"][name]
        elif name not in scope["blocks"]:
            return f"{path}: {module} has no instance or generate block {name}"
    name = re.match(r"\w+", parts[-1])[0]
    scope = modules.get(module)
    if scope is None:
        return f"{path}: module {module} is not in the RTL"
    if want == "instance" and scope["instances"].get(name) != MACRO:
        return f"{path}: {module} has no {MACRO} named {name}"
    if want == "variable" and name not in scope["names"]:
        return f"{path}: {module} declares no {name}"
    return module


def reference(path):
    return "ctd_tb.dut." + ".".join(part if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])*", part) else f"\\{part} "
                                    for part in path.split("."))


# Counting module, an extra top beside the testbench
# A bank is sampled from the bits that the layout holds, so bits that synthesis removed are not counted. The flop
# names number the bits of a packed variable flattened from 0, so it is first copied into a vector, which is the only
# way to reach one bit of a packed array of vectors. An unpacked array of single bits has its elements numbered.
# A bit outside the variable would read as X without a word from the simulator, so every bank is checked against
# its variable's range before the run.
def write_counter(banks, macros, clocks, path):
    lines = ["// Generated by scripts/load_counts.py from the layout's register banks; do not edit", "",
             "`timescale 1ns/1ps", "", "module ctd_load_counts;", ""]
    for number, clock in enumerate(clocks):
        lines += [f"  longint cycles_{number} = 0;",
                  f"  always @(posedge {reference(clock)}) cycles_{number}++;"]
    lines.append("")
    for number, macro in enumerate(macros):
        for port in (0, 1):
            lines += [f"  longint port_{number}_{port} = 0;",
                      f"  always @(posedge {reference(macro)}.clk{port}) "
                      f"if ({reference(macro)}.csb{port} === 1'b0) port_{number}_{port}++;"]
    lines.append("")
    checks = []
    for number, (variable, bank) in enumerate(sorted(banks.items())):
        target = reference(variable)
        lines += [f"  longint loads_{number} = 0;",
                  f"  logic [{bank['width'] - 1}:0] last_{number}, now_{number};"]
        if bank["bits"] is None:
            sample = [f"    now_{number} = {target};"]
        elif bank["array"]:
            sample = [f"    now_{number} = {{" + ", ".join(f"{target}[{bit}]" for bit in bank["bits"]) + "};"]
            checks.append(f"    if ($low({target}) > {min(bank['bits'])} || $high({target}) < {max(bank['bits'])}) "
                          f"begin\n      $display(\"LOADS outside {variable}\");\n      outside++;\n    end")
        else:
            high = max(bank["bits"])
            lines.append(f"  logic [{high}:0] flat_{number};")
            sample = [f"    flat_{number} = {target};",
                      f"    now_{number} = {{" + ", ".join(f"flat_{number}[{bit}]" for bit in bank["bits"]) + "};"]
            checks.append(f"    if ($right({target}, $dimensions({target})) != 0 || $bits({target}) <= {high}) begin\n"
                          f'      $display("LOADS outside {variable}");\n      outside++;\n    end')
        lines += [f"  always @(posedge {reference(bank['clock'])}) begin", *sample,
                  f"    if (now_{number} !== last_{number}) loads_{number}++;",
                  f"    last_{number} = now_{number};",
                  "  end"]
    lines += ["", "  int outside = 0;", "  initial begin", *checks,
              '    if (outside) $fatal(1, "%0d banks have bits outside their variables", outside);', "  end"]
    lines += ["", "  final begin"]
    for number, clock in enumerate(clocks):
        lines.append(f'    $display("LOADS cycles {clock} %0d", cycles_{number});')
    for number, macro in enumerate(macros):
        lines.append(f'    $display("LOADS port {macro} %0d %0d", port_{number}_0, port_{number}_1);')
    for number, variable in enumerate(sorted(banks)):
        lines.append(f'    $display("LOADS bank {variable} %0d", loads_{number});')
    lines += ["  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def simulate(design, files, counter, out, plusargs, timeout):
    command = os.environ.get("TRANSACTION_SIM", "")
    if not command:
        fail("set TRANSACTION_SIM to the simulator command, as the make include in tools/ does")
    bench = design["bench"]
    cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    lines = ["-DFUNCTIONAL", "-DUNIT_DELAY=", f"-v {cells}/primitives.v", f"-v {cells}/sky130_fd_sc_hd.v"]
    lines += [str(ROOT / f) for f in bench["files"] if not f.endswith("ctd_tb.sv")]
    lines += [str(f) for f in files]
    lines += [str(ROOT / f) for f in bench["files"] if f.endswith("ctd_tb.sv")]
    lines.append(str(counter))
    file_list = out / "files.f"
    file_list.write_text("\n".join(lines) + "\n")
    period = design["clocks"][0]["period_ns"]
    argv = shlex.split(command) + ["-f", str(file_list), "--top", bench["top"], "--top", "ctd_load_counts"]
    argv += shlex.split(plusargs) + [f"+period_ns={period}"]
    log = out / "sim.log"
    print(f"load counts: simulating {plusargs}, log in {log}", flush=True)
    started = time.monotonic()
    try:
        with open(log, "w") as stream:
            status = subprocess.run(argv, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation time-out after {timeout:.0f} s, log in {log}")
    text = log.read_text(errors="replace")
    outside = re.findall(r"^LOADS outside (\S+)$", text, re.M)
    if outside:
        fail(f"{len(outside)} banks have bits outside their RTL variables, first {outside[0]}, log in {log}")
    if status != 0:
        fail(f"simulator exit {status}, log in {log}")
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"no BENCH PASS in {log}")
    print(f"load counts: BENCH PASS in {time.monotonic() - started:.0f} s", flush=True)
    return text


def read_results(text, banks, macros, clocks):
    cycles, ports, loads = {}, {}, {}
    for line in text.splitlines():
        if not line.startswith("LOADS "):
            continue
        match = RESULT.match(line.strip())
        if not match:
            fail(f"unparsed line '{line}'")
        kind, name, first, second = match.groups()
        if (first is None) != (kind == "outside") or (second is None) != (kind != "port"):
            fail(f"unparsed line '{line}'")
        if kind == "cycles":
            cycles[name] = int(first)
        elif kind == "port":
            ports[name] = (int(first), int(second))
        elif kind == "bank":
            loads[name] = int(first)
    missing = ([c for c in clocks if c not in cycles] + [m for m in macros if m not in ports]
               + [b for b in banks if b not in loads])
    if missing:
        fail(f"{len(missing)} counts missing from the log, first {missing[0]}")
    if min(cycles.values()) == 0:
        fail("a clock never toggled")
    return cycles, ports, loads


def table(headings, rows, aligns):
    cells = [headings] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) if align == "l" else text.rjust(width)
                         for text, width, align in zip(row, widths, aligns)).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def main():
    args = parse_args()
    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    design, files = design_files(args.rtl)

    # Read the banks of the layout
    clocks = [clock["port"] for clock in design["clocks"]]
    print(f"load counts: register banks from {args.banks}", flush=True)
    banks = read_banks(args.banks, clocks)
    macros = read_macros(args.macros, clocks)

    # The tables come from a layout of some RTL, so every bank must still be found in this one
    database = Path(args.database)
    if not database.is_file():
        fail(f"no layout database {database}")

    # Find every bank and SRAM in the RTL that the simulator compiles
    modules = rtl_index(files)
    if "ctd" not in modules:
        fail(f"no module ctd in the RTL of {args.rtl}/")
    misses = [resolve(name, modules, "instance") for name in macros]
    for name, bank in sorted(banks.items()):
        found = resolve(name, modules, "variable")
        misses.append(found)
        bank["array"] = found in modules and re.fullmatch(r"\w+", name.rsplit(".", 1)[-1]) is not None \
            and name.rsplit(".", 1)[-1] in modules[found]["arrays"]
    misses = [miss for miss in misses if miss not in modules]
    for miss in misses[:20]:
        print(f"load counts: no RTL name for {miss}", flush=True)
    if misses:
        fail(f"{len(misses)} names of the layout tables name nothing in {args.rtl}/")
    print(f"load counts: all {len(banks)} banks and {len(macros)} SRAMs found in {args.rtl}/", flush=True)

    # Write the counting module
    counter = out / "ctd_load_counts.sv"
    write_counter(banks, macros, clocks, counter)
    print(f"load counts: {len(banks)} banks of {sum(b['width'] for b in banks.values())} bits, "
          f"{len(macros)} macros, module in {counter}", flush=True)

    text = simulate(design, files, counter, out, args.run, args.timeout)
    cycles, ports, loads = read_results(text, banks, macros, clocks)

    # Tables
    title = f"Load counts of {args.rtl}/ on {args.run}"
    lines = [title, "=" * len(title), ""]
    lines.append(f"The registers are those of {args.database}. Counts cover the whole run, reset included. "
                 + ", ".join(f"{clock} has {count} cycles" for clock, count in cycles.items()) + ".")
    lines.append("")
    lines += ["SRAM ports", "----------", ""]
    lines.append("A port access is a rising edge on the macro's clock pin with its select (csb0 or csb1) low.")
    lines.append("")
    core = cycles[clocks[0]]
    rows = [[macro.rsplit(".", 1)[0], write, f"{100 * write / core:.2f}", read, f"{100 * read / core:.2f}"]
            for macro, (write, read) in sorted(ports.items())]
    lines += [table(["wrapper", "port 0 writes", "share %", "port 1 reads", "share %"], rows, "lrrrr"), ""]
    lines += ["Wrapper registers", "-----------------", ""]
    lines.append("Registers of each SRAM wrapper: the selects, port 0 address and write data, port 1 address and "
                 "the read data.")
    lines.append("")
    wrappers = [macro.rsplit(".", 1)[0] for macro in macros]
    rows = []
    for wrapper in wrappers:
        for name, bank in sorted(banks.items()):
            if name.rsplit(".", 1)[0] == wrapper:
                gate = ",".join(sorted(g.removeprefix(wrapper + ".") for g in bank["gates"] if g)) or "-"
                rows.append([wrapper, name.rsplit(".", 1)[1], bank["width"], loads[name],
                             f"{100 * loads[name] / core:.3f}", gate])
    lines += [table(["wrapper", "register", "bits", "loads", "share %", "gate"], rows, "llrrrl"), ""]
    lines += ["Register banks", "--------------", ""]
    lines.append("A load is a cycle of the bank's own clock in which one of its flops changes. A bank behind a "
                 "clock gate names the gate, and a bank on a free clock shows a dash.")
    lines.append("")
    rows = []
    for name, bank in banks.items():
        clock = bank["clock"]
        share = loads[name] / cycles[clock]
        gate = ",".join(sorted(g for g in bank["gates"] if g)) or "-"
        if "" in bank["gates"] and gate != "-":
            gate += " (partly free)"
        rows.append((share, name, bank["width"], clock, loads[name], gate))
    rows.sort(key=lambda row: (-row[0], row[1]))
    lines.append(table(["bank", "bits", "clock", "loads", "share %", "gate"],
                       [[name, width, clock, count, f"{100 * share:.3f}", gate]
                        for share, name, width, clock, count, gate in rows], "lrlrrl"))
    lines.append("")
    free = sum(width for share, name, width, clock, count, gate in rows if gate == "-")
    lines.append(f"{len(rows)} banks hold {sum(row[2] for row in rows)} bits, of which {free} are on a free clock.")
    (ROOT / args.table).parent.mkdir(parents=True, exist_ok=True)
    (ROOT / args.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"load counts: table in {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
