# Floorplan and scan targets

source flow/settings.tcl
source flow/lookup.tcl
set passed 0
set failed 0

# Record one check
proc check {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# Utilization at the floorplan, before any repair cell
# Tie cells come from tie repair, one beside each load, so they are left out as repair cells are.
set floorplan_db [odb::read_db [odb::dbDatabase_create] $::env(FLOORPLAN_DB)]
set block [[$floorplan_db getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} continue
    set used [expr {$used + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set utilization [expr {100.0 * $used / $core_area}]

# Report the utilization on release 1.0's core
# The outline was sized at 48% for the release 1.0 netlist and is the chip's slot for the block. Release 1.1
# takes logic out, so its utilization falls below that band on the same core, and the area freed is left to
# routing. It may not rise above the band that the outline was sized for.
check utilization [expr {$utilization <= 49.0}] \
    [format "%.2f%% of %.0f um2 on the release 1.0 core, at most 49%%" $utilization $core_area]

# Outline of the placed design
read_db $::env(DESIGN_INPUT)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]
set aspect [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
check outline [expr {abs($aspect - 1.6) < 0.01}] \
    [format "core %.2f x %.2f um, %.3f:1 with the long edges north and south" \
        [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $aspect]

# Hold the outline to release 1.0's
set frozen_die {0.0 0.0 2738.40 1723.68}
set frozen_core {10.08 11.34 2728.32 1712.34}
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $dbu}}]
set core_box [list $core_lx $core_ly $core_ux $core_uy]
set same_outline 1
foreach value [concat $die_box $core_box] frozen [concat $frozen_die $frozen_core] {
    if {abs($value - $frozen) > 0.005} {
        set same_outline 0
    }
}
check "release 1.0 outline" $same_outline \
    [format "die %s um and core %s um against die %s and core %s" [lmap value $die_box {format %.2f $value}] \
        [lmap value $core_box {format %.2f $value}] $frozen_die $frozen_core]

# Macro slots, orientations and positions
set boxes [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set slot [macro_slot [$inst getName]]
    set box [$inst getBBox]
    dict set boxes $slot [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
set expected {u_line[0] u_line[1] u_bank[0] u_bank[1] u_bank[2] u_bank[3] u_bank[4] u_bank[5]
    u_bank[6] u_bank[7]}
check macro_count [expr {[lsort [dict keys $boxes]] eq [lsort $expected]}] \
    "[dict size $boxes] macros in slots [lsort [dict keys $boxes]]"
if {[lsort [dict keys $boxes]] ne [lsort $expected]} {
    puts "$passed passed, $failed failed"
    exit 1
}

# Pins face south on R0 and north on MX, since the LEF puts every pin on the bottom edge
set faces {u_line[0] R0 u_bank[0] R0 u_bank[1] R0 u_line[1] MX u_bank[2] MX u_bank[3] MX
    u_bank[4] MX u_bank[5] MX u_bank[6] R0 u_bank[7] R0}
foreach {slot orientation} $faces {
    lassign [dict get $boxes $slot] lx ly ux uy placed_orientation status
    check "orientation $slot" [expr {$placed_orientation eq $orientation && $status in {FIRM LOCKED}}] \
        "$placed_orientation, $status"
}

# Rows flush with the core edges, line buffers at the west end, gaps of 100 um or more
foreach {row slots edge} {north {u_line[0] u_bank[0] u_bank[1]} top south {u_line[1] u_bank[2] u_bank[3]} bottom} {
    set flush 1
    set gaps {}
    set previous_ux $core_lx
    foreach slot $slots {
        lassign [dict get $boxes $slot] lx ly ux uy
        if {($edge eq "top" && abs($uy - $core_uy) > 0.01) || ($edge eq "bottom" && abs($ly - $core_ly) > 0.01)} {
            set flush 0
        }
        lappend gaps [expr {$lx - $previous_ux}]
        set previous_ux $ux
    }
    lappend gaps [expr {$core_ux - $previous_ux}]
    set wide [lsort -real -decreasing $gaps]
    check "$row row" [expr {$flush && abs([lindex $gaps 0]) < 0.01 && [lindex $wide 1] >= 100.0}] \
        [format "flush %d, gaps %s um" $flush [lmap gap $gaps {format %.1f $gap}]]
}

# Center pair back to back across its seam, in the east half, columns 100 um or more apart
lassign [dict get $boxes u_bank\[4\]] b4_lx b4_ly b4_ux b4_uy
lassign [dict get $boxes u_bank\[5\]] b5_lx b5_ly b5_ux b5_uy
lassign [dict get $boxes u_bank\[6\]] b6_lx b6_ly b6_ux b6_uy
lassign [dict get $boxes u_bank\[7\]] b7_lx b7_ly b7_ux b7_uy
set back_to_back [expr {abs($b4_ly - $b6_uy - $center_pair_seam) < 0.01 &&
    abs($b5_ly - $b7_uy - $center_pair_seam) < 0.01 &&
    abs($b4_ly - $b5_ly) < 0.01 && abs($b4_lx - $b6_lx) < 0.01 && abs($b5_lx - $b7_lx) < 0.01}]
set column_gap [expr {$b5_lx - $b4_ux}]
check "center pair" [expr {$back_to_back && $column_gap >= 100.0 &&
    ($b4_lx + $b5_ux) / 2 > ($core_lx + $core_ux) / 2}] \
    [format "back to back %d, column gap %.1f um, center at x %.1f um" $back_to_back $column_gap \
        [expr {($b4_lx + $b5_ux) / 2}]]

# Macros inside the core, apart from each other
set offenders {}
set slots [dict keys $boxes]
foreach slot $slots {
    lassign [dict get $boxes $slot] lx ly ux uy
    if {$lx < $core_lx - 0.01 || $ly < $core_ly - 0.01 || $ux > $core_ux + 0.01 || $uy > $core_uy + 0.01} {
        lappend offenders "$slot outside"
    }
    foreach other $slots {
        if {$other eq $slot} continue
        lassign [dict get $boxes $other] olx oly oux ouy
        if {$lx < $oux - 0.01 && $olx < $ux - 0.01 && $ly < $ouy - 0.01 && $oly < $uy - 0.01} {
            lappend offenders "$slot over $other"
        }
    }
}
check "macro overlap" [expr {[llength $offenders] == 0}] "outside the core or overlapping: $offenders"

# Keep-outs around the macros, as rows cut back from each macro by the halo
set intruders 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict for {slot macro} $boxes {
        lassign $macro lx ly ux uy
        if {[$box xMin] / $dbu < $ux + $macro_halo - 0.5 && [$box xMax] / $dbu > $lx - $macro_halo + 0.5 &&
            [$box yMin] / $dbu < $uy && [$box yMax] / $dbu > $ly} {
            incr intruders
        }
    }
}
check "macro keep-out" [expr {$intruders == 0}] \
    [format "%d rows within %.1f um of a macro" $intruders $macro_halo]

# Macro read data registered within 100 um of the macro pins
set farthest 0.0
set far_flop ""
set read_flops 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] ne "D"} continue
            lassign [$load getAvgXY] found flop_x flop_y
            set distance [expr {(abs($flop_x - $pin_x) + abs($flop_y - $pin_y)) / $dbu}]
            incr read_flops
            if {$distance > $farthest} {
                set farthest $distance
                set far_flop [[$load getInst] getName]
            }
        }
    }
}
check "macro read flops" [expr {$read_flops > 0 && $farthest <= 100.0}] \
    [format "%d flops on macro outputs, farthest %.1f um from its pin (%s)" $read_flops $farthest $far_flop]

