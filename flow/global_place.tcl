# Global placement and scan stitching

source flow/open.tcl
set block [ord::get_db_block]

# Place globally
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1

# Pull the macro read data flops to their pins
# Read data leaves a macro 5.3 ns after its clock at the slow corner, so its flop must sit within 100 um
# of the pin. Detailed placement later moves each flop to a legal site beside the keep-out.
set dbu [$block getDbUnitsPerMicron]
set pulled 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set facing_north [expr {[$macro getOrient] eq "MX"}]
    foreach iterm [$macro getITerms] {
        if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] ne "D"} continue
            set flop [$load getInst]
            set width [[$flop getMaster] getWidth]
            set height [[$flop getMaster] getHeight]
            if {$facing_north} {
                set y [expr {[$box yMax] + round(($macro_halo + 1) * $dbu)}]
            } else {
                set y [expr {[$box yMin] - round(($macro_halo + 1) * $dbu) - $height}]
            }
            $flop setLocation [expr {$pin_x - $width / 2}] $y
            incr pulled
        }
    }
}
puts "Read data flops pulled to their macro pins: $pulled"

# Stitch the scan chains on the placed flops
source flow/scan_stitch.tcl

# Buffer the ports
# buffer_ports skips test_mode, which the constraints hold constant, so it gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
insert_buffer -net [[[$block findBTerm test_mode] getNet] getName] -buffer_cell sg13g2_buf_4 \
    -buffer_name test_mode_buffer

# Check and write
check_constraints
write_db $stage_dir/global.odb
