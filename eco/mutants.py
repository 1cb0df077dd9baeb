#!/usr/bin/env python3
# Targeted mutants of the lost-record flag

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

CLEAR = "assign clear_lost = write && misc_hit && (req_addr[3:0] == 4'd1) && req_wdata[2];"
ENABLE = "assign lost_enable = drop_inc || clear_lost;"
FLOP = """  always_ff @(posedge lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_q <= 1'b0;
    end else begin
      lost_q <= drop_inc;
    end
  end"""
READ = "4'd1:    read_value = {29'd0, lost_q, primed, busy};"

# One bit of one condition, constant, operator, connection or value of the lines that add the flag. The last one
# changes the write response, which release 1.5 leaves as it was, so that a write of STATUS with the flag set
# answers its value (review note R26).
MUTANTS = [
    ("clear_stuck_0", CLEAR, "assign clear_lost = 1'b0;"),
    ("clear_stuck_1", CLEAR, "assign clear_lost = 1'b1;"),
    ("clear_on_reads", "assign clear_lost = write &&", "assign clear_lost = exec &&"),
    ("clear_locked", "assign clear_lost = write &&", "assign clear_lost = unlocked_write &&"),
    ("clear_any_map", "assign clear_lost = write && misc_hit &&", "assign clear_lost = write &&"),
    ("clear_address_ctrl", "(req_addr[3:0] == 4'd1) && req_wdata[2];", "(req_addr[3:0] == 4'd0) && req_wdata[2];"),
    ("clear_address_bit_3", "(req_addr[3:0] == 4'd1) && req_wdata[2];", "(req_addr[2:0] == 3'd1) && req_wdata[2];"),
    ("clear_data_bit_3", "&& req_wdata[2];", "&& req_wdata[3];"),
    ("clear_data_inverted", "&& req_wdata[2];", "&& !req_wdata[2];"),
    ("clear_any_data", "(req_addr[3:0] == 4'd1) && req_wdata[2];", "(req_addr[3:0] == 4'd1);"),
    ("enable_without_drop", ENABLE, "assign lost_enable = clear_lost;"),
    ("enable_and", ENABLE, "assign lost_enable = drop_inc && clear_lost;"),
    ("enable_xor", ENABLE, "assign lost_enable = drop_inc ^ clear_lost;"),
    ("gate_always_open", ".enable      (lost_enable),", ".enable      (1'b1),"),
    ("gate_scan_on", ".test_enable (scan_en),\n    .gclk        (lost_clk)", ".test_enable (1'b1),\n    .gclk        (lost_clk)"),
    ("flop_on_core_clock", "always_ff @(posedge lost_clk or negedge rst_n)", "always_ff @(posedge clk or negedge rst_n)"),
    ("next_set", "      lost_q <= drop_inc;", "      lost_q <= 1'b1;"),
    ("next_inverted", "      lost_q <= drop_inc;", "      lost_q <= !drop_inc;"),
    ("clear_wins", "      lost_q <= drop_inc;", "      lost_q <= drop_inc && !clear_lost;"),
    ("reset_value_1", "      lost_q <= 1'b0;", "      lost_q <= 1'b1;"),
    ("reset_lost", FLOP, "  always_ff @(posedge lost_clk) begin\n    lost_q <= drop_inc;\n  end"),
    ("read_stuck_0", READ, "4'd1:    read_value = {29'd0, 1'b0, primed, busy};"),
    ("read_bit_3", READ, "4'd1:    read_value = {28'd0, lost_q, 1'b0, primed, busy};"),
    ("read_swapped", READ, "4'd1:    read_value = {29'd0, primed, lost_q, busy};"),
    ("read_drop_input", READ, "4'd1:    read_value = {29'd0, drop_inc, primed, busy};"),
    ("write_answers_status", "rsp_rdata <= req_write ? 32'd0 : read_value;",
     "rsp_rdata <= req_write && !(misc_hit && req_addr[3:0] == 4'd1) ? 32'd0 : read_value;"),
]


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", default="build/eco/src", help="folder holding the patched rtl/ and tb/")
    parser.add_argument("--out", default="build/eco/mutants")
    parser.add_argument("--unit", default="eco/tests/ctd_regs_lost_tb.sv", help="unit testbench of the register file")
    parser.add_argument("--run", action="append", required=True, help="plusargs of a testbench run, in order")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300.0)
    parser.add_argument("--only", help="run the one mutant of this name")
    parser.add_argument("--no-unit", action="store_true", help="judge each mutant by the testbench runs alone")
    return parser.parse_args()


def simulator():
    command = os.environ.get("MUTANT_SIM", "")
    if not command:
        sys.exit("eco-mutants: set MUTANT_SIM to the simulator command, as the make include in eco/ does")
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
        sys.exit(f"eco-mutants: {folder.name}: the text to change is found {count} times in {REGS}")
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
def try_rtl(sim, src, rtl, folder, unit, runs, timeout):
    cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = ["-DFUNCTIONAL", "-DUNIT_DELAY=", "-v", str(cells / "primitives.v"), "-v", str(cells / "sky130_fd_sc_hd.v")]
    if unit:
        unit_files = [str(ROOT / unit)] + [str(rtl / name) for name in (REGS, "ctd_sync.sv", "ctd_clock_gate.sv")]
        outcome = run(sim + models + unit_files + ["--top", Path(unit).stem], folder / "unit.log", timeout)
        if outcome:
            return f"unit testbench: {outcome}"
    bench = [str(src / "tb/ctd_tb_pkg.sv"), str(src / "tb/sram_model.sv")]
    bench += sorted(str(path) for path in rtl.glob("*.sv")) + [str(src / "tb/ctd_tb.sv")]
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
        sys.exit(f"eco-mutants: no mutant {args.only}")
    tests = f"{len(args.run)} runs" if args.no_unit else f"unit testbench and {len(args.run)} runs"
    print(f"eco-mutants: {len(mutants)} mutants of {REGS}, {tests}, logs in {out}", flush=True)
    started = time.monotonic()
    unit = None if args.no_unit else args.unit

    # The patched RTL itself must pass every test
    clean = out / "clean"
    clean.mkdir(exist_ok=True)
    outcome = try_rtl(sim, src, src / "rtl", clean, unit, args.run, args.timeout)
    if outcome:
        print(f"eco-mutants: FAIL, the patched RTL fails: {outcome}")
        return 1
    print("eco-mutants: the patched RTL passes every test", flush=True)

    # Each mutant must fail a test
    survivors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {}
        for name, original, replacement in mutants:
            folder = out / name
            folder.mkdir(exist_ok=True)
            for log in folder.glob("*.log"):
                log.unlink()
            rtl = make_rtl(src, folder, original, replacement)
            jobs[name] = pool.submit(try_rtl, sim, src, rtl, folder, unit, args.run, args.timeout)
        for name, _, _ in mutants:
            outcome = jobs[name].result()
            if outcome:
                print(f"eco-mutants: {name} caught by the {outcome}", flush=True)
            else:
                print(f"eco-mutants: {name} SURVIVED", flush=True)
                survivors.append(name)

    caught = len(mutants) - len(survivors)
    print(f"eco-mutants: {caught} of {len(mutants)} caught in {time.monotonic() - started:.0f} s")
    print(f"{caught} passed, {len(survivors)} failed")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
