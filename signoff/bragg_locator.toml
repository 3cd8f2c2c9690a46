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

# DRC without the kit's extra rules
# The extra rules (862 rules in all, against the 590 of the main and back-end decks) run as one
# single-threaded deck of about 2 h on this die, which set the length of each full run (run 30: 8,565 s
# of DRC in an 8,921 s run) and held about 18 GiB beside the other run. A release run of over 10,000
# cells leaves them out as well. Run 30 ran all 862 rules on the base's GDS and passed.
[decks]
extra_rules = false

# The testbench's run reset_sof_wait, a register reset while a px_sof beat waits in the skid buffer, runs
# as a second bench of the same testbench, since design.json already holds the twelve runs that the
# command takes in one bench. An extra bench counts for coverage and mutants but not at a release, and
# the command's gate-level runs leave it out: make gatesim-sof-wait runs it on both netlists, and make
# bench-sof-wait at 8 and 16 vote lanes (Verification plan, section Register reset while a px_sof beat
# waits).
[[extra_bench]]
top = "bragg_locator_tb"
files = ["tb/bragg_locator_tb.sv"]
plusargs = ["+test=reset_sof_wait +seed=7"]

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

# Release 1.1: power at 133 MHz on the acceptance workload at the typical corner, 25% below release
# 1.0's 140.06 mW
[[goal]]
figure = "power_mw"
max = 105

# AXI4-Lite bits that the register map never uses
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[14]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[29]", "s_axi_wdata[30]"]
reason = "Accesses are whole words, so address bits 1:0 are ignored, and no register has a field in write data bits 14, 21, 22, 29 or 30."

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "The slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0."

# Faults of the own checks
# Turn the bank 4 macro from MX to R0 in the placed database, which also moves it north by its height.
[[fault]]
name = "turned_bank_macro"
build = "QT_QPA_PLATFORM=offscreen DESIGN_INPUT=$flow_build/place/global.odb openroad -no_init -exit tests/faults/turn_macro.tcl"
needs = ["$flow_build/floorplan/floorplan.odb", "$flow_build/place/global.odb"]
command = "QT_QPA_PLATFORM=offscreen FLOORPLAN_DB=$flow_build/floorplan/floorplan.odb DESIGN_INPUT=$flow_build/place/global.odb openroad -no_init -exit flow/check_floorplan.tcl"
says = "FAIL orientation u_bank[4]: R0"

# Move the east edge of the die out by 10 um in the placed database, which the floorplan check holds to
# release 1.0's outline.
[[fault]]
name = "widened_die"
build = "QT_QPA_PLATFORM=offscreen DESIGN_INPUT=$flow_build/place/global.odb openroad -no_init -exit tests/faults/widen_die.tcl"
needs = ["$flow_build/floorplan/floorplan.odb", "$flow_build/place/global.odb"]
command = "QT_QPA_PLATFORM=offscreen FLOORPLAN_DB=$flow_build/floorplan/floorplan.odb DESIGN_INPUT=$flow_build/place/global.odb openroad -no_init -exit flow/check_floorplan.tcl"
says = "FAIL release 1.0 outline"

# Move the clock pin of the disk_valid register from its leaf net to the core_clk pin net in the final database.
# The report runs at the slow corner alone, and taskset holds it to four cores because the script asks for
# the flow's eight threads.
[[fault]]
name = "unbuffered_clock_pin"
build = "QT_QPA_PLATFORM=offscreen DESIGN_INPUT=$flow_build/final/final.odb openroad -no_init -exit tests/faults/unbuffer_clock_pin.tcl"
needs = ["$flow_build/final/final.odb"]
command = "mkdir -p build/faults && CORNER=slow DESIGN_INPUT=$flow_build/final/final.odb REPORT_FILE=build/faults/clock_slow.rpt QT_QPA_PLATFORM=offscreen taskset -c 0-3 openroad -no_init -exit flow/clock_report.tcl"
says = "FAIL core_clk: 1 clock pins on the port net"

# Draw a 10 um square on TopMetal2 in the top cell of the final GDS.
[[fault]]
name = "topmetal2_square"
build = "$PYTHON_EXE tests/faults/draw_topmetal2.py $flow_build/final/final.gds"
needs = ["$flow_build/final/final.gds"]
command = "$PYTHON_EXE flow/check_topmetal2.py $flow_build/final/final.gds"
says = "FAIL: 1 shapes on TopMetal2 or TopVia2"

# Swap the SCD connections of two neighbouring flops in the middle of chain 3 of the final netlist.
# The chain file and the netlist still agree on every flop, and only the shift simulation sees the swap.
[[fault]]
name = "swapped_scan_links"
build = "python3 tests/faults/swap_scan_links.py $flow_build/final/final.v $flow_build/place/scan_chains.txt --chain 3"
needs = ["$flow_build/final/final.v"]
command = "python3 flow/scan_shift.py $flow_build/final/final.v $flow_build/place/scan_chains.txt --build build/faults/scan-shift"
says = "scan-shift: FAIL chain 3 on core_clk"

# Remove the reset of disk_valid from the RTL, which the four-state check must then see unknown in reset.
[[fault]]
name = "unreset_disk_valid"
patch = "tests/faults/unreset_disk_valid.patch"
command = "make xcheck"
says = "xcheck: ERROR disk_valid = x"

# Hand a ring row back once the clear of its first column group is written, not its last, so that votes to
# the row 32 higher enter columns that the pass has not cleared yet. With the peak stage of release 1.2 the
# case release_before_write no longer makes a vote wait for that release, and the stalls run shows the
# fault (a wrong count in frame 8 of seed 1).
[[fault]]
name = "release_early"
patch = "tests/faults/release_early.patch"
fails = "bench:run/test=stalls,seed=1"
