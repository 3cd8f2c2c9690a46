# Deliberate test bug: power strap removed

# Delete the first Metal5 stripe of VDD in the ECO database
read_db $::env(DESIGN_INPUT)
set block [ord::get_db_block]
set removed ""
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5" && [$box getWireShapeType] eq "STRIPE"} {
            set removed "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            odb::dbSBox_destroy $box
            break
        }
    }
    if {$removed ne ""} break
}
if {$removed eq ""} {
    utl::error FLW 131 "No Metal5 stripe of VDD found in $::env(DESIGN_INPUT)."
}
write_db $::env(DESIGN_INPUT)
puts "Removed the VDD stripe at $removed from $::env(DESIGN_INPUT)"
