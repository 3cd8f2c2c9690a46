# Long nets and nets across the center pair

source flow/lookup.tcl
set_thread_count 4
set report_file $::env(REPORT_FILE)
set span_limit 1000.0

# Read the placed or routed database, the units of the flops, and the procedures that name units and
# follow buffers
source flow/units.tcl
read_design 90

# Write unit counts as "unit count, unit count"
proc count_text {counts} {
    return [join [lmap {unit count} $counts {string cat $unit " " $count}] ", "]
}

# Count the units of a net's loads, looking through buffers and inverters
proc final_loads {net} {
    set units [dict create]
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set inst [$iterm getInst]
            set output [expr {[is_buffer $inst] ? [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] : "NULL"}]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            } else {
                dict incr units [unit_of [plain_name $inst]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                dict incr units port
            }
        }
    }
    return [lsort -stride 2 -index 1 -integer -decreasing $units]
}

# Stop on a database that is not placed
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    utl::error FLW 93 "$unplaced instances of $design_input are not placed."
}

# Find the center pair
set pair {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [macro_slot [$inst getName]] in {u_bank[4] u_bank[5] u_bank[6] u_bank[7]}} {
        dict set pair [macro_slot [$inst getName]] [$inst getBBox]
    }
}
if {[dict size $pair] != 4} {
    utl::error FLW 94 "Center pair macros not found, only [dict keys $pair]."
}
set pair_lx [expr {min([[dict get $pair u_bank\[4\]] xMin], [[dict get $pair u_bank\[6\]] xMin]) / $dbu}]
set pair_ux [expr {max([[dict get $pair u_bank\[5\]] xMax], [[dict get $pair u_bank\[7\]] xMax]) / $dbu}]
set pair_middle [expr {[[dict get $pair u_bank\[4\]] yMin] / $dbu}]
puts [format "Center pair x %.2f to %.2f um, middle at y %.2f um" $pair_lx $pair_ux $pair_middle]

# Measure every signal net
# A net with a clock pin among its loads is a clock net, since the tree is not yet built on a
# placed database and its nets are still typed as signals there.
set long_nets {}
set crossing_nets {}
set signal_nets 0
set clock_nets 0
set boxed_pins 0
set count 0
foreach net [$block getNets] {
    if {[incr count] % 20000 == 0} {
        puts "Measured $count nets"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        incr clock_nets [expr {[$net getSigType] eq "CLOCK"}]
        continue
    }
    set xs {}
    set ys {}
    set driver ""
    set loads {}
    set clock 0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            incr boxed_pins
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver [list [plain_name $inst] [[$inst getMaster] getName]]
        } else {
            if {[$mterm getSigType] eq "CLOCK"} {
                set clock 1
            }
            lappend loads [unit_of [plain_name $inst]]
        }
    }
    if {$clock} {
        incr clock_nets
        continue
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [list "port [plain_name $bterm]" port]
        } else {
            lappend loads port
        }
    }
    if {[llength $xs] < 2} continue
    incr signal_nets
    if {$driver eq ""} {
        set driver {(none) -}
    }
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set driver_name [lindex $driver 0]
    if {$driver_name eq "(none)"} {
        set driver_unit "(none)"
    } elseif {[string match "port *" $driver_name]} {
        set driver_unit port
    } else {
        set driver_unit [unit_of $driver_name]
    }
    set load_units [dict create]
    foreach unit $loads {
        dict incr load_units $unit
    }
    set load_units [lsort -stride 2 -index 1 -integer -decreasing $load_units]
    set record [list [plain_name $net] $driver_name [lindex $driver 1] $driver_unit [llength $loads] $width $height \
        $load_units $net]

    # Keep the nets longer than the limit
    if {$width > $span_limit || $height > $span_limit} {
        lappend long_nets $record
    }

    # Keep the nets with pins north and south of the pair's middle, within its columns
    set north 0
    set south 0
    foreach x $xs y $ys {
        if {$x / $dbu >= $pair_lx && $x / $dbu <= $pair_ux} {
            if {$y / $dbu > $pair_middle} {
                set north 1
            } elseif {$y / $dbu < $pair_middle} {
                set south 1
            }
        }
    }
    if {$north && $south} {
        lappend crossing_nets $record
    }
}
if {$signal_nets == 0} {
    utl::error FLW 95 "No signal net with two pins or more in $design_input."
}
puts "Measured $signal_nets signal nets, left out $clock_nets clock nets"
puts "Placed $boxed_pins pins without shapes at the center of their instance"

