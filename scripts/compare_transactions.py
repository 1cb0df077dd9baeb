#!/usr/bin/env python3
"""Compare unit transactions of two RTL versions over every bench run"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import tarfile
import io
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGGER = "tests/transactions/ctd_transaction_log.sv"
CASE_NOTE = re.compile(r"\] case (\S+): \d+ register writes")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", default="a59f8f2", help="commit of the reference RTL")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL under test")
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--out", default="build/transactions")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds for one simulation")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--bind", default=LOGGER, help="bind file compiled with every run")
    parser.add_argument("--check-only", action="store_true",
                        help="run the RTL under test alone, and pass each run on its simulator exit and BENCH PASS")
    parser.add_argument("--summary", help="pattern of the log lines to show, required in every run's log")
    return parser.parse_args()


def simulator():
    command = os.environ.get("TRANSACTION_SIM", "")
    if not command:
        sys.exit("compare: set TRANSACTION_SIM to the simulator command, as the make include in tools/ does")
    return shlex.split(command)


# Extract the reference RTL and its file list from the commit
def extract_base(commit, folder):
    folder.mkdir(parents=True, exist_ok=True)
    archive = subprocess.run(["git", "-C", str(ROOT), "archive", "--format=tar", commit, "rtl", "design.json"],
                             capture_output=True, check=True).stdout
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(folder)
    design = json.loads((folder / "design.json").read_text())
    return [folder / name for name in design["files"]]


def current_files(rtl):
    design = json.loads((ROOT / "design.json").read_text())
    files = []
    for name in design["files"]:
        path = Path(name)
        if path.parts[0] == "rtl":
            path = Path(rtl, *path.parts[1:])
        files.append(ROOT / path)
    return files


# Write the file list of one version, with the lane count forced on the instance under test
def write_file_list(folder, rtl_files, bench, lanes, bind):
    text = "\n".join(f.read_text() for f in rtl_files if f.name == "ctd.sv")
    if not re.search(r"parameter\s+int\s+LANES\b", text):
        sys.exit(f"compare: ctd.sv in {folder} has no LANES parameter")
    cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    lanes_file = folder / "ctd_lanes.sv"
    lanes_file.write_text(f"module ctd_lanes;\n  defparam {bench['top']}.dut.LANES = {lanes};\nendmodule\n")
    lines = ["-DFUNCTIONAL", "-DUNIT_DELAY=", f"-v {cells}/primitives.v", f"-v {cells}/sky130_fd_sc_hd.v"]
    lines += [str(ROOT / f) for f in bench["files"] if not f.endswith("ctd_tb.sv")]
    lines += [str(f) for f in rtl_files]
    lines += [str(ROOT / f) for f in bench["files"] if f.endswith("ctd_tb.sv")]
    lines += [str(ROOT / bind), str(lanes_file)]
    file_list = folder / "files.f"
    file_list.write_text("\n".join(lines) + "\n")
    return file_list


def simulate(sim, file_list, top, plusargs, log, transactions, timeout):
    command = sim + ["-f", str(file_list), "--top", top, "--top", "ctd_lanes"]
    command += shlex.split(plusargs) + [f"+transactions={transactions}"]
    if transactions.exists():
        transactions.unlink()
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        problem = None if status == 0 else f"simulator exit {status}"
    except subprocess.TimeoutExpired:
        problem = f"time-out after {timeout:.0f} s"
    text = log.read_text(errors="replace")
    if problem is None and not re.search(r"^BENCH PASS$", text, re.M):
        problem = "no BENCH PASS"
    cases = set(CASE_NOTE.findall(text))
    return problem, cases, time.monotonic() - start


# Split a log into epochs at core resets; an epoch is cut short when a reset met a running search
def read_log(path):
    epochs = [{"streams": {}, "cut": False}]
    ended = False
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        stream, stamp, fields = words[0], words[1], " ".join(words[2:])
        if stream == "end":
            ended = True
        elif stream == "reset":
            epochs[-1]["cut"] = fields == "1"
            epochs.append({"streams": {}, "cut": False})
        else:
            epochs[-1]["streams"].setdefault(stream, []).append((stamp, fields))
    if not ended:
        raise ValueError(f"{path} stops before the end of the run")
    return epochs


def compare_logs(base, current):
    results = {}
    if len(base) != len(current):
        results["reset"] = {"matched": 0, "base": len(base) - 1, "current": len(current) - 1,
                            "first": f"{len(base) - 1} core resets against {len(current) - 1}"}
    names = sorted({s for e in base + current for s in e["streams"]})
    for name in names:
        entry = {"matched": 0, "base": 0, "current": 0, "first": None}
        for number, (old, new) in enumerate(zip(base, current)):
            left = old["streams"].get(name, [])
            right = new["streams"].get(name, [])
            entry["base"] += len(left)
            entry["current"] += len(right)
            cut = old["cut"] or new["cut"]
            for index, (a, b) in enumerate(zip(left, right)):
                if a[1] != b[1]:
                    if entry["first"] is None:
                        entry["first"] = (f"epoch {number} #{index}: base '{a[1]}' at {a[0]} ns, "
                                          f"current '{b[1]}' at {b[0]} ns")
                    break
                entry["matched"] += 1
            else:
                # A reset that cut a search short leaves the common part to compare
                if len(left) != len(right) and not cut and entry["first"] is None:
                    shorter, longer = ("base", left) if len(left) > len(right) else ("current", right)
                    extra = longer[min(len(left), len(right))]
                    entry["first"] = (f"epoch {number} #{min(len(left), len(right))}: only the "
                                      f"{'current' if shorter == 'base' else 'base'} RTL has "
                                      f"'{extra[1]}' at {extra[0]} ns")
        results[name] = entry
    return results


# Pass each run on its own verdict, and show its summary lines
def report_checks(args, jobs, runs, out, failures):
    passed = 0
    failed = len(failures)
    pattern = re.compile(args.summary) if args.summary else None
    for number, plusargs in enumerate(runs):
        problem = jobs[(number, "current")].result()[0]
        log = out / "current" / f"run{number:02d}" / "sim.log"
        lines = []
        if pattern:
            lines = [line for line in log.read_text(errors="replace").splitlines() if pattern.search(line)]
            if not lines and problem is None:
                problem = f"no line matching '{args.summary}' in {log.relative_to(ROOT) if log.is_relative_to(ROOT) else log}"
        if problem:
            failed += 1
            print(f"check: run {number} ({plusargs}): FAIL, {problem}", flush=True)
        else:
            passed += 1
            print(f"check: run {number} ({plusargs}): PASS", flush=True)
        for line in lines:
            print(f"    {line}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    args = parse_args()
    sim = simulator()
    out = (ROOT / args.out).resolve()
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    runs = bench["plusargs"]
    index = ROOT / "tests/cases/index.txt"
    cases = [line.split()[0] for line in index.read_text().splitlines() if line.strip() and not line.startswith("//")]

    # Prepare both versions, or only the one under test
    versions = {"current": current_files(args.rtl)}
    if not args.check_only:
        versions = {"base": extract_base(args.base, out / "base"), **versions}
    if not (ROOT / args.bind).is_file():
        sys.exit(f"compare: missing bind file {args.bind}")
    for files in versions.values():
        missing = [str(f) for f in files if not f.exists()]
        if missing:
            sys.exit(f"compare: missing RTL files: {' '.join(missing)}")
    lists = {}
    for name, files in versions.items():
        (out / name).mkdir(parents=True, exist_ok=True)
        lists[name] = write_file_list(out / name, files, bench, args.lanes, args.bind)
    if args.check_only:
        print(f"check: {len(runs)} runs at LANES={args.lanes} of {args.rtl}/ with {args.bind}, logs in {out}",
              flush=True)
    else:
        print(f"compare: {len(runs)} runs at LANES={args.lanes}, base {args.base} against {args.rtl}/, "
              f"logs in {out}", flush=True)

    # Simulate every run on each version
    label = "check" if args.check_only else "compare"
    jobs = {}
    started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for number, plusargs in enumerate(runs):
            for name in versions:
                folder = out / name / f"run{number:02d}"
                folder.mkdir(parents=True, exist_ok=True)
                jobs[(number, name)] = pool.submit(simulate, sim, lists[name], bench["top"], plusargs,
                                                   folder / "sim.log", folder / "transactions.log", args.timeout)
        for number, plusargs in enumerate(runs):
            for name in versions:
                problem, _, seconds = jobs[(number, name)].result()
                verdict = problem or "BENCH PASS"
                print(f"{label}: run {number} ({plusargs}) on {name}: {verdict}, {seconds:.1f} s", flush=True)

    # Check that the runs play every case
    failures = []
    for name in versions:
        played = set().union(*(jobs[(n, name)].result()[1] for n in range(len(runs))))
        unplayed = [c for c in cases if c not in played]
        if unplayed:
            failures.append(f"{name}: cases never played: {', '.join(unplayed)}")
            print(f"{label}: FAIL: the {name} runs never play {', '.join(unplayed)}", flush=True)
        else:
            print(f"{label}: the {name} runs play all {len(cases)} cases of {index.relative_to(ROOT)}", flush=True)

    if args.check_only:
        return report_checks(args, jobs, runs, out, failures)

    # Compare stream by stream
    totals = {}
    passed = 0
    failed = 0
    for number, plusargs in enumerate(runs):
        problems = [f"{name}: {jobs[(number, name)].result()[0]}" for name in versions
                    if jobs[(number, name)].result()[0]]
        results = {}
        try:
            logs = {name: read_log(out / name / f"run{number:02d}" / "transactions.log") for name in versions}
            results = compare_logs(logs["base"], logs["current"])
        except (OSError, ValueError) as error:
            problems.append(str(error))
        for stream, entry in results.items():
            total = totals.setdefault(stream, {"matched": 0, "base": 0, "current": 0, "first": None})
            for key in ("matched", "base", "current"):
                total[key] += entry[key]
            if entry["first"]:
                problems.append(f"{stream}: {entry['matched']} matched, first difference {entry['first']}")
                if total["first"] is None:
                    total["first"] = f"run {number}, {entry['first']}"
        if problems:
            failed += 1
            print(f"compare: run {number} ({plusargs}): FAIL", flush=True)
            for problem in problems:
                print(f"    {problem}", flush=True)
        else:
            passed += 1
            count = sum(entry["matched"] for entry in results.values())
            print(f"compare: run {number} ({plusargs}): PASS, {count} transactions in {len(results)} streams",
                  flush=True)

    # Summarize per stream
    print("compare: stream totals (matched / base / current)")
    for stream, total in sorted(totals.items()):
        print(f"    {stream:24s} {total['matched']:9d} {total['base']:9d} {total['current']:9d}"
              + (f"  first difference: {total['first']}" if total["first"] else ""))
    print(f"compare: {time.monotonic() - started:.0f} s for both versions")
    if failures:
        failed += len(failures)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
