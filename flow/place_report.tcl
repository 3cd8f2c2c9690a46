# Placement report

source flow/open.tcl
set block [ord::get_db_block]

# Estimate congestion with a global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/place_congestion.rpt

# List the placed boxes by unit for the picture
set boxes [open $stage_dir/place_boxes.txt w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        set unit macro
    } elseif {![regexp {^(u_[a-z_]+)} $name -> unit]} {
        set unit other
    }
    set box [$inst getBBox]
    puts $boxes "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
