# Scan shift mode

# Clocks, both at the tester's 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk cfg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk cfg_clk}]
}

# Test pins
# Hold test_mode high, so the tester drives the resets past their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so every flop loads from its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Boundary
set px_share 0.50
set disk_share 0.50
set axi_share 0.50
set scan_share 0.50
source constraints/boundary.sdc

# Resets, driven by the tester at a clock edge
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside -max [expr {0.50 * $cfg_period}] [get_ports cfg_rst_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]
