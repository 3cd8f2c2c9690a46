# Stage session setup

source flow/settings.tcl
set_thread_count $thread_count
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# Read both corners
define_corners {*}$corners
foreach corner $corners {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}

# Read the previous stage
set design_input $::env(DESIGN_INPUT)
if {[file extension $design_input] eq ".v"} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $macro_lef
    read_verilog $design_input
    link_design $design_top
} else {
    read_db $design_input
}

# Read the constraints, and stop on any warning, such as a name that matches nothing
# scan_en is left free in the flow, so that hold repair covers the shift paths too. Every mode holds it
# constant, so its own paths keep only a hold check from a mid-cycle input delay.
proc read_constraints {} {
    global flow_sdc
    utl::teeStringBegin
    read_sdc $flow_sdc
    if {[regexp {WARNING STA-\d+} [utl::teeStringEnd]]} {
        utl::error FLW 20 "$flow_sdc raised warnings."
    }
    unset_case_analysis [get_ports scan_en]
    set_input_delay [expr {0.5 * [get_property [get_clocks core_clk] period]}] -clock core_clk \
        [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]

    # Hold slew to the flow's own limit (flow/settings.tcl) in the stages up to routing. A round on the
    # routed database (eco/round.tcl sets ::eco_round) keeps the Liberty's limit, so that its budget of
    # changed cells goes to the failing paths.
    global flow_max_slew
    if {![info exists ::eco_round]} {
        set_max_transition $flow_max_slew [current_design]
    }

    # Time the reset pins for hold as the test modes do
    # In shift and capture the tester drives both reset pins like any other input, so the first stage of
    # each synchronizer needs the hold repair that the functional false path withholds (run 08).
    unset_path_exceptions -hold -from [get_ports {core_rst_n cfg_rst_n}]
    # The minimum delay counts from the clock's mean arrival, as the test modes' reference pin gives it.
    # The reference pin moves the maximum delay too, so that counts back from the mean arrival at the
    # slow corner, and the functional max_delay sees the same path as in func.
    global core_outside cfg_outside
    foreach {port clock outside} [list core_rst_n core_clk $core_outside cfg_rst_n cfg_clk $cfg_outside] {
        set late [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? \
            [mean_clock_arrival $clock slow] : 0}]
        set_input_delay {*}$outside -min 0 [get_ports $port]
        set_input_delay {*}$outside -max [expr {-$late}] [get_ports $port]
    }
}
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Estimate clock wires on the clock layers
# The platform gives clock wires 2.49 ohm/um, a figure of the lower metals, while the trees are routed
# on Metal3 to Metal5. At that figure the core tree of run 07 read 0.9 ns later before routing than
# extracted, and cfg_clk, aligned to it at the tree, arrived 0.75 ns after core_clk once extracted.
set_wire_rc -clock -h_resistance 1.54329E-03 -h_capacitance 1.82832E-04 \
    -v_resistance 6.31424E-04 -v_capacitance 1.66454E-04

# Repair slew, capacitance and fanout in every mode
# The flow holds test_mode low, so the nets behind the reset bypass carry no slew in its constraints. A
# second pass with test_mode high repairs them as the shift and capture modes time them.
proc repair_design_modes {} {
    global slew_margin cap_margin
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    unset_case_analysis [get_ports test_mode]
    set_case_analysis 1 [get_ports test_mode]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    unset_case_analysis [get_ports test_mode]
    set_case_analysis 0 [get_ports test_mode]
}

# Stop on unconstrained endpoints, unclocked registers and the like
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    if {[regexp {Warning} [utl::teeStringEnd]]} {
        utl::error FLW 21 "check_setup found unconstrained or unclocked paths."
    }
}