# Pin sides
set die_ux [expr {[$die xMax] / $dbu}]
set die_uy [expr {[$die yMax] / $dbu}]
lassign [dict get $boxes u_line\[1\]] line_lx line_ly line_ux
lassign [dict get $boxes u_bank\[2\]] bank_lx
set wrong {}
set pin_count 0
foreach {side patterns} $pin_sides {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match} continue
        incr pin_count
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
        set in_gap [expr {$x > $line_ux && $x < $bank_lx}]
        switch $side {
            west { set ok [expr {[$box xMin] == [$die xMin]}] }
            east { set ok [expr {[$box xMax] == [$die xMax]}] }
            south { set ok [expr {[$box yMin] == [$die yMin] && $in_gap}] }
            north { set ok [expr {[$box yMax] == [$die yMax] && $in_gap}] }
        }
        if {!$ok} {
            lappend wrong $name
        }
    }
}
set signal_pins [llength [lsearch -all -not -inline -regexp [lmap term [$block getBTerms] {$term getSigType}] {POWER|GROUND}]]
check "pin sides" [expr {[llength $wrong] == 0 && $pin_count == $signal_pins}] \
    "$pin_count of $signal_pins signal pins on their sides, misplaced: [lrange $wrong 0 9]"

# Layers: signals up to Metal5, supply on Metal5 and TopMetal1 only, nothing on TopMetal2
set signal_top [lindex [split $signal_layers -] end]
set top_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend top_layers [[$box getTechLayer] getName]
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend top_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set top_layers [lsort -unique $top_layers]
check "routing layers" [expr {$signal_top eq "Metal5" && "TopMetal2" ni $top_layers}] \
    "signals up to $signal_top, pin and grid layers $top_layers"

# Scan chains
check "scan chains declared" [expr {$scan_chain_count == 8 && [llength $scan_chain_clocks] == 8 &&
    [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in*}]] == 8 &&
    [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_out*}]] == 8}] \
    "$scan_chain_count chains, clocks $scan_chain_clocks"

# Find the scan input or scan_out port that a net reaches through buffers
proc scan_successor {net} {
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                return [list flop $inst]
            }
            if {$pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return {}
}

# Trace each chain from scan_in to scan_out
set first_stages {}
foreach port {core_rst_n cfg_rst_n} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            lappend first_stages [$iterm getInst]
        }
    }
}
set total 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set length 0
    set last ""
    set end ""
    while {$net ne "NULL" && $length <= 100000} {
        lassign [scan_successor $net] kind object
        if {$kind ne "flop"} {
            set end $object
            break
        }
        lappend clocks [clock_port [[$object findITerm CLK] getNet]]
        incr length
        set last $object
        set net [[$object findITerm Q] getNet]
    }
    set clocks [lsort -unique $clocks]
    incr total $length
    check "scan chain $chain" [expr {$length > 0 && $end eq "scan_out\[$chain\]" &&
        $clocks eq [list [lindex $scan_chain_clocks $chain]] && $last ni $first_stages}] \
        "$length flops on $clocks, ends at '$end'"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
check "scan coverage" [expr {$total == $scan_flops}] "$total of $scan_flops scan flops on the chains"

puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
