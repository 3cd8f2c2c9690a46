# Hold cells by path: where each hold cell of a routed database starts and ends
# The hold repair names its cells hold<n>. Each is followed back through buffers, inverters and delay
# cells to the cell or port that launches its path, and forward through them, and through logic, to
# the endpoints that it delays: flop data, scan and reset pins, clock gate enables, macro pins and
# output ports. The report counts the cells by endpoint pin and unit, by launching kind and unit, and
# by the pair of units. With HOLD_CORNER set, it also extracts the routing at that corner as sign-off
# extracts it (flow/extract.tcl, as the clock report does) and reports the clock skew between each
# cell's launching flop and its endpoint's clock pin. The script
# stops on a database without hold cells and on an endpoint pin that it cannot sort, so that a
# missing or changed input never gives an empty table.

set report_file $::env(REPORT_FILE)
# Nets searched forward through logic from one hold cell before the search stops
set search_limit 400

# Read one corner's libraries ahead of the database when the skew is asked for
set timed [expr {[info exists ::env(HOLD_CORNER)] && $::env(HOLD_CORNER) ne ""}]
if {$timed} {
    source flow/settings.tcl
    set corner $::env(HOLD_CORNER)
    if {![info exists corner_libs($corner)]} {
        utl::error FLW 138 "Unknown corner $corner."
    }
    define_corners $corner
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}

# Read the routed database, the units of the flops, and the procedures that name units and follow
# buffers
source flow/units.tcl
read_design 130

# Time it with the functional constraints and the routing extracted at the corner
if {$timed} {
    set ::clock_tree_built 1
    read_sdc $flow_sdc
    source $platform_dir/setRC.tcl
    source flow/extract.tcl
    set spef_file [file rootname $report_file]_$corner.spef
    extract_corner $corner $spef_file
    read_spef $spef_file
    puts "Parasitics extracted from the routing into $spef_file"
}

# Latest rising arrival at the clock pin of a flop or clock gate, in ns, as the clock report reads it
proc clock_arrival {inst} {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 140 "Clock pin of [$inst getName] not found in the timing graph."
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        utl::error FLW 141 "Clock pin of [$inst getName] has no arrival ($arrival)."
    }
    return $arrival
}

# Sort a cell by its master: flop, clock gate, macro, buffer (buffers, inverters, delay cells) or logic
proc cell_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    } elseif {[regexp {^sg13g2_s?df} $name]} {
        return flop
    } elseif {[regexp {^sg13g2_s?lgcp} $name]} {
        return clock_gate
    } elseif {[is_buffer $inst]} {
        return buffer
    }
    return logic
}

# Name an endpoint pin by its kind, such as "flop D" or "macro A_DIN"
proc endpoint_pin {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set kind [cell_kind $inst]
    switch $kind {
        flop {
            if {$pin ni {D SCD SCE RESET_B}} {
                utl::error FLW 131 "Unsorted flop pin $pin of [plain_name $inst]."
            }
            return "flop $pin"
        }
        clock_gate {
            if {$pin ni {GATE SCE}} {
                utl::error FLW 132 "Unsorted clock gate pin $pin of [plain_name $inst]."
            }
            return "clock_gate $pin"
        }
        macro {
            regsub {\[\d+\]$} $pin {} base
            return "macro $base"
        }
    }
    utl::error FLW 133 "Pin $pin of [plain_name $inst] ($kind) is no endpoint."
}

# The output pin of a cell, or NULL
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Whether a flop or clock gate is clocked behind a clock gate ("gated") or straight from the tree
# ("free"), found by following its clock pin's net back through buffers and inverters
set clocking_of_net [dict create]
proc clocking_of {inst} {
    global clocking_of_net
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return "-"
    }
    set start [$clock getNet]
    if {[dict exists $clocking_of_net $start]} {
        return [dict get $clocking_of_net $start]
    }
    set net $start
    set result free
    for {set step 0} {$step < 100} {incr step} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} break
        set kind [cell_kind [$driver getInst]]
        if {$kind eq "clock_gate"} {
            set result gated
            break
        }
        if {$kind ne "buffer"} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} break
    }
    dict set clocking_of_net $start $result
    return $result
}

# Find the endpoints behind a net, through buffers and logic, as a dictionary of
# "pin kind|unit" to a count of pins
# The first instance of each group is kept in end_first.
proc endpoints_of {net} {
    global search_limit end_first
    set end_first [dict create]
    set found [dict create]
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0 && [dict size $seen] < $search_limit} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set inst [$iterm getInst]
            set kind [cell_kind $inst]
            if {$kind in {buffer logic}} {
                set output [output_of $inst]
                if {$output ne "NULL"} {
                    lappend pending [$output getNet]
                }
                continue
            }
            set key "[endpoint_pin $iterm]|[unit_of [plain_name $inst]]|[clocking_of $inst]"
            dict incr found $key
            if {![dict exists $end_first $key]} {
                dict set end_first $key $inst
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                dict incr found "port output|port|-"
            }
        }
    }
    if {[llength $pending] > 0} {
        dict incr found "(search stopped)|-|-"
    }
    return $found
}

