# Joining clock gate copies in the equivalence check's netlist

import importlib.util
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SPEC = importlib.util.spec_from_file_location("equivalence", ROOT / "tools" / "equivalence.py")
equivalence = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(equivalence)

NETLIST = """module ctd (clk, en_a, en_b, scan_en);
  sky130_fd_sc_hd__nand2_1 _enable_ (.A(en_a), .B(en_b), .Y(n_enable));
  sky130_fd_sc_hd__inv_2 _enable_inv_ (.A(n_enable), .Y(enable));
  sky130_fd_sc_hd__nand2_1 remap1 (.A({copy_a}), .B(en_b), .Y(n_copy));
  sky130_fd_sc_hd__inv_4 rebuffer1 (.A(n_copy), .Y(enable_copy));
  sky130_fd_sc_hd__sdlclkp_4 \\u_gate  (.CLK(clk), .GATE(enable), .SCE(scan_en), .GCLK(gclk));
  sky130_fd_sc_hd__sdlclkp_4 \\u_gate_copy1  (.CLK(clk), .GATE(enable_copy), .SCE(scan_en), .GCLK(gclk_copy));
  sky130_fd_sc_hd__dfxtp_1 \\q_copy  (.CLK(gclk_copy), .D(en_a), .Q(q));
endmodule
"""


# Check that a rebuilt copy of the enable's gate joins the copy onto its original
def test_rebuilt_enable_joins():
    netlist, merged = equivalence.merge_gate_copies(NETLIST.replace("{copy_a}", "en_a"))
    print(netlist)
    assert merged == 1
    assert "u_gate_copy1" not in netlist
    assert ".CLK(gclk)" in netlist


# Check that an enable built from another input keeps the copy apart and fails
def test_different_enable_fails():
    with pytest.raises(SystemExit):
        equivalence.merge_gate_copies(NETLIST.replace("{copy_a}", "scan_en"))
