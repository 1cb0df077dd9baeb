#!/usr/bin/env python3
# Testbench runs from random start states

import argparse
import concurrent.futures
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
START_ARGS = re.compile(r"\s*\+verilator\+(rand\+reset|seed)\+\S+")


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True, help="testbench built with the Verilator interface")
    parser.add_argument("--design", required=True, help="design description whose bench runs are taken")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", type=int, default=8, help="random starts of every bench run")
    parser.add_argument("--tests", default="backpressure,counters,workload,lost",
                        help="tests that also run alone from --test-seeds random starts")
    parser.add_argument("--test-seeds", type=int, default=32)
    parser.add_argument("--only-seed", type=int, help="run the tests of --tests from this one start and nothing else")
    parser.add_argument("--launcher", default="", help="command put before the binary, such as a CPU pin")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600.0)
    return parser.parse_args()


# Bench runs of the design and the named tests, each with every seed, and without the runs' own start
def run_list(args):
    design = json.loads((ROOT / args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    tests = [f"+test={name}" for name in args.tests.split(",") if name]
    if args.only_seed is not None:
        return [(test, args.only_seed) for test in tests], period
    runs = [START_ARGS.sub("", plusargs).strip() for plusargs in design["bench"]["plusargs"]]
    jobs = [(run, seed) for run in runs for seed in range(1, args.seeds + 1)]
    jobs += [(test, seed) for test in tests for seed in range(1, args.test_seeds + 1)]
    return jobs, period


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


def first_error(text):
    for line in text.splitlines():
        if line.startswith("ERROR") or "%Error" in line:
            return line.strip()
    return ""


def run(number, plusargs, seed, period, args):
    log = Path(args.out) / f"start{number}.log"
    command = (shlex.split(args.launcher) + [args.binary] + shlex.split(plusargs)
               + ["+verilator+rand+reset+2", f"+verilator+seed+{seed}", f"+period_ns={period}"])
    try:
        done = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              timeout=args.timeout)
        text = done.stdout.decode(errors="replace")
        outcome = verdict(done.returncode, text)
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace")
        outcome = "time-out"
    except OSError as error:
        text = str(error)
        outcome = f"could not run: {error}"
    log.write_text(" ".join(command) + "\n" + text)
    return outcome, first_error(text)


def main():
    args = parse_args()
    if not Path(args.binary).is_file():
        print(f"random-starts: FAIL, no testbench {args.binary}")
        return 1
    Path(args.out).mkdir(parents=True, exist_ok=True)
    jobs, period = run_list(args)
    print(f"random-starts: {len(jobs)} runs from random starts, {args.jobs} at a time, logs in {args.out}",
          flush=True)
    started = time.monotonic()
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, number, plusargs, seed, period, args)
                   for number, (plusargs, seed) in enumerate(jobs)]
        for number, ((plusargs, seed), future) in enumerate(zip(jobs, futures)):
            outcome, error = future.result()
            if outcome:
                failed.append((plusargs, seed))
                print(f"random-starts: FAILED {plusargs} from seed {seed} ({outcome}), start{number}.log"
                      + (f": {error}" if error else ""), flush=True)
    for plusargs in dict.fromkeys(run for run, _ in jobs):
        seeds = [seed for run, seed in failed if run == plusargs]
        total = sum(1 for run, _ in jobs if run == plusargs)
        print(f"random-starts: {plusargs}: {total - len(seeds)} of {total} passed"
              + (f", failing seeds {' '.join(map(str, seeds))}" if seeds else ""))
    print(f"random-starts: {time.monotonic() - started:.0f} s")
    print(f"{len(jobs) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
