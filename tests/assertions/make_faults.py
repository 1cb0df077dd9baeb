#!/usr/bin/env python3
"""Write wrong copies of the RTL, one for each bound assertion"""

import argparse
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent


def replace(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"faults: '{old.strip()}' is not in the RTL exactly once")
    return text.replace(old, new)


# Delay a group of output ports of one instance in ctd.sv by a chain of registers
def delay_ports(text, instance, ports, widths, stages):
    start = text.index(f" {instance} (")
    end = text.index(");", start)
    block = text[start:end]
    lines = []
    for port in ports:
        block = replace(block, f"({port})", f"(early_{port})")
        lines.append(f"  logic {widths[port]} early_{port};")
        lines.append(f"  logic [{stages - 1}:0]{widths[port]} late_{port};")
    for port in ports:
        lines.append(f"  always_ff @(posedge clk_core or negedge core_rst_n) begin")
        lines.append(f"    if (!core_rst_n) late_{port} <= '0;")
        lines.append(f"    else late_{port} <= {{late_{port}[{stages - 2}:0], early_{port}}};")
        lines.append(f"  end")
        lines.append(f"  assign {port} = late_{port}[{stages - 1}];")
    text = text[:start] + block + text[end:]
    return replace(text, "  // Scan chains are stitched in layout", "\n".join(lines) + "\n\n  // Scan chains are stitched in layout")


def faults():
    return {
        # Pass-4 writes reach the banks seven cycles late, so the read-back follows the last lag, not the last write
        "write_late": ("readback_spacing", "ctd.sv", lambda t: delay_ports(
            t, "u_engine", ["x_wr_en", "x_wr_addr", "x_wr_data"],
            {"x_wr_en": "[3:0]", "x_wr_addr": "[3:0][8:0]", "x_wr_data": "[3:0][31:0]"}, 7)),
        # The sequencer starts the next inverse without waiting for the picker's done
        "done_early": ("readback_engine_read", "ctd_sequencer.sv", lambda t: replace(
            t, "if ((engine_seen || eng_done) && (picker_seen || pick_done)) begin",
            "if (engine_seen || eng_done) begin")),
        # win_seg follows every completed block, also during a search
        "segment_follows": ("window_segment_held", "ctd_sequencer.sv", lambda t: replace(
            t, "      case (state)\n        IDLE: begin",
            "      if (block_done) begin\n        win_seg <= block_seg;\n      end\n      case (state)\n"
            "        IDLE: begin")),
        # The window sum steps every other cycle
        "sum_slow": ("window_energy_settled", "ctd_buffer_writer.sv", lambda t: replace(replace(replace(
            t, "    .enable      (!s4_valid_q),", "    .enable      (!s4_valid_q && slow_q),"),
            "    .enable      (!s4_valid_q && (sweep_q == 2'd3)),",
            "    .enable      (!s4_valid_q && slow_q && (sweep_q == 2'd3)),"),
            "  assign win_energy = win_energy_q;",
            "  assign win_energy = win_energy_q;\n\n  logic slow_q;\n\n"
            "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) slow_q <= 1'b0;\n"
            "    else slow_q <= !slow_q;\n  end")),
        # The threshold is reloaded only for four cycles after a search start or cancellation
        "refresh_short": ("threshold_settled", "ctd_peak_picker.sv", lambda t: replace(replace(
            t, "refresh_count <= 5'd31;", "refresh_count <= 5'd4;"),
            "      c_tmode <= lane2_free;", "      c_tmode <= lane2_free && (refresh_count != '0);")),
        # The canceller's segment updates reach the writer nine cycles late
        "update_late": ("window_peak_landed", "ctd.sv", lambda t: delay_ports(
            t, "u_canc", ["upd_valid", "upd_seg", "upd_sub", "upd_add", "upd_peak"],
            {"upd_valid": "", "upd_seg": "[2:0]", "upd_sub": "[32:0]", "upd_add": "[32:0]", "upd_peak": "[15:0]"}, 9)),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/assertion_faults")
    parser.add_argument("names", nargs="*", help="faults to write, all when none is named")
    args = parser.parse_args()
    table = faults()
    out = ROOT / args.out
    for name in args.names or table:
        if name not in table:
            sys.exit(f"faults: no fault named {name}")
        check, module, change = table[name]
        folder = out / name
        if folder.exists():
            shutil.rmtree(folder)
        shutil.copytree(ROOT / "rtl", folder)
        path = folder / module
        path.write_text(change(path.read_text()))
        print(f"{name} {check} {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
