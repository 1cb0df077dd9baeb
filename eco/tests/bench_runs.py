#!/usr/bin/env python3
# Runs of the patched testbench, as sign-off makes them

import argparse
import concurrent.futures
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True, help="testbench built with the Verilator interface")
    parser.add_argument("--out", required=True)
    parser.add_argument("--add-test", default="lost", help="test added to the run that has --beside")
    parser.add_argument("--beside", default="counters")
    parser.add_argument("--launcher", default="", help="command put before the binary, such as a CPU pin")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300.0)
    return parser.parse_args()


# The bench's runs from design.json, with the new test added to one of them; sign-off takes twelve at most
def bench_runs(add_test, beside):
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    runs = list(design["bench"]["plusargs"])
    tests = [re.search(r"\+test=(\S+)", run) for run in runs]
    if any(match and add_test in match.group(1).split(",") for match in tests):
        return runs, period
    hosts = [n for n, match in enumerate(tests) if match and beside in match.group(1).split(",")]
    if not hosts:
        sys.exit(f"eco-bench: no run of design.json has the test {beside}")
    host = hosts[0]
    runs[host] = runs[host].replace(tests[host].group(0), f"{tests[host].group(0)},{add_test}", 1)
    return runs, period


# Pass rule of sign-off: the last line that the bench prints is BENCH PASS, with no failure anywhere
def verdict(status, text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if status != 0:
        return f"exit {status}"
    if re.search(r"BENCH FAIL|%Error|\$error|[Aa]ssertion .*failed", text):
        return "failure reported"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "last line is not BENCH PASS"
    return None


def run(number, plusargs, period, args):
    log = Path(args.out) / f"run{number}.log"
    command = shlex.split(args.launcher) + [args.binary] + shlex.split(plusargs) + [f"+period_ns={period}"]
    started = time.monotonic()
    try:
        done = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              timeout=args.timeout)
        text = done.stdout.decode(errors="replace")
        outcome = verdict(done.returncode, text)
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace")
        outcome = "time-out"
    log.write_text(" ".join(command) + "\n" + text)
    return outcome, time.monotonic() - started


def main():
    args = parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)
    runs, period = bench_runs(args.add_test, args.beside)
    print(f"eco-bench: {len(runs)} runs with +period_ns={period}, logs in {args.out}", flush=True)
    started = time.monotonic()
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run, number, plusargs, period, args) for number, plusargs in enumerate(runs)]
        for number, (plusargs, job) in enumerate(zip(runs, jobs)):
            outcome, seconds = job.result()
            if outcome:
                failed += 1
            print(f"eco-bench: run{number} {plusargs}: {'FAILED, ' + outcome if outcome else 'passed'} "
                  f"in {seconds:.1f} s", flush=True)
    print(f"eco-bench: {time.monotonic() - started:.0f} s with {args.jobs} runs at a time")
    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
