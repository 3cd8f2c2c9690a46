include = ["signoff/bragg_locator.limits.toml", "signoff/bragg_locator.sources.toml"]
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]

# The flow's build folder, which a trial run can point elsewhere with -D flow_build=...
[vars]
flow_build = "build/bragg_locator"

[files]
synth = "$flow_build/synth/synth.v"
odb = "$flow_build/final/final.odb"
gds = "$flow_build/final/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops replace the plain flops at the floorplan, and the chains are stitched by location after global placement, so scan_in is read and scan_out driven only in the layout. With scan_en low every scan flop loads its D input."

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "Both reset pins are asynchronous and pass through a two-flop reset_sync in their own clock domain."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
reason = "In test_mode the synchronizers are bypassed and the tester drives both reset pins at a clock edge, as the shift and capture constraints time them."

# Port budgets beside the specification's
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "sg13g2_buf_4"

# Tester timing in the scan modes
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

# The block's share of the 2% drop; the chip's TopMetal2 grid takes the rest
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# AXI4-Lite bits that the register map never uses
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[14]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[29]", "s_axi_wdata[30]"]
reason = "Accesses are whole words, so address bits 1:0 are ignored, and no register has a field in write data bits 14, 21, 22, 29 or 30."

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "The slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0."
