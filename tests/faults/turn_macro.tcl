# Turned bank macro

source flow/lookup.tcl
set design_input $::env(DESIGN_INPUT)
read_db $design_input
set block [ord::get_db_block]

# Find the macro of bank 4
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [macro_slot [$inst getName]] eq "u_bank\[4\]"} {
        lappend macros $inst
    }
}
if {[llength $macros] != 1} {
    utl::error FLW 90 "Found [llength $macros] macros in slot u_bank\[4\]."
}
set macro [lindex $macros 0]
puts "Turning [$macro getName] from [$macro getOrient] to R0"

# Turn it to R0
# Note that the box moves north by the macro height as well.
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus $status

# Replace the database
write_db $design_input.turned
file rename -force $design_input.turned $design_input
puts "Wrote $design_input"
