#!/usr/bin/env python3
# Targeted mutants of the counter clear

import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
REGS = "ctd_regs.sv"

# One bit of one condition, constant, operator or value of the counter clear lines, as sign-off draws them elsewhere
MUTANTS = [
    ("skipped_stuck_0", "assign clear_skipped = write && misc_hit && (req_addr[3:0] == 4'd5);",
     "assign clear_skipped = 1'b0;"),
    ("dropped_stuck_0", "assign clear_dropped = write && misc_hit && (req_addr[3:0] == 4'd6);",
     "assign clear_dropped = 1'b0;"),
    ("dec_fail_stuck_0", "assign clear_dec_fail = write && misc_hit && (req_addr[3:0] == 4'd7);",
     "assign clear_dec_fail = 1'b0;"),
    ("skipped_stuck_1", "assign clear_skipped = write && misc_hit && (req_addr[3:0] == 4'd5);",
     "assign clear_skipped = 1'b1;"),
    ("dropped_stuck_1", "assign clear_dropped = write && misc_hit && (req_addr[3:0] == 4'd6);",
     "assign clear_dropped = 1'b1;"),
    ("dec_fail_stuck_1", "assign clear_dec_fail = write && misc_hit && (req_addr[3:0] == 4'd7);",
     "assign clear_dec_fail = 1'b1;"),
    ("skipped_address_bit_0", "(req_addr[3:0] == 4'd5);", "(req_addr[3:0] == 4'd4);"),
    ("dropped_address_bit_1", "(req_addr[3:0] == 4'd6);", "(req_addr[3:0] == 4'd4);"),
    ("dec_fail_address_bit_2", "(req_addr[3:0] == 4'd7);", "(req_addr[3:0] == 4'd3);"),
    ("skipped_on_reads", "assign clear_skipped = write &&", "assign clear_skipped = exec &&"),
    ("dropped_on_reads", "assign clear_dropped = write &&", "assign clear_dropped = exec &&"),
    ("dec_fail_locked", "assign clear_dec_fail = write &&", "assign clear_dec_fail = unlocked_write &&"),
    ("skipped_locked", "assign clear_skipped = write &&", "assign clear_skipped = unlocked_write &&"),
    ("dropped_any_map", "assign clear_dropped = write && misc_hit &&", "assign clear_dropped = write &&"),
    ("skipped_or", "assign clear_skipped = write && misc_hit &&", "assign clear_skipped = write || misc_hit &&"),
    ("skipped_value_bit_0", "      if (clear_skipped) begin\n        skipped_q <= '0;",
     "      if (clear_skipped) begin\n        skipped_q <= 16'h0001;"),
    ("dropped_value_bit_15", "      if (clear_dropped) begin\n        dropped_q <= '0;",
     "      if (clear_dropped) begin\n        dropped_q <= 16'h8000;"),
    ("dec_fail_value_bit_4", "      if (clear_dec_fail) begin\n        dec_fail_q <= '0;",
     "      if (clear_dec_fail) begin\n        dec_fail_q <= 16'h0010;"),
    ("skipped_event_wins",
     "      if (clear_skipped) begin\n        skipped_q <= '0;\n      end else if (skip_inc && (skipped_q != 16'hffff)) begin",
     "      if (clear_skipped && !skip_inc) begin\n        skipped_q <= '0;\n      end else if (skip_inc && (skipped_q != 16'hffff)) begin"),
    ("dec_fail_event_wins",
     "      if (clear_dec_fail) begin\n        dec_fail_q <= '0;\n      end else if (fail_inc && (dec_fail_q != 16'hffff)) begin",
     "      if (clear_dec_fail && !fail_inc) begin\n        dec_fail_q <= '0;\n      end else if (fail_inc && (dec_fail_q != 16'hffff)) begin"),
]


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", default=".", help="folder holding rtl/ and tb/")
    parser.add_argument("--out", default="build/counter_mutants")
    parser.add_argument("--unit", default="tests/unit/ctd_regs_clear_tb.sv", help="unit testbench of the register file")
    parser.add_argument("--bench", default="tb", help="folder of the testbench, relative to --src")
    parser.add_argument("--run", action="append", required=True, help="plusargs of a testbench run, in order")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300.0)
    parser.add_argument("--only", help="run the one mutant of this name")
    return parser.parse_args()