# Trace the kept nets through buffers to their source and final loads
proc traced {record} {
    set net [lindex $record 8]
    set source [source_of $net]
    set source_unit [expr {[string match "port *" $source] ? "port" : [unit_of $source]}]
    return [lreplace $record 8 8 $source $source_unit [final_loads $net]]
}
set long_nets [lmap record $long_nets {traced $record}]
set crossing_nets [lmap record $crossing_nets {traced $record}]
puts "Traced [llength $long_nets] long nets and [llength $crossing_nets] crossing nets through buffers"

# Write one net
proc net_line {record} {
    global span_limit
    lassign $record name driver master unit fanout width height load_units source source_unit final_units
    set over [lindex {- width height both} [expr {($width > $span_limit) + 2 * ($height > $span_limit)}]]
    set source [expr {$source eq $driver ? "same" : "$source_unit ($source)"}]
    return [format "%-40s %7.1f %7.1f %-6s %6d  %-16s %-52s %-48s %-40s %s" $name $width $height $over $fanout \
        $unit "$driver ($master)" $source [count_text $load_units] [count_text $final_units]]
}
set header [format "%-40s %7s %7s %-6s %6s  %-16s %-52s %-48s %-40s %s" Net Width Height Over Fanout \
    "Driver unit" "Driver (master)" "Source unit, through buffers" "Load units" "Load units, through buffers"]

# Count nets by the unit in one field of their records
proc unit_counts {records field} {
    set counts [dict create]
    foreach record $records {
        dict incr counts [lindex $record $field]
    }
    return [lsort -stride 2 -index 1 -integer -decreasing $counts]
}

proc span {record} {
    return [expr {max([lindex $record 5], [lindex $record 6])}]
}

proc by_span {records} {
    return [lsort -real -decreasing -command {apply {{a b} {
        expr {[span $a] < [span $b] ? -1 : [span $a] > [span $b] ? 1 : 0}}}} $records]
}

# Write the summary to the log and the report, and the full lists to the report only
set report [open $report_file w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}

proc say_counts {title records} {
    say $title
    say [format "  %-24s %6s   %-24s %6s" "Driver unit" Nets "Source unit" Nets]
    set drivers [unit_counts $records 3]
    set sources [unit_counts $records 9]
    for {set i 0} {$i < max([llength $drivers], [llength $sources])} {incr i 2} {
        say [format "  %-24s %6s   %-24s %6s" [lindex $drivers $i] [lindex $drivers $i+1] \
            [lindex $sources $i] [lindex $sources $i+1]]
    }
}

set long_nets [by_span $long_nets]
set crossing_nets [by_span $crossing_nets]
set wide 0
set tall 0
foreach record $long_nets {
    incr wide [expr {[lindex $record 5] > $span_limit}]
    incr tall [expr {[lindex $record 6] > $span_limit}]
}
say "# Generated by flow/long_nets.tcl from $design_input"
say ""
say [format "Signal nets whose pins span more than %.0f um: %d of %d (%d in width, %d in height)" \
    $span_limit [llength $long_nets] $signal_nets $wide $tall]
say "Clock, power and ground nets are left out ($clock_nets clock nets). Spans are in um, between pin centers,"
say "and $boxed_pins pins without shapes stand at the center of their instance."
say "A unit is the hierarchical prefix of an instance name. Gates named by synthesis (_N_) have none and"
say "count as (gate), and cells added by the flow as (inserted). The source is the first cell or port"
say "ahead of the driver that is not a buffer or inverter."
say ""
say_counts "Long nets" $long_nets
say ""
say "The 20 longest nets"
say $header
foreach record [lrange $long_nets 0 19] {
    say [net_line $record]
}
say ""
say [format "Nets with pins north and south of the center pair's middle (y %.2f um), within x %.2f to %.2f um: %d" \
    $pair_middle $pair_lx $pair_ux [llength $crossing_nets]]
say_counts "Crossing nets" $crossing_nets

# List every long net, then the crossing nets by driver unit
puts $report ""
puts $report "Every long net, longest first"
puts $report $header
foreach record $long_nets {
    puts $report [net_line $record]
}
foreach {unit count} [unit_counts $crossing_nets 3] {
    puts $report ""
    puts $report "Crossing nets with a driver in $unit: $count"
    puts $report $header
    foreach record $crossing_nets {
        if {[lindex $record 3] eq $unit} {
            puts $report [net_line $record]
        }
    }
}
close $report
puts "Wrote $report_file"
