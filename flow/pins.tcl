# Pin placement

# Spread pins evenly along one die edge, alternating over the given layers
proc place_pin_row {names side from to layers} {
    global die_ux die_uy dbu
    set step [expr {($to - $from) / [llength $names]}]
    if {$step < 0.48} {
        utl::error FLW 10 [format "%d pins on the %s edge leave %.2f um each." [llength $names] $side $step]
    }
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
        set position [expr {$from + ($index + 0.5) * $step}]
        switch $side {
            south { set location [list $position 0]; set size [list $width 1.0] }
            north { set location [list $position $die_uy]; set size [list $width 1.0] }
            west { set location [list 0 $position]; set size [list 1.0 $width] }
            east { set location [list $die_ux $position]; set size [list 1.0 $width] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        incr index
    }
}

# Collect each side's ports in name order
foreach {side patterns} $pin_sides {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    set side_pins($side) [lsort -dictionary -unique $names]
}
set placed [concat $side_pins(west) $side_pins(east) $side_pins(south) $side_pins(north)]
foreach port [get_ports *] {
    if {[get_name $port] ni $placed} {
        utl::error FLW 11 "Port [get_name $port] has no side."
    }
}

# Register, clock and reset pins in the south-west gap, test pins in the north-west gap
set gap_from [expr {$core_lx + $macro_width + $macro_halo}]
set gap_to [expr {$second_x - $macro_halo}]
place_pin_row $side_pins(south) south $gap_from $gap_to $pin_layers_vertical
place_pin_row $side_pins(north) north $gap_from $gap_to $pin_layers_vertical

# Pixel pins west and record pins east, centered on the core
foreach side {west east} {
    set span [expr {[llength $side_pins($side)] * $pin_pitch}]
    set from [expr {($core_ly + $core_uy - $span) / 2}]
    place_pin_row $side_pins($side) $side $from [expr {$from + $span}] $pin_layers_horizontal
}
