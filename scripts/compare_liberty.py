#!/usr/bin/env python3
"""Timing arcs of two Liberty models of ctd, compared table by table"""

import argparse
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
VALUES = re.compile(r'values\s*\(([^)]*)\)')


def fail(message):
    sys.exit(f"compare liberty: FAIL: {message}")


# Read every table of every timing group, keyed by pin, related pin, type and table
def read_arcs(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"\\\n", " ", text)
    arcs = {}
    stack = []
    timing = None
    for number, line in enumerate(text.split("\n"), 1):
        group = GROUP.match(line)
        if group:
            stack.append((group[1], group[2]))
            if group[1] == "timing":
                timing = {"tables": {}}
            continue
        if timing is not None:
            attribute = ATTRIBUTE.match(line)
            if attribute:
                timing[attribute[1]] = attribute[2]
            values = VALUES.search(line)
            if values:
                numbers = [float(v) for v in re.findall(r"-?[0-9.]+(?:e[-+]?[0-9]+)?", values[1])]
                if not numbers:
                    fail(f"{path}:{number}: a table without values")
                timing["tables"][stack[-1][0]] = numbers
        if "}" in line and stack:
            kind, name = stack.pop()
            if kind == "timing" and timing is not None:
                pin = next((n for k, n in reversed(stack) if k in ("pin", "bus")), None)
                if pin is None:
                    fail(f"{path}:{number}: a timing group outside a pin")
                # Clock tree paths name no related pin: they belong to the clock pin itself
                related = timing.get("related_pin", pin)
                key = (pin, related, timing.get("timing_type", "combinational"))
                for table, numbers in timing["tables"].items():
                    arcs[key + (table,)] = numbers
                timing = None
    if not arcs:
        fail(f"{path} holds no timing table")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty model under test")
    parser.add_argument("--reference", required=True, help="Liberty model of the earlier release")
    parser.add_argument("--exclude", help="pattern of pins to leave out, such as the scan ports")
    args = parser.parse_args()
    print(f"compare liberty: {args.model} against {args.reference}")
    new = read_arcs(args.model)
    old = read_arcs(args.reference)
    if set(new) != set(old):
        only_new = sorted(set(new) - set(old))
        only_old = sorted(set(old) - set(new))
        fail(f"the arcs differ: {len(only_new)} only here (first {only_new[:1]}), "
             f"{len(only_old)} only in the reference (first {only_old[:1]})")
    # Compare the first entry of each table, at the smallest slew and load, since the writer sizes each
    # table's index to its own arc and the two releases need not share the indices
    largest = {}
    resized = 0
    for key, numbers in new.items():
        if args.exclude and re.fullmatch(args.exclude, key[0]):
            continue
        resized += len(numbers) != len(old[key])
        change = numbers[0] - old[key][0]
        clock = key[1]
        if clock not in largest or abs(change) > abs(largest[clock][0]):
            largest[clock] = (change, key, old[key][0], numbers[0])
    print(f"compare liberty: {len(new)} tables in both models, {resized} with another number of entries, "
          "compared at their first entry")
    for clock in sorted(largest):
        change, key, before, value = largest[clock]
        print(f"    {clock:12s} largest change {change:+.4f} ns: {key[0]} {key[2]} {key[3]}, {before:.4f} to {value:.4f} ns")


if __name__ == "__main__":
    main()
