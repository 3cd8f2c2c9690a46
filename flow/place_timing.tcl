# Placed timing at one set of constraints

source flow/settings.tcl
set_thread_count 4
set report_file $::env(REPORT_FILE)
if {[info exists ::env(TIMING_SDC)] && $::env(TIMING_SDC) ne ""} {
    set flow_sdc $::env(TIMING_SDC)
}

# Read both corners and the placed design
define_corners {*}$corners
foreach corner $corners {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(DESIGN_INPUT)
read_sdc $flow_sdc
source $platform_dir/setRC.tcl

# Estimate the wires as the placement stage does
# The clocks are ideal before the tree, so a gate's enable is timed to the same edge as its flops here.
set_wire_rc -clock -h_resistance 1.54329E-03 -h_capacitance 1.82832E-04 \
    -v_resistance 6.31424E-04 -v_capacitance 1.66454E-04
estimate_parasitics -placement

# Report setup at the slow corner and hold at the fast one
set period [get_property [get_clocks core_clk] period]
set report [open $report_file w]
puts $report "constraints $flow_sdc, core_clk period $period ns"
puts $report "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $report "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $report "hold_wns_ns [format %.3f [sta::worst_slack -min]]"

# Report the enable paths into the clock gates apart, since after the tree each gate's clock pin leads its
# flops
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == GATE"]
puts $report "clock_gates [llength $gate_pins]"
if {[llength $gate_pins] > 0} {
    set worst_gate [lindex [find_timing_paths -to $gate_pins -path_delay max -group_path_count 1] 0]
    puts $report "gate_enable_wns_ns [format %.3f [get_property $worst_gate slack]]"
}
close $report
if {[llength $gate_pins] > 0} {
    report_checks -to $gate_pins -path_delay max -group_path_count 10 -format end >> $report_file
}
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report_file
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 >> $report_file
puts "Wrote $report_file"
