include = ["signoff/bragg_locator.limits.toml", "signoff/bragg_locator.sources.toml"]
name = "bragg_locator-eco138"
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]

# Build folders of the base's routed database and of the ECO rounds, which a trial points elsewhere
# with -D base_build=PATH and -D eco_build=PATH. With -D eco_round=round2 the run reads that round's
# database in place of the last one, as the extraction for the next round does.
# base_placed_cells and base_cell_area_um2 are the placed_cells and cell_area_um2 of the base's
# sign-off run (run 07), which the ECO's goals count from. Renew both from the base's closing run.
[vars]
base_build = "build/bragg_locator"
eco_build = "build/bragg_locator-eco138"
eco_round = "final"
base_placed_cells = "103774"
base_cell_area_um2 = "1651700.9376"

[files]
synth = "$base_build/synth/synth.v"
odb = "$eco_build/$eco_round/final.odb"
gds = "$eco_build/$eco_round/final.gds"

# Modes
# The functional constraints set 138 MHz. Sign-off holds them only to the locked 133 MHz periods and to
# the target_ns of design.json, so a slower period in them would still pass its sdc check.
[[mode]]
name = "func"
sdc = ["constraints/eco138/func.sdc"]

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

# The block's share of the 2% drop, the rest being left to the chip's TopMetal2 grid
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

# What the ECO rounds keep from the base's routed database
# Macro placement and the whole power grid, which [frozen] cannot name, are compared with the same start
# by flow/check_frozen.tcl (make eco-check-frozen).
[frozen]
start = "$base_build/final/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# The ECO's own limits over all rounds, against the base's cells and cell area
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_resized + cells_added + cells_moved) / $base_placed_cells"
max = 5

[[goal]]
figure = "eco_added_area_pct"
value = "100 * (cell_area_um2 - $base_cell_area_um2) / $base_cell_area_um2"
max = 2

# Faults of the own frozen check, planted in the ECO database
[[fault]]
name = "eco_moved_macro"
build = "DESIGN_INPUT=$eco_build/$eco_round/final.odb openroad -no_init -exit tests/faults/eco_moved_macro.tcl"
command = "ECO_START=$base_build/final/final.odb DESIGN_INPUT=$eco_build/$eco_round/final.odb openroad -no_init -exit flow/check_frozen.tcl"
says = "moved from"
needs = ["$base_build/final/final.odb", "$eco_build/$eco_round/final.odb"]

[[fault]]
name = "eco_removed_strap"
build = "DESIGN_INPUT=$eco_build/$eco_round/final.odb openroad -no_init -exit tests/faults/eco_removed_strap.tcl"
command = "ECO_START=$base_build/final/final.odb DESIGN_INPUT=$eco_build/$eco_round/final.odb openroad -no_init -exit flow/check_frozen.tcl"
says = "supply shape missing: VDD Metal5"
needs = ["$base_build/final/final.odb", "$eco_build/$eco_round/final.odb"]
