# Floorplan

source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove synthesis buffers
# No clock tree exists yet, so every buffer in the netlist came from mapping.
remove_buffers

# Replace flops by scan flops
# This must come before the power grid, because scan_replace stops on IHP once the grid exists.
set_dft_config -max_chains $scan_chain_count -clock_mixing no_mix
scan_replace

# Enable every scan flop from scan_en
# Each scan input loops to the flop's own output until the chains are stitched after global placement.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
    set scan_in_pin [$inst findITerm SCD]
    if {$scan_in_pin eq "NULL"} continue
    [$inst findITerm SCE] connect $scan_enable_net
    $scan_in_pin connect [[$inst findITerm Q] getNet]
    incr scan_flops
}
puts "Scan flops: $scan_flops"

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Cells with scan flops: %.0f um2, macros: %.0f um2" $cell_area $macro_area]

# Size the core
if {[llength $core_size] == 2} {
    lassign $core_size core_width core_height
} else {
    set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_height [expr {sqrt($core_target / $core_aspect)}]
    set core_width [expr {ceil($core_height * $core_aspect / $site_width) * $site_width}]
    set core_height [expr {ceil($core_height / $row_height) * $row_height}]
}
lassign $core_margin core_lx core_ly
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_lx}]
set die_uy [expr {$core_uy + $core_ly}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
puts [format "Core %.2f x %.2f um, starting utilization %.1f%%" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Create tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the macros by master and instance name
source flow/lookup.tcl
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set slot [macro_slot [$inst getName]]
    if {$slot eq ""} {
        utl::error FLW 1 "Macro [$inst getName] has no u_line or u_bank index."
    }
    dict set macros $slot [$inst getName]
}
set expected {u_line[0] u_line[1] u_bank[0] u_bank[1] u_bank[2] u_bank[3] u_bank[4] u_bank[5]
    u_bank[6] u_bank[7]}
if {[lsort [dict keys $macros]] ne [lsort $expected]} {
    utl::error FLW 2 "Macros found: [dict keys $macros], expected $expected."
}

# Lay out the macro rows
# The LEF puts every signal pin on the bottom edge, so R0 faces the pins south and MX faces them north.
set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$macro_master_db getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master_db getHeight]) / $dbu}]
set row_gap [expr {($core_width - 3 * $macro_width) / 2}]
if {$row_gap < $row_gap_min} {
    utl::error FLW 3 [format "Row gaps of %.1f um are below %.1f um." $row_gap $row_gap_min]
}
set north_y [expr {$core_uy - $macro_height}]
set second_x [expr {$core_lx + $macro_width + $row_gap}]
set third_x [expr {$core_ux - $macro_width}]
set center_y [expr {$core_ly + round($core_height / 2 / $row_height) * $row_height}]
set center_east_x [expr {$core_ux - $center_pair_east_space - $macro_width}]
set center_west_x [expr {$center_east_x - $center_pair_gap - $macro_width}]
set placement [list \
    u_line\[0\] $core_lx $north_y R0 \
    u_bank\[0\] $second_x $north_y R0 \
    u_bank\[1\] $third_x $north_y R0 \
    u_line\[1\] $core_lx $core_ly MX \
    u_bank\[2\] $second_x $core_ly MX \
    u_bank\[3\] $third_x $core_ly MX \
    u_bank\[4\] $center_west_x $center_y MX \
    u_bank\[5\] $center_east_x $center_y MX \
    u_bank\[6\] $center_west_x [expr {$center_y - $center_pair_seam - $macro_height}] R0 \
    u_bank\[7\] $center_east_x [expr {$center_y - $center_pair_seam - $macro_height}] R0]
foreach {slot x y orientation} $placement {
    set x [expr {round($x * 200) / 200.0}]
    set y [expr {round($y * 200) / 200.0}]
    place_macro -macro_name [dict get $macros $slot] -location [list $x $y] \
        -orientation $orientation -exact
    puts [format "%-10s %-40s %9.3f %9.3f %s" $slot [dict get $macros $slot] $x $y $orientation]
}
puts [format "Row gaps %.2f um, center pair gap %.2f um" $row_gap $center_pair_gap]

# Keep cells clear of the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Hold the center pair's channel for wires
# A soft blockage keeps global placement out and still lets repair buffers in.
set channel [odb::dbBlockage_create $block \
    [expr {round(($center_west_x + $macro_width + $macro_halo) * $dbu)}] \
    [expr {round(($center_y - $center_pair_seam - $macro_height) * $dbu)}] \
    [expr {round(($center_east_x - $macro_halo) * $dbu)}] \
    [expr {round(($center_y + $macro_height) * $dbu)}]]
$channel setSoft

# Place the pins
source flow/pins.tcl

# Split the tie cells, one beside each load
foreach tie [list $tie_low $tie_high] {
    lassign $tie tie_cell tie_port
    set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
    repair_tie_fanout -separation 5 $tie_library/$tie_cell/$tie_port
}

# Check and write
check_constraints
write_db $stage_dir/floorplan.odb