# Sort the launching cell or port of a path by kind and unit
proc launch_of {net} {
    set source [source_of $net]
    if {[string match "port *" $source]} {
        return [list "port input" port - NULL]
    }
    if {$source in {(none) (loop)}} {
        return [list $source - - NULL]
    }
    set inst [$::block findInst [string map {[ \\[ ] \\]} $source]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $source]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 134 "Launching cell $source not found."
    }
    return [list [cell_kind $inst] [unit_of $source] [clocking_of $inst] $inst]
}

# Collect the hold cells
set holds {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend holds $inst
    }
}
if {[llength $holds] == 0} {
    utl::error FLW 135 "No hold cell (hold<n>) in $design_input."
}
puts "Found [llength $holds] hold cells"

# Trace each one
# A cell whose endpoints lie in several groups counts once, under the group of most pins, and the
# report counts such cells apart.
set by_end [dict create]
set by_end_pin [dict create]
set by_end_unit [dict create]
set by_launch [dict create]
set by_clocking [dict create]
set skews [dict create]
set by_pair [dict create]
set by_master [dict create]
set shared 0
set area 0.0
foreach inst $holds {
    set master [$inst getMaster]
    dict incr by_master [$master getName]
    set area [expr {$area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    set input [$inst findITerm A]
    set output [output_of $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || $output eq "NULL"} {
        utl::error FLW 136 "Hold cell [$inst getName] has an open input or output."
    }
    lassign [launch_of [$input getNet]] launch_kind launch_unit launch_clocking launch_inst
    set ends [endpoints_of [$output getNet]]
    if {[dict size $ends] == 0} {
        utl::error FLW 137 "Hold cell [$inst getName] reaches no endpoint."
    }
    if {[dict size $ends] > 1} {
        incr shared
    }
    set ends [lsort -stride 2 -index 1 -integer -decreasing $ends]
    lassign [split [lindex $ends 0] |] end_pin end_unit end_clocking
    dict incr by_end "$end_pin|$end_unit"
    dict incr by_end_pin $end_pin
    dict incr by_end_unit $end_unit
    dict incr by_launch "$launch_kind|$launch_unit"
    dict incr by_pair "$launch_unit|$end_unit|$end_pin"
    set group "$launch_kind, $launch_clocking|[lindex $end_pin 0], $end_clocking"
    dict incr by_clocking $group
    if {$timed && $launch_kind eq "flop" && [lindex $end_pin 0] in {flop clock_gate}} {
        set end_inst [dict get $end_first [lindex $ends 0]]
        dict lappend skews $group [expr {[clock_arrival $end_inst] - [clock_arrival $launch_inst]}]
    }
}

# Write the report
set report [open $report_file w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}
proc table {title heads counts} {
    say ""
    say $title
    say [format "  %-28s %-24s %-18s %6s" {*}$heads Cells]
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        set fields [split $key |]
        while {[llength $fields] < 3} {
            lappend fields ""
        }
        say [format "  %-28s %-24s %-18s %6d" {*}$fields $count]
    }
}
say "# Generated by flow/hold_cells.tcl from $design_input"
say ""
say [format "Hold cells: %d, %.1f um2 (%s)" [llength $holds] $area \
    [join [lmap {name count} $by_master {string cat $name " " $count}] ", "]]
say "Each cell is counted under the endpoint group with most pins behind it; $shared cells reach"
say "endpoints in more than one group. Endpoints are searched through buffers and logic, up to"
say "$search_limit nets a cell."
table "By endpoint pin" {"Endpoint pin" "" ""} $by_end_pin
table "By endpoint unit" {"Endpoint unit" "" ""} $by_end_unit
table "By endpoint pin and unit" {"Endpoint pin" "Endpoint unit" ""} $by_end
table "By launching cell and unit (through buffers)" {"Launching kind" "Launching unit" ""} $by_launch
table "By clocking of the launching cell and the endpoint (gated: behind a clock gate; free: straight from the tree)" \
    {"Launching cell, clocking" "Endpoint, clocking" ""} $by_clocking
if {$timed} {
    say ""
    say "Clock skew at the $corner corner, endpoint clock pin minus launching clock pin (latest rising"
    say "arrivals, ns), for the cells between flops and clock gates; a positive skew eats hold margin"
    say [format "  %-28s %-24s %6s %8s %8s %8s %9s" "Launching cell, clocking" "Endpoint, clocking" Cells Mean Least Most "Positive"]
    foreach {group values} $skews {
        set values [lsort -real $values]
        set sum 0.0
        set positive 0
        foreach value $values {
            set sum [expr {$sum + $value}]
            incr positive [expr {$value > 0}]
        }
        lassign [split $group |] from to
        say [format "  %-28s %-24s %6d %8.3f %8.3f %8.3f %9d" $from $to [llength $values] \
            [expr {$sum / [llength $values]}] [lindex $values 0] [lindex $values end] $positive]
    }
}
table "By launching unit, endpoint unit and pin" {"Launching unit" "Endpoint unit" "Endpoint pin"} $by_pair
close $report
