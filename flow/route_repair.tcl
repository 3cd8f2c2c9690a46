# Timing repair on the routed database

source flow/open.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# Extract the routing
# Global routing reads setup and hold about half a nanosecond worse than the routed wires, so the
# last hold and setup repair is made here, on extracted parasitics, as sign-off times them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $stage_dir/routed.spef
foreach corner $corners {
    read_spef -corner $corner $stage_dir/routed.spef
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Keep the port nets as routed
# A buffer that repair adds on a port net leaves a diagonal stub between the pin and the new cell,
# which the detailed router refuses (DRT-1010). The port buffers were sized at placement.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
        set port_net [sta::find_net [$net getName]]
        if {$port_net eq "NULL" || $port_net eq ""} {
            utl::error FLW 70 "Port net [$net getName] not found in the timing graph."
        }
        set_dont_touch $port_net
    }
}

# Hold the placed cells
# Only new and resized cells may move, so the wires of every other cell stay valid.
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
    }
}

# Repair slew, capacitance, setup and hold
# The repair sees the extracted parasitics of the routed nets, and placement estimates for the nets
# that it changes. No incremental global route is kept open: one restored from the router's guides
# stopped repair with RSZ-0074 and GRT-0703, because those guides no longer reach every pin.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $stage_dir/routed.spef
}
set before [dict create]
foreach inst $placed {
    dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
foreach inst $placed {
    if {[dict exists $before $inst] && [[$inst getMaster] getName] eq [lindex [dict get $before $inst] 0]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Reroute the nets of moved and new cells
# The global route gives every net fresh guides. The detailed router keeps the wires that are left
# and routes only the nets whose wires were removed.
set changed 0
foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [$inst getLocation] eq [lindex [dict get $before $inst] 1] &&
        [[$inst getMaster] getName] eq [lindex [dict get $before $inst] 0]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
}

# Route the port nets again
# Their wires end in a short diagonal step onto the pin, which the router cannot read back (DRT-1010).
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr changed
}
puts "Wires removed from $changed nets"
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage_dir/congestion.rpt
global_connect
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1

# Repair antennas and route the diodes
if {[check_antennas] > 0} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    global_connect
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
}
check_antennas -report_file $stage_dir/antenna.rpt

write_db $stage_dir/repair.odb
