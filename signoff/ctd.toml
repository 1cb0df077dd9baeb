include = "signoff/ctd.limits.toml"
design = "design.json"
patience = 3

[vars]
flow = "build/flow"
synth = "build/synth"

[files]
synth = "$synth/ctd.v"
def = "$flow/final.def"
gds = "$flow/ctd.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Drivers and loads of the plan for every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Scan ports in the functional mode, where the chains are idle
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Shift mode at 50 ns keeps the functional budgets and gives the scan ports 10 ns
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 45.0]

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 5.8]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "det_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 18.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; the RTL has the ports only"

# Kit macro, with a behavioural model for the bench
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_model.sv"]

# SRAM address and mask pins, held to the constraints' 0.6 ns instead
[[timing.macro_pin]]
name = ["u_*bank*.u_macro/addr0*", "u_*bank*.u_macro/addr1*", "u_*bank*.u_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to a 0.04 ns transition, which no cell of the kit can drive at the slow corner; the constraints hold them to 0.6 ns like every other pin"
