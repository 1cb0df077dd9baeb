#!/usr/bin/env python3
"""Write wrong copies of the RTL, one for each macro clock gate assertion"""

import argparse
import shutil
import sys
from pathlib import Path

from make_faults import replace

ROOT = Path(__file__).resolve().parent.parent.parent


# Change the enable of one clock gate in the bank wrapper
def gate_enable(instance, old, new):
    head = f"  ctd_clock_gate {instance} (\n    .clk         (clk),\n    .enable      "
    return lambda text: replace(text, f"{head}({old}),", f"{head}({new}),")


WRITE_ENABLE = "wr_en_q | wr_en_qq"


# Add a third write select register, a cycle behind wr_en_qq, and give it to the clk0 gate
def late_closing(text):
    text = replace(text, "  logic        wr_en_qq;\n", "  logic        wr_en_qq;\n  logic        wr_en_late;\n")
    text = replace(text, "  // Address and data load only with a new access\n",
                   "  always_ff @(posedge clk or negedge rst_n) begin\n"
                   "    if (!rst_n) wr_en_late <= 1'b0;\n"
                   "    else wr_en_late <= wr_en_qq;\n"
                   "  end\n\n"
                   "  // Address and data load only with a new access\n")
    return gate_enable("u_clk0_gate", WRITE_ENABLE, f"{WRITE_ENABLE} | wr_en_late")(text)


def faults():
    return {
        # Port 0 takes its edges a cycle after its selects, and the first write of a burst has none
        "write_gate_late": ("write_port_edge", gate_enable("u_clk0_gate", WRITE_ENABLE, "wr_en_qq")),
        # Port 0 loses the edge of every write to an odd word
        "write_gate_gap": ("write_port_edge",
                           gate_enable("u_clk0_gate", WRITE_ENABLE, f"({WRITE_ENABLE}) && !wr_addr_q[0]")),
        # Port 0 stops with its last write and is left selected
        "write_gate_unclosed": ("write_port_closed", gate_enable("u_clk0_gate", WRITE_ENABLE, "wr_en_q")),
        # Port 0 also takes an idle edge before each burst
        "write_gate_early": ("stray_macro_edge", gate_enable("u_clk0_gate", WRITE_ENABLE, f"{WRITE_ENABLE} | wr_en")),
        # Port 0 takes a second idle edge after the closing one
        "write_gate_closing_twice": ("stray_macro_edge", late_closing),
        # Port 0 takes every edge
        "write_gate_open": ("stray_macro_edge", gate_enable("u_clk0_gate", WRITE_ENABLE, "1'b1")),
        # Port 1 takes its edge a cycle before its select
        "read_gate_early": ("read_port_edge", gate_enable("u_clk1_gate", "rd_en_q", "rd_en")),
        # The read-data group loads at the macro read edge, before dout1 holds the word
        "load_early": ("read_data_load", gate_enable("u_rd_data_gate", "rd_en_qq", "rd_en_q")),
        # Neither port ever sees an active select
        "selects_off": ("macro_access_seen", lambda text: replace(replace(
            text, "    .csb0   (~wr_en_q | scan_en),", "    .csb0   (1'b1),"),
            "    .csb1   (~rd_en_q | scan_en),", "    .csb1   (1'b1),")),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/gate_assertion_faults")
    parser.add_argument("names", nargs="*", help="faults to write, all when none is named")
    args = parser.parse_args()
    table = faults()
    out = ROOT / args.out
    for name in args.names or table:
        if name not in table:
            sys.exit(f"faults: no fault named {name}")
        check, change = table[name]
        folder = out / name
        if folder.exists():
            shutil.rmtree(folder)
        shutil.copytree(ROOT / "rtl", folder)
        path = folder / "ctd_sram_bank.sv"
        path.write_text(change(path.read_text()))
        print(f"{name} {check} {folder}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
