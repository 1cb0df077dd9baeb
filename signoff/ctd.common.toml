# Modes, ports, macros and crossings of ctd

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

# APB addresses are word aligned
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words on word-aligned addresses, so the interface ignores address bits 1 and 0"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_q", "u_fifo.rd_gray_q", "u_fifo.wr_gray_q", "u_regs.ack_q"]
reason = "APB request and acknowledge toggles and the sample FIFO's Gray pointers, each through its own multi-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
to = ["u_rst_smp.stage_q"]
modes = ["func"]
reason = "sample reset pin, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.stage_q"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["u_rst_apb.stage_q"]
modes = ["func"]
reason = "APB reset pin, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rst_apb.stage_q[1]", "u_rst_core.stage_q[1]", "u_rst_smp.stage_q[1]"]
modes = ["func"]
reason = "each domain's synchronized reset reaches the other domains only as a status through their own synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_word[*].data_q"]
to = ["u_writer.s1_data_q"]
reason = "sample FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_rdata", "u_regs.rsp_err"]
to = ["u_bridge.prdata_q", "u_bridge.pslverr_q"]
reason = "APB read data and error, held in the core without a reset, through a core reset as well, until the bridge sees the acknowledge toggle through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.req_addr_q", "u_bridge.req_wdata_q", "u_bridge.req_write_q"]
reason = "APB address, write data and direction, held in the bridge until the core sees the request toggle through its synchronizer"
