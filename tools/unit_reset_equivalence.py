#!/usr/bin/env python3
"""Equivalence of one unit to its RTL at a reference commit, both taken from their reset, with gatesyn and eqcheck."""

import argparse
import io
import os
import shutil
import subprocess
import sys
import tarfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def say(message):
    print(f"unit reset equivalence: {message}", flush=True)


def fail(message, code=3):
    say(f"FAIL {message}")
    sys.exit(code)


def run(command, log, cwd=None, env=None, timeout=None):
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, cwd=cwd, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} still ran after {timeout} s, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", required=True)
    parser.add_argument("--base", required=True, help="commit of the reference RTL")
    parser.add_argument("--rtl", required=True, help="folder of the candidate RTL")
    parser.add_argument("--lanes", default="3")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--reset", required=True, help="NAME=0|1, the level that holds the unit in reset")
    parser.add_argument("--reset-cycles", type=int, default=1)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--budget", type=int, default=600, help="wall seconds for eqcheck")
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    args = parser.parse_args()
    started = time.time()

    reset_name, _, reset_level = args.reset.partition("=")
    if reset_level not in ("0", "1"):
        fail(f"--reset {args.reset} needs a level of 0 or 1")
    for lib in args.lib:
        if not os.path.isfile(lib):
            fail(f"{lib} is missing")
    rtl = os.path.realpath(args.rtl)
    if not os.path.isdir(rtl):
        fail(f"{rtl} is missing")

    # Lay out the work folder
    # eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real folder and reads
    # everything from the folder below.
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "proof", "in")
    os.makedirs(inputs)
    say(f"{args.unit} of {args.rtl}/ against {args.base}, LANES={args.lanes}, work folder {work}")

    # Extract the reference RTL
    try:
        archive = subprocess.run(["git", "-C", ROOT, "archive", "--format=tar", args.base, "rtl"],
                                 capture_output=True, check=True).stdout
    except subprocess.CalledProcessError as error:
        fail(f"cannot read rtl/ at {args.base}: {error.stderr.decode().strip()}")
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(os.path.join(work, "base"))
    base_rtl = os.path.join(work, "base", "rtl")
    base_sources = sorted(os.path.join(base_rtl, name) for name in os.listdir(base_rtl) if name.endswith(".sv"))

    # Synthesize the candidate
    synth = os.path.join(work, "synth")
    os.makedirs(synth)
    env = dict(os.environ, UNIT=args.unit, SYNTH_DIR=synth, RTL_FILES=os.path.join(rtl, "*.sv"),
               LIBS=" ".join(os.path.realpath(lib) for lib in args.lib), LANES=args.lanes,
               SYNTH_THREADS=str(args.threads))
    say(f"synthesis, log in {synth}/synth.log")
    code = run([args.gatesyn, os.path.join(ROOT, "tools", "unit_synth.tcl")], os.path.join(synth, "synth.log"),
               env=env)
    netlist = os.path.join(synth, f"{args.unit}.v")
    if code != 0 or not os.path.isfile(netlist):
        fail(f"synthesis exit {code}, see {synth}/synth.log")
    shutil.copy(netlist, os.path.join(inputs, "net.v"))
    shutil.copytree(os.path.join(synth, "stages"), os.path.join(inputs, "stages"))

    # Write the reference
    reference = os.path.join(inputs, "ref.v")
    command = [args.gatesyn, "ref", "--top", args.unit, "-o", reference, "--findings", reference + ".findings",
               "-G", f"LANES={args.lanes}"]
    for lib in args.lib:
        command += ["--lib", lib]
    say(f"reference, log in {work}/ref.log")
    if run(command + base_sources, os.path.join(work, "ref.log")) != 0 or not os.path.isfile(reference):
        fail(f"no reference, see {work}/ref.log")
    # Let an x of the reference take any value in the netlist, as synthesis was allowed to do
    golden_x = "free"
    with open(reference + ".findings") as stream:
        for line in stream:
            kind = line.split(" ", 1)[0]
            if kind == "stop":
                fail(f"the reference stopped: {line.strip()}")
            if kind in ("x", "undriven", "full_case", "parallel_case"):
                say(f"reference leaves an x: {line.strip()}")
                golden_x = "dont_care"

    # Compare both designs only in the states that they reach from the reset
    libs = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.unit}'",
        f"verilog_design2_top: '{args.unit}'",
        f"liberty_files: [{libs}]",
        "mode: reset",
        f"reset: {{{reset_name}: {reset_level}}}",
        f"reset_cycles: {args.reset_cycles}",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: ['{args.clock}']",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
        "trace_vcd: difference.vcd",
    ]
    proof = os.path.join(work, "proof")
    with open(os.path.join(proof, "job.yaml"), "w") as stream:
        stream.write("\n".join(job) + "\n")

    # Prove, with a margin over the budget for reading and the certificate check
    say(f"eqcheck, log in {proof}/run.log")
    code = run([args.eqcheck, "--config", "job.yaml"], os.path.join(proof, "run.log"), cwd=proof,
               timeout=args.budget + 300)
    verdict = ""
    with open(os.path.join(proof, "run.log")) as stream:
        for line in stream:
            if "Verdict:" in line or "diagnosis:" in line:
                say(line.split("] ", 3)[-1].strip())
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    elapsed = time.time() - started

    # Exit 0 equal, 1 a difference was found, 2 no answer or no verdict
    if code == 0 and verdict.startswith("EQUIVALENT"):
        say(f"EQUAL {args.unit} equals its RTL at {args.base} from reset, {elapsed:.0f} s")
        sys.exit(0)
    if code == 1 and verdict.startswith("NOT"):
        say(f"DIFFERENT {args.unit} differs from its RTL at {args.base} after reset, {elapsed:.0f} s, "
            f"trace in {proof}/difference.vcd")
        sys.exit(1)
    fail(f"eqcheck exit {code} with verdict '{verdict}' after {elapsed:.0f} s, see {proof}/run.log", code=2)


if __name__ == "__main__":
    main()
