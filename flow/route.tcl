# Routing

source flow/open.tcl
source flow/clock_arrival.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# Guard the macro pins against antenna charge
# The macro abstract carries no antenna figures for the nets that leave it, so check_antennas cannot
# see those nets. A diode goes beside each macro input and beside each gate that a macro drives,
# except on nets from tie cells, whose drain already discharges the wire.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} continue
        if {[$iterm isInputSignal]} {
            set targets [list $iterm]
        } else {
            set targets [lsearch -all -inline -not [$net getITerms] $iterm]
        }
        foreach target $targets {
            lassign [$target getAvgXY] found x y
            set diode [odb::dbInst_create $block $diode_master "macro_diode_$diodes"]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr diodes
        }
    }
}
puts "Diodes beside macro pins: $diodes"
global_connect
detailed_placement
check_placement -verbose

# Route globally
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
puts [format "cfg_clk: %.3f ns behind core_clk at the median on the global routes" \
    [expr {[median_arrival cfg_clk] - [median_arrival core_clk]}]]

# Repair on the global routes
# Hold goes in the same incremental route as setup. Outside it, on run 07's tree, hold repair had not
# finished its first pass after 15 minutes.
# Legalizing the hold buffers gave back 0.14 ns of setup on run 08, so setup and hold are repaired a
# second time on the legal placement, and only the few cells of that pass are legalized again.
global_route -start_incremental
repair_design_modes
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $stage_dir/setup_ends.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $stage_dir/hold_ends.rpt

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1

# Repair antennas on the detailed routes
# Nets that the detailed router takes round a blockage can break the ratio again, so diodes go in and
# the router runs again until check_antennas finds no net.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 4} {
    # On detailed routes the repair makes one iteration (GRT-0121), so the rounds repeat it.
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    global_connect
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
    incr antenna_rounds
}
puts "Antenna repair rounds after the detailed route: $antenna_rounds"
check_antennas -report_file $stage_dir/antenna.rpt

write_db $stage_dir/route.odb
