# Frozen macros and power grid

set start_file $::env(ECO_START)
set eco_file $::env(DESIGN_INPUT)
foreach file [list $start_file $eco_file] {
    if {![file exists $file]} {
        utl::error FLW 120 "$file does not exist."
    }
}

# Read the ECO database and, beside it, the start database
puts "check_frozen: reading $eco_file"
read_db $eco_file
set eco_block [ord::get_db_block]
puts "check_frozen: reading $start_file"
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_file
set start_block [[$start_db getChip] getBlock]

# Describe each macro by master, location, orientation and placement status
proc macro_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set places [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] \
                [$inst getPlacementStatus]]
        }
    }
    return $places
}

# Describe every shape of the power and ground special wiring, one line a shape
proc supply_shapes {block} {
    set shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lappend shapes "[$net getName] [$via getName] at [join [$box getViaXY]]"
                } else {
                    lappend shapes "[$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin]\
                        [$box xMax] [$box yMax] [$box getWireShapeType]"
                }
            }
        }
    }
    return $shapes
}

# Compare the macros
set failures 0
set start_macros [macro_places $start_block]
set eco_macros [macro_places $eco_block]
if {[dict size $start_macros] == 0} {
    utl::error FLW 121 "The start database holds no macro."
}
dict for {name place} $start_macros {
    if {![dict exists $eco_macros $name]} {
        puts "check_frozen: macro $name removed"
        incr failures
    } elseif {[dict get $eco_macros $name] ne $place} {
        puts "check_frozen: macro $name moved from {$place} to {[dict get $eco_macros $name]}"
        incr failures
    }
}
dict for {name place} $eco_macros {
    if {![dict exists $start_macros $name]} {
        puts "check_frozen: macro $name added"
        incr failures
    }
}
puts "check_frozen: [dict size $start_macros] macros compared"

# Compare the supply wiring shape by shape
# A shape counts once for each time that it occurs, so that a duplicated shape is found too.
set start_shapes [supply_shapes $start_block]
set eco_shapes [supply_shapes $eco_block]
if {[llength $start_shapes] == 0} {
    utl::error FLW 122 "The start database holds no power or ground special wiring."
}
set count [dict create]
foreach shape $start_shapes {
    dict incr count $shape
}
foreach shape $eco_shapes {
    dict incr count $shape -1
}
set missing {}
set extra {}
dict for {shape balance} $count {
    if {$balance > 0} {
        lappend missing $shape
    } elseif {$balance < 0} {
        lappend extra $shape
    }
}
foreach {label shapes} [list missing $missing added $extra] {
    foreach shape [lrange [lsort $shapes] 0 9] {
        puts "check_frozen: supply shape $label: $shape"
    }
    if {[llength $shapes] > 10} {
        puts "check_frozen: [expr {[llength $shapes] - 10}] more supply shapes $label"
    }
}
incr failures [expr {[llength $missing] + [llength $extra]}]
puts "check_frozen: [llength $start_shapes] supply shapes in the start database,\
    [llength $eco_shapes] in the ECO database"

if {$failures > 0} {
    utl::error FLW 123 "check_frozen: FAIL on $failures items against $start_file."
}
puts "check_frozen: PASS, macros and supply wiring as in $start_file"
