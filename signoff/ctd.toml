include = "signoff/ctd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/ctd.v"
def = "build/flow/final.def"
gds = "build/flow/ctd.gds"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; the RTL has the ports only"

# Kit macro, with a behavioural model for the bench
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/sram_model.sv"]
