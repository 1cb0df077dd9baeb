#!/usr/bin/env python3
"""Equivalence of one unit's RTL to its RTL at a reference commit, with gatesyn and eqcheck."""

import argparse
import io
import os
import re
import shutil
import subprocess
import sys
import tarfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCK_PORT = re.compile(r"^(clk|\w+_clk|clk_\w+)$")


def say(message):
    print(f"unit equivalence: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


# Find the header of a module among the sources, with its parameters and ports
def module_header(folder, unit):
    pattern = re.compile(r"\bmodule\s+" + re.escape(unit) + r"\b(.*?);", re.S)
    for name in sorted(os.listdir(folder)):
        if name.endswith(".sv") or name.endswith(".v"):
            with open(os.path.join(folder, name)) as stream:
                text = re.sub(r"//[^\n]*", "", stream.read())
            found = pattern.search(text)
            if found:
                return found.group(1)
    fail(f"no module {unit} in {folder}")


def clocks_of(header):
    inputs = re.findall(r"\binput\s+(?:wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)*(\w+)", header)
    return [name for name in inputs if CLOCK_PORT.match(name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", required=True, help="module to prove")
    parser.add_argument("--base", required=True, help="commit of the reference RTL")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL under test")
    parser.add_argument("--lanes", default="3", help="LANES of a unit that has the parameter")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--mode", default="replace", choices=["replace", "settled"])
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--budget", type=int, default=600, help="wall seconds for eqcheck")
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--eqcheck", default="eqcheck")
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Extract the reference RTL
    base_rtl = os.path.join(work, "base")
    say(f"reference {args.unit} from {args.base}, candidate from {args.rtl}/, work folder {work}")
    try:
        archive = subprocess.run(["git", "-C", ROOT, "archive", "--format=tar", args.base, "rtl"],
                                 capture_output=True, check=True).stdout
    except subprocess.CalledProcessError as error:
        fail(f"cannot read rtl/ at {args.base}: {error.stderr.decode().strip()}")
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(base_rtl)
    base_rtl = os.path.join(base_rtl, "rtl")
    rtl = os.path.join(ROOT, args.rtl)

    # Check that both versions have the same clocks and lane parameter
    base_header = module_header(base_rtl, args.unit)
    header = module_header(rtl, args.unit)
    clocks = clocks_of(header)
    if not clocks:
        fail(f"{args.unit} has no clock input")
    if clocks != clocks_of(base_header):
        fail(f"clocks {clocks} differ from those at {args.base}: {clocks_of(base_header)}")
    has_lanes = re.search(r"\bparameter\s+(int\s+)?LANES\b", header) is not None
    if has_lanes != (re.search(r"\bparameter\s+(int\s+)?LANES\b", base_header) is not None):
        fail(f"only one version of {args.unit} has the LANES parameter")
    say(f"clocks {', '.join(clocks)}" + (f", LANES={args.lanes}" if has_lanes else ""))

    # Synthesize the candidate alone
    synth = os.path.join(work, "synth")
    os.makedirs(synth)
    env = dict(os.environ, UNIT=args.unit, SYNTH_DIR=synth, RTL_FILES=os.path.join(rtl, "*.sv"),
               LIBS=" ".join(os.path.realpath(lib) for lib in args.lib), LANES=args.lanes if has_lanes else "",
               SYNTH_THREADS=str(args.threads))
    say(f"synthesis of {args.unit}, log in {synth}/synth.log")
    with open(os.path.join(synth, "synth.log"), "w") as stream:
        code = subprocess.run([args.gatesyn, os.path.join(ROOT, "tools", "unit_synth.tcl")], env=env,
                              stdout=stream, stderr=subprocess.STDOUT).returncode
    netlist = os.path.join(synth, f"{args.unit}.v")
    if code != 0 or not os.path.isfile(netlist):
        fail(f"synthesis exit {code}, see {synth}/synth.log")
    with open(os.path.join(synth, "synth.log")) as stream:
        for line in stream:
            if "FLOW-040" in line:
                say(line.strip())

    # Prove the netlist against the reference
    command = [sys.executable, os.path.join(ROOT, "tools", "equivalence.py"), "--netlist", netlist,
               "--rtl", os.path.join(base_rtl, "*.sv"), "--top", args.unit, "--stages", os.path.join(synth, "stages"),
               "--work", os.path.join(work, "proof"), "--mode", args.mode, "--threads", str(args.threads),
               "--budget", str(args.budget), "--gatesyn", args.gatesyn, "--eqcheck", args.eqcheck]
    if has_lanes:
        command += ["--parameter", f"LANES={args.lanes}"]
    for lib in args.lib:
        command += ["--lib", lib]
    for clock in clocks:
        command += ["--clock", clock]
    code = subprocess.run(command).returncode
    if code != 0:
        fail(f"{args.unit} at {args.rtl}/ is not proven equal to {args.base}")
    say(f"PASS {args.unit} equals its RTL at {args.base}")


if __name__ == "__main__":
    main()
