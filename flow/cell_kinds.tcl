# Cells and area by kind

read_db $::env(DESIGN_INPUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sort each instance by its master's name, and a buffer or inverter on a clock net as a tree cell
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
set kinds {macro flop clock_gate clock_tree tie buffer inverter delay tap_fill logic}
foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[regexp {^sg13g2_s?df} $name]} {
        set kind flop
    } elseif {[regexp {^sg13g2_s?lgcp} $name]} {
        set kind clock_gate
    } elseif {[regexp {^sg13g2_(buf|inv)} $name] && [drives_clock $inst]} {
        set kind clock_tree
    } elseif {[regexp {^sg13g2_tie} $name]} {
        set kind tie
    } elseif {[regexp {^sg13g2_buf} $name]} {
        set kind buffer
    } elseif {[regexp {^sg13g2_inv} $name]} {
        set kind inverter
    } elseif {[regexp {^sg13g2_dlygate} $name]} {
        set kind delay
    } elseif {[regexp {^sg13g2_(fill|decap|antenna)} $name] || [$master getType] eq "CORE_WELLTAP"} {
        set kind tap_fill
    } else {
        set kind logic
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}

# Write the table
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-12s %8s %14s" kind cells area_um2]
set total_count 0
set total_area 0.0
foreach kind $kinds {
    puts $report [format "%-12s %8d %14.1f" $kind $count($kind) $area($kind)]
    incr total_count $count($kind)
    set total_area [expr {$total_area + $area($kind)}]
}
puts $report [format "%-12s %8d %14.1f" total $total_count $total_area]
close $report
puts "Wrote $::env(REPORT_FILE)"
