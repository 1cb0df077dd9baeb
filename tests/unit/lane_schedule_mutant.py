#!/usr/bin/env python3
"""Copy of the RTL with issue_slots[1] of the lane schedule stuck at 1."""

import argparse
import io
import re
import shutil
import subprocess
import sys
import tarfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
ORIGINAL = "assign issue = active && ({1'b0, phase} < issue_slots) && remaining;"
MUTATED = "assign issue = active && ({1'b0, phase} < (issue_slots | 3'b010)) && remaining;"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", default="HEAD", help="commit whose rtl/ is copied")
    parser.add_argument("--out", required=True, help="folder that receives rtl/")
    args = parser.parse_args()

    # Extract the RTL of the commit
    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    try:
        archive = subprocess.run(["git", "-C", str(ROOT), "archive", "--format=tar", args.base, "rtl"],
                                 capture_output=True, check=True).stdout
    except subprocess.CalledProcessError as error:
        sys.exit(f"lane mutant: cannot read rtl/ at {args.base}: {error.stderr.decode().strip()}")
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(out)

    # Replace the only reader of issue_slots
    # issue_slots feeds nothing but this comparison, so forcing its bit 1 here is the stuck-at-1 fault of the net.
    source = out / "rtl" / "ctd_lane_schedule.sv"
    if not source.is_file():
        sys.exit(f"lane mutant: {source} is missing")
    text = source.read_text()
    count = text.count(ORIGINAL)
    if count != 1:
        sys.exit(f"lane mutant: the issue line occurs {count} times in {source}, once expected")
    uses = re.findall(r"issue_slots\s*(\S)", text)
    if sorted(set(uses)) != [")", ";", "="] or uses.count(")") != 1:
        sys.exit(f"lane mutant: issue_slots has readers other than the issue line in {source}")
    source.write_text(text.replace(ORIGINAL, MUTATED))
    print(f"lane mutant: {source} has issue_slots[1] stuck at 1 (rtl/ of {args.base})")


if __name__ == "__main__":
    main()