def simulator():
    command = os.environ.get("MUTANT_SIM", "")
    if not command:
        sys.exit("counter-mutants: set MUTANT_SIM to the simulator command, as the make include in tools/ does")
    return shlex.split(command)


# Copy the RTL and change one place of the register file
def make_rtl(src, folder, original, replacement):
    rtl = folder / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(src / "rtl", rtl)
    path = rtl / REGS
    text = path.read_text()
    count = text.count(original)
    if count != 1:
        sys.exit(f"counter-mutants: {folder.name}: the text to change is found {count} times in {REGS}")
    path.write_text(text.replace(original, replacement))
    return rtl


def run(command, log, timeout):
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return "time-out"
    text = log.read_text(errors="replace")
    if status != 0:
        return f"exit {status}"
    if not re.search(r"^BENCH PASS$", text, re.M):
        return "no BENCH PASS"
    return None


# Run the unit testbench, then each testbench run, until one fails
def try_rtl(sim, src, rtl, folder, unit, runs, timeout, bench_folder):
    cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = ["-DFUNCTIONAL", "-DUNIT_DELAY=", "-v", str(cells / "primitives.v"), "-v", str(cells / "sky130_fd_sc_hd.v")]
    unit_files = [str(ROOT / unit)] + [str(rtl / name) for name in (REGS, "ctd_sync.sv", "ctd_clock_gate.sv")]
    outcome = run(sim + models + unit_files + ["--top", Path(unit).stem], folder / "unit.log", timeout)
    if outcome:
        return f"unit testbench: {outcome}"
    bench = [str(src / bench_folder / "ctd_tb_pkg.sv"), str(src / bench_folder / "sram_model.sv")]
    bench += sorted(str(path) for path in rtl.glob("*.sv")) + [str(src / bench_folder / "ctd_tb.sv")]
    for number, plusargs in enumerate(runs):
        outcome = run(sim + models + bench + ["--top", "ctd_tb"] + shlex.split(plusargs),
                      folder / f"run{number}.log", timeout)
        if outcome:
            return f"run {plusargs}: {outcome}"
    return None


def main():
    args = parse_args()
    sim = simulator()
    src = (ROOT / args.src).resolve()
    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    mutants = [m for m in MUTANTS if args.only in (None, m[0])]
    if not mutants:
        sys.exit(f"counter-mutants: no mutant {args.only}")
    print(f"counter-mutants: {len(mutants)} mutants of {REGS}, unit testbench and {len(args.run)} runs, logs in {out}",
          flush=True)
    started = time.monotonic()

    # The RTL itself must pass every test
    clean = out / "clean"
    clean.mkdir(exist_ok=True)
    outcome = try_rtl(sim, src, src / "rtl", clean, args.unit, args.run, args.timeout, args.bench)
    if outcome:
        print(f"counter-mutants: FAIL, the RTL fails: {outcome}")
        return 1
    print("counter-mutants: the RTL passes every test", flush=True)

    # Each mutant must fail a test
    survivors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {}
        for name, original, replacement in mutants:
            folder = out / name
            folder.mkdir(exist_ok=True)
            rtl = make_rtl(src, folder, original, replacement)
            jobs[name] = pool.submit(try_rtl, sim, src, rtl, folder, args.unit, args.run, args.timeout, args.bench)
        for name, _, _ in mutants:
            outcome = jobs[name].result()
            if outcome:
                print(f"counter-mutants: {name} caught by the {outcome}", flush=True)
            else:
                print(f"counter-mutants: {name} SURVIVED", flush=True)
                survivors.append(name)

    caught = len(mutants) - len(survivors)
    print(f"counter-mutants: {caught} of {len(mutants)} caught in {time.monotonic() - started:.0f} s")
    print(f"{caught} passed, {len(survivors)} failed")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
