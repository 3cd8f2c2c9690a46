# Deliberate test bug: bank macro moved

# Shift u_bank[4] by one placement site to the east in the ECO database
read_db $::env(DESIGN_INPUT)
set block [ord::get_db_block]
set macro [$block findInst {u_bank\[4\].u_acc.u_sram.u_macro}]
if {$macro eq "NULL"} {
    utl::error FLW 130 "u_bank\[4\] not found in $::env(DESIGN_INPUT)."
}
lassign [$macro getLocation] x y
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 480}] $y
$macro setPlacementStatus $status
write_db $::env(DESIGN_INPUT)
puts "Moved [$macro getName] by 0.48 um in $::env(DESIGN_INPUT)"
