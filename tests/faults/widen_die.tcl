# Widened die

set design_input $::env(DESIGN_INPUT)
read_db $design_input
set block [ord::get_db_block]

# Move the east edge of the die out by 10 um
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set wider [expr {[$die xMax] + 10 * $dbu}]
puts "Moving the east die edge from [expr {[$die xMax] / double($dbu)}] um to [expr {$wider / double($dbu)}] um"
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $wider [$die yMax]]

# Replace the database
write_db $design_input.wide
file rename -force $design_input.wide $design_input
puts "Wrote $design_input"
