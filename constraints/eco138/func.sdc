# Functional mode, 138 MHz revision

# Clocks, rising edges aligned and timed together
create_clock -name core_clk -period 7.246 [get_ports core_clk]
create_clock -name cfg_clk -period 14.492 [get_ports cfg_clk]
# Keep the specification's setup uncertainty of the base revision. It binds at the new periods, where
# 3% would give 0.217 ns and 0.435 ns, so both clocks carry 9 ps and 17 ps more than that share.
set_clock_uncertainty -setup 0.226 [get_clocks core_clk]
set_clock_uncertainty -setup 0.452 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk cfg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk cfg_clk}]
}

# Test pins
# Hold test_mode low, so the resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, so every flop captures its functional input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Boundary
set px_share 0.65
set disk_share 0.45
set axi_share 0.50
set scan_share 0.50
source constraints/boundary.sdc

# Resets
# core_rst_n and cfg_rst_n are asynchronous to both clocks and reach only the first flop of their
# synchronizer, which resolves them. Start their paths at the clock edge, bound the pin-to-flop delay so
# that the flop stays near the pin, and drop the hold check, which has no meaning for an asynchronous input.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay 3.0 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
