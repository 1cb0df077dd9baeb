#!/usr/bin/env python3
"""The floorplan check must reject a DEF in which one spare flop's clock pin joins clk_core's net.

Writes a copy of the placed DEF with spare_g00_flop0/CLK moved from its tie net to the net of port clk_core, runs
scripts/check_floorplan.py on the copy and passes only if that check fails on the spare count.
"""

import subprocess
import sys
import tempfile
from pathlib import Path


def main():
    source = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/3_place.def")
    text = source.read_text()
    pin = "( spare_g00_flop0 CLK )"
    clock = "( PIN clk_core )"
    if text.count(pin) != 1 or text.count(clock) != 1:
        print(f"floorplan spare fault: {source} has {text.count(pin)} '{pin}' and {text.count(clock)} '{clock}'")
        return 2
    text = text.replace(pin, "").replace(clock, f"{clock} {pin}")
    with tempfile.TemporaryDirectory() as folder:
        copy = Path(folder) / "fault.def"
        copy.write_text(text)
        result = subprocess.run([sys.executable, "scripts/check_floorplan.py", "--def", str(copy)],
                                capture_output=True, text=True)
    print(result.stdout[-2000:])
    caught = result.returncode == 1 and "FAIL spare flops set aside" in result.stdout
    print("PASS floorplan check rejects a spare flop on a clock net" if caught
          else "FAIL floorplan check did not reject a spare flop on a clock net")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
