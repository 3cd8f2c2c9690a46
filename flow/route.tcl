# Routing

source flow/open.tcl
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

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_connect
check_placement -verbose

# Route in detail
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

write_db $stage_dir/route.odb
