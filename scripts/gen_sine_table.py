#!/usr/bin/env python3
"""Write or check the table rows of the sine table and the replica taper.

The sine table holds the first octant of sine and cosine in Q15,
round(32767 * sin(2 pi i / 1024)) and the same for cosine, i = 0..128,
with halves rounded away from zero. The taper holds
round(32767 * 0.5 * (1 - cos(pi (d + 0.5) / 32))) for d = 0..31.

Usage: gen_sine_table.py [--check] [RTL_DIR]
"""

import math
import pathlib
import sys

# Keep clear of a rounding tie, or float error could pick either side
TIE_MARGIN = 1e-6


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    fraction = abs(value) - math.floor(abs(value))
    if abs(fraction - 0.5) < TIE_MARGIN:
        raise ValueError(f"{value} is too close to a rounding tie")
    return int(magnitude) if value >= 0 else -int(magnitude)


def sine_rows():
    rows = []
    for index in range(129):
        angle = 2.0 * math.pi * index / 1024.0
        sine = round_half_away(32767.0 * math.sin(angle))
        cosine = round_half_away(32767.0 * math.cos(angle))
        rows.append(f"      8'd{index}: entry = {{15'd{cosine}, 15'd{sine}}};")
    return rows


def taper_rows():
    rows = []
    for distance in range(32):
        value = 32767.0 * 0.5 * (1.0 - math.cos(math.pi * (distance + 0.5) / 32.0))
        rows.append(f"      5'd{distance}: weight = 15'd{round_half_away(value)};")
    return rows


def replace_rows(text, rows, start_marker, end_marker):
    lines = text.split("\n")
    start = next(i for i, line in enumerate(lines) if line.strip() == start_marker)
    end = next(i for i, line in enumerate(lines) if line.strip() == end_marker)
    return "\n".join(lines[: start + 1] + rows + lines[end:])


def main():
    args = sys.argv[1:]
    check = "--check" in args
    args = [a for a in args if a != "--check"]
    rtl_dir = pathlib.Path(args[0]) if args else pathlib.Path(__file__).resolve().parent.parent / "rtl"

    targets = [
        (rtl_dir / "ctd_sine_table.sv", sine_rows(), "// Octant rows", "default: entry = '0;"),
        (rtl_dir / "ctd_replica_osc.sv", taper_rows(), "// Taper rows", "default: weight = '0;"),
    ]
    failed = False
    for path, rows, start_marker, end_marker in targets:
        text = path.read_text()
        updated = replace_rows(text, rows, start_marker, end_marker)
        if check:
            status = "ok" if updated == text else "DIFFERS"
            print(f"check {path.name}: {len(rows)} rows {status}")
            failed |= updated != text
        else:
            path.write_text(updated)
            print(f"wrote {len(rows)} rows into {path.name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
