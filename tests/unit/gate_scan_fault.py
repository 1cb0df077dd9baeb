#!/usr/bin/env python3
"""Write a copy of the macro clock gate assertions without their scan-mode exemption"""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SOURCE = ROOT / "tests/assertions/ctd_macro_gate_assertions.sv"

# Each term of the exemption, with the number of places it must be found in
EXEMPTION = [
    ("(scan_en === 1'b0) && ", 1),
    ("scan_at_edge === 1'b0 && ", 3),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="file to write the copy to")
    args = parser.parse_args()

    # Drop every term, and stop if the assertions no longer hold it where expected
    text = SOURCE.read_text()
    for term, places in EXEMPTION:
        found = text.count(term)
        if found != places:
            sys.exit(f"gate scan fault: '{term.strip()}' is in {SOURCE.name} {found} times, expected {places}")
        text = text.replace(term, "")
        print(f"gate scan fault: removed '{term.strip()}' from {places} places", flush=True)

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"gate scan fault: wrote {out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
