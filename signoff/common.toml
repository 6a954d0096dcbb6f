# the parts of the sign-off configuration that both speed grades share: macros, crossings, scan, extra bench
# runs, the ports that the locked limits leave open, and the structure allowances. Each grade's configuration
# includes it beside its own locked limits.

# macro models with the LEF pin names; the kit ships none that fit
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "pcie_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each through a synchronizer in its own domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers are swapped in after the floorplan and stitched after global placement"

# bench runs outside the sign-off list of design.json, which holds twelve at most
[[extra_bench]]
top = "p2p_tb"
files = ["tb/p2p_tb_pkg.sv", "tb/p2p_tb_axi.sv", "tb/p2p_tb_crossbar.sv", "tb/p2p_tb_reset_monitor.sv",
         "tb/p2p_tb_root_port.sv", "tb/p2p_tb_walker.sv", "tb/p2p_tb.sv"]
plusargs = ["+test=invalidate", "+test=high_row", "+test=startup_command",
            "+test=ur_fields",
            "+test=ur_kinds",
            "+test=fault_clear_irq",
            "+test=axi_core_reset",
            "+test=payload_links"]

# ports that the locked limits leave open, at the budgets of the integration notes
[[timing.port]]
name = "xb_ready"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "rp_ready"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cfg_phase"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "cfg_irq"
modes = ["func"]
output_ns = [0.0, 0.73]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# crossings
# Scan chains end on registers of the ingress unit as the stitch by location falls on each layout (rows,
# port registers, pointers, second synchronizer stages); that output moves data in shift only. No chain holds
# a first synchronizer stage (flow/settings.tcl, scan_exclude).
[[crossing]]
scheme = "other"
from = ["u_ingress.*"]
to = ["scan_out"]
reason = "scan_out carries data only in shift, where every register runs on scan_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.rptr_gray", "u_ingress.wptr_gray"]
reason = "ingress FIFO pointers in Gray code, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clkrst.u_pcie_reset.sync_stage3", "u_ingress.core_hold_q"]
reason = "each side's reset state is synchronized into the other, so that the FIFO is reset as one unit"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.g_row[*].data_q", "u_ingress.g_row[*].hdr_q", "u_ingress.g_row[*].sop_q", "u_ingress.g_row[*].eop_q"]
reason = "FIFO rows written in pcie_clk are read in core_clk only after the write pointer has crossed"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "constant_output"
names = ["ptw_req[52]", "ptw_req[53]", "ptw_req[54]", "ptw_req[55]", "ptw_req[56]", "ptw_req[57]", "ptw_req[58]", "ptw_req[59]", "ptw_req[60]", "ptw_req[61]", "ptw_req[62]", "ptw_req[63]", "ptw_req[64]", "ptw_req[65]", "ptw_req[66]", "ptw_req[67]"]
reason = "reserved bits of the walker request, zero by the interface specification"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot", "axi_awprot", "ptw_rsp[52]", "ptw_rsp[53]", "ptw_rsp[54]", "ptw_rsp[55]", "ptw_rsp[56]", "ptw_rsp[57]", "ptw_rsp[58]", "ptw_rsp[59]", "ptw_rsp[60]", "ptw_rsp[61]", "ptw_rsp[62]", "ptw_rsp[63]", "ptw_rsp[64]", "ptw_rsp[65]", "ptw_rsp[66]", "ptw_rsp[67]", "ptw_rsp[68]", "ptw_rsp[69]", "ptw_rsp[70]", "ptw_rsp[71]", "ptw_rsp[72]", "ptw_rsp[73]", "ptw_rsp[74]", "ptw_rsp[75]", "ptw_rsp[76]", "ptw_rsp[77]", "ptw_rsp[78]", "ptw_rsp[79]", "ptw_rsp[80]", "ptw_rsp[81]", "ptw_rsp[82]", "ptw_rsp[83]"]
reason = "byte offsets of word registers, AXI protection bits and reserved bits of the walker response, ignored by the interface specification"
