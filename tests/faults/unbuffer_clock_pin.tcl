# Port register clocked from the pin

set design_input $::env(DESIGN_INPUT)
read_db $design_input
set block [ord::get_db_block]

# Find the disk_valid register and the core_clk pin net
set registers {}
foreach inst [$block getInsts] {
    if {[string match {disk_valid$_*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend registers $inst
    }
}
if {[llength $registers] != 1} {
    utl::error FLW 91 "Found [llength $registers] disk_valid registers."
}
set register [lindex $registers 0]
set clock_pin [$register findITerm CLK]
set pin_net [[$block findBTerm core_clk] getNet]
puts "Moving [$register getName]/CLK from [[$clock_pin getNet] getName] to [$pin_net getName]"

# Take the register off its leaf net and hang it on the pin net
$clock_pin disconnect
$clock_pin connect $pin_net

# Replace the database
write_db $design_input.moved
file rename -force $design_input.moved $design_input
puts "Wrote $design_input"
