# Routing

source flow/open.tcl
set ::clock_tree_built 1
read_constraints

# Route globally
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair antennas, then route in detail
repair_antennas -iterations 5 -ratio_margin 20
detailed_placement
check_placement -verbose
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer Metal1 \
    -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

write_db $stage_dir/route.odb
