# Clock balance on the extracted routing
#
# Sourced by eco/round.tcl in the base's repair stage (ECO_CLOCK_BALANCE=1), once the incremental global
# route is open and before any repair, with sign-off's parasitics of the routed database read at both
# corners. The tree step (flow/cts.tcl) hangs the macros, delays the gates and the leaves on placement
# estimates, and on run 33's layout those missed the extraction by up to 0.47 ns on one branch: the
# estimate draws straight wires where the routes go round the central macro pairs (one tree wire there
# was 0.17 ns on the estimate and 0.35 ns extracted), and it overstates the undetoured clock wires. Two
# branches then failed flow/clock_report.tcl: the disk_* port registers arrived +0.342 ns from the mean
# of all flops at the slow corner (limit 0.300 ns), and the macro clocks of banks 2 and 6 came after
# their read data flops (bank 2 by 0.159 ns at the slow corner, bank 6 by 0.093 ns at the fast corner).
#
# This step reads both of those checks on the extracted routing at both corners. A macro whose clock
# leads its earliest read data flop by less than balance_lead_trigger at either corner, and a port
# register's branch whose registers stand further than balance_port_trigger from the mean at either
# corner, has the input of its branch moved to another net of the free-running tree. The branch's input
# is the macro's own tap buffer, or for a port register the first cell that its clock climbs to on the
# free-running tree, above any of the tree step's delay chains that serve it alone.
#
# The new net is chosen on the arrivals at its pin nearest the branch input, which include the
# extracted wire up to that pin, plus an allowance of balance_wire_delay for the new wire's length. Run
# 34's first trial, on run 33's routing, read the driver's output instead: bank 7's tap moved to a net whose
# driver stood north of the center pair and whose nearest pin, south of it, arrived 0.33 ns later, and
# the macro clock came 1 ps after its read data flops. A macro needs a lead of balance_lead_target at
# both corners, and takes a net at most balance_lead_window earlier than that at the slow corner where
# one allows, since an early macro clock shortens the paths into the macro. A port branch needs every
# register within balance_port_target of the mean at both corners. Among the nets that qualify, have
# room for one more load under the kit's fanout limit of 8 and whose nearest pin joins the branch input
# by a box clear of every macro, the nearest wins, looked for first within the nearest of
# balance_reaches (um) and then further; a macro takes a net outside its window only when none within
# 600 um fits, and then the least early within 600 um. The moved nets lose their wires, and the round
# routes them again with its own changes.

set balance_lead_trigger 0.10
set balance_lead_target 0.20
set balance_lead_window 0.30
set balance_reaches {150 300 600}
# An allowance for the new wire, in ns per um at each corner: on run 33's tree, a 310 um stage drawn
# straight took about 0.05 ns more than the buffer alone at the slow corner.
set balance_wire_delay {slow 0.15e-3 fast 0.08e-3}
set balance_port_trigger 0.20
set balance_port_target 0.12
set balance_clock core_clk
set balance_scenes {slow fast}

# Return the latest rising arrival at an STA pin at one corner, in ns
proc scene_arrival {pin scene} {
    utl::redirectStringBegin
    report_arrival -scene $scene -digits 4 $pin
    set text [utl::redirectStringEnd]
    if {![regexp {\(\S+ \^\) r \S+:(-?[0-9.]+)} $text -> value]} {
        utl::error FLW 120 "No rising clock arrival at [get_full_name $pin] at the $scene corner."
    }
    return $value
}

# Return the arrivals of a database pin at each corner, as a dict
proc pin_arrivals {iterm} {
    global balance_scenes
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 121 "The timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
    }
    set arrivals [dict create]
    foreach scene $balance_scenes {
        dict set arrivals $scene [scene_arrival $pin $scene]
    }
    return $arrivals
}

# Return a driver's arrival at one corner with the allowance for a new wire of distance um
proc wire_arrival {arrivals scene distance} {
    global balance_wire_delay
    return [expr {[dict get $arrivals $scene] + $distance * [dict get $balance_wire_delay $scene]}]
}

# Return the driving pin of a net, or NULL
proc balance_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Return the clock input pin of a flop, clock gate or buffer
proc balance_clock_input {inst} {
    foreach name {CLK A} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    utl::error FLW 122 "[$inst getName] has no clock input."
}

# Return the number of loads on a net
proc balance_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Return the nets of the free-running tree of a clock, below its port through buffers only, as a dict
proc balance_free_nets {clock} {
    global block
    set root [[$block findBTerm $clock] getNet]
    set nets [dict create [$root getName] $root]
    set front [list $root]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && ![dict exists $nets [$output getName]]} {
                    dict set nets [$output getName] $output
                    lappend next $output
                }
            }
        }
        set front $next
    }
    return $nets
}

# Return the names of the nets below a buffer's output, through buffers only
proc balance_nets_below {inst} {
    set below [dict create]
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return $below
    }
    set front [list [$output getNet]]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            dict set below [$net getName] 1
            foreach load [$net getITerms] {
                set load_inst [$load getInst]
                if {![$load isInputSignal] || ![string match sg13g2_buf_* [[$load_inst getMaster] getName]]} continue
                set load_net [[$load_inst findITerm X] getNet]
                if {$load_net ne "NULL"} {
                    lappend next $load_net
                }
            }
        }
        set front $next
    }
    return $below
}

# Return the input cell of a register's branch: the first cell on its clock's climb whose input sits on
# the free-running tree, above any delay chain of the tree step that serves that cell alone
proc branch_input {inst free} {
    set cell $inst
    set input [balance_clock_input $cell]
    while {![dict exists $free [[$input getNet] getName]]} {
        set driver [balance_driver [$input getNet]]
        if {$driver eq "NULL"} {
            utl::error FLW 123 "The clock of [$inst getName] does not reach the free-running tree."
        }
        set cell [$driver getInst]
        set input [balance_clock_input $cell]
    }
    while {1} {
        set net [$input getNet]
        set driver [balance_driver $net]
        if {$driver eq "NULL" || [balance_loads $net] != 1} break
        set name [[$driver getInst] getName]
        if {![string match clkbuf_balance_* $name] && ![string match clkbuf_leaf_delay_* $name]} break
        set cell [$driver getInst]
        set input [balance_clock_input $cell]
    }
    return $cell
}

# The macros' boxes, drawn in by 2 um so that a cell at a macro's pins stands outside
set ::balance_macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set inset [expr {2 * $dbu}]
    lappend ::balance_macro_boxes [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
        [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
}

# Return 1 when the box between the point x y and the net's nearest pin clears every macro, so that the
# new wire need not go round one
proc balance_clear {net x y} {
    set nearest {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $px $py]
        }
    }
    lassign $nearest distance px py
    set x_min [expr {min($x, $px)}]
    set x_max [expr {max($x, $px)}]
    set y_min [expr {min($y, $py)}]
    set y_max [expr {max($y, $py)}]
    foreach box $::balance_macro_boxes {
        lassign $box bx_min by_min bx_max by_max
        if {$x_min < $bx_max && $x_max > $bx_min && $y_min < $by_max && $y_max > $by_min} {
            return 0
        }
    }
    return 1
}

# Return the pin of a net nearest the point x y and its distance in um
proc balance_nearest {net x y} {
    global dbu
    set best {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found px py
        set distance [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $iterm $distance]
        }
    }
    return $best
}

# Return the candidate nets for a branch input: {net arrivals distance} for each net of the free-running tree
# with a buffer driver and room for one more load, whose box with the input clears every macro, and
# which is neither below the input nor a macro's tap
proc balance_candidates {inst free} {
    set below [dict create]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set below [balance_nets_below $inst]
    }
    lassign [$inst getLocation] x y
    set current [[balance_clock_input $inst] getNet]
    set candidates {}
    dict for {name net} $free {
        if {$net eq $current || [dict exists $below $name]} continue
        set driver [balance_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        if {[balance_loads $net] >= 8} continue
        set macro_tap 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro_tap 1
            }
        }
        if {$macro_tap || ![balance_clear $net $x $y]} continue
        lassign [balance_nearest $net $x $y] nearest distance
        set key "[[$nearest getInst] getName]/[[$nearest getMTerm] getName]"
        if {![info exists ::balance_pin_arrivals($key)]} {
            set ::balance_pin_arrivals($key) [pin_arrivals $nearest]
        }
        lappend candidates [list $net $::balance_pin_arrivals($key) $distance]
    }
    return $candidates
}

# Move a branch input to another net
proc balance_move {inst net report text} {
    set input [balance_clock_input $inst]
    set old [[$input getNet] getName]
    $input disconnect
    $input connect $net
    puts $report [format "%s: %s moved from %s to %s" $text [$inst getName] $old [$net getName]]
    puts [format "clock balance: %s: %s moved from %s to %s" $text [$inst getName] $old [$net getName]]
}

set balance_report [open $stage_dir/clock_balance.rpt w]
puts $balance_report "# Generated by flow/clock_balance.tcl in eco/round.tcl on $design_input,\
    on sign-off's parasitics at the slow and fast corners"
set balance_free [balance_free_nets $balance_clock]
set balance_moves 0

# Mean arrival of the clock's flops at each corner, clock gates and macros aside, as flow/clock_report.tcl
foreach scene $balance_scenes {
    set balance_sum($scene) 0.0
}
set balance_count 0
foreach pin [all_registers -clock $balance_clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
    foreach scene $balance_scenes {
        set balance_sum($scene) [expr {$balance_sum($scene) + [scene_arrival $pin $scene]}]
    }
    incr balance_count
}
if {$balance_count == 0} {
    utl::error FLW 124 "No flop of $balance_clock found."
}
foreach scene $balance_scenes {
    set balance_mean($scene) [expr {$balance_sum($scene) / $balance_count}]
    puts $balance_report [format "%s: mean arrival of %d flops at the %s corner %.3f ns" $balance_clock \
        $balance_count $scene $balance_mean($scene)]
}

# Macro clocks against their read data flops
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set clock_pin [$macro findITerm A_CLK]
    set tap_driver [balance_driver [$clock_pin getNet]]
    if {$tap_driver eq "NULL"} {
        utl::error FLW 125 "[$macro getName] has no clock driver."
    }
    set tap [$tap_driver getInst]
    set flops {}
    foreach iterm [$macro getITerms] {
        if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach pin [get_fanout -from [sta::find_pin "[$macro getName]/[[$iterm getMTerm] getName]"] \
                -endpoints_only -flat] {
            set load [sta::sta_to_db_pin $pin]
            if {$load ne "NULL" && [[$load getInst] findITerm CLK] ne "NULL"} {
                lappend flops [$load getInst]
            }
        }
    }
    set flops [lsort -unique $flops]
    if {[llength $flops] == 0} {
        utl::error FLW 126 "No read data flop found for [$macro getName]."
    }
    set macro_arrivals [pin_arrivals $clock_pin]
    set tap_arrivals [pin_arrivals [balance_clock_input $tap]]
    set short 0
    set line [$macro getName]
    foreach scene $balance_scenes {
        set earliest($scene) {}
        foreach flop $flops {
            set arrival [dict get [pin_arrivals [$flop findITerm CLK]] $scene]
            if {$earliest($scene) eq "" || $arrival < $earliest($scene)} {
                set earliest($scene) $arrival
            }
        }
        set lead [expr {$earliest($scene) - [dict get $macro_arrivals $scene]}]
        # The latest arrival at the tap buffer's input that gives the target lead
        set limit($scene) [expr {$earliest($scene) - $balance_lead_target - \
            ([dict get $macro_arrivals $scene] - [dict get $tap_arrivals $scene])}]
        append line [format ", %s: clock %.3f ns, lead %.3f ns" $scene [dict get $macro_arrivals $scene] $lead]
        if {$lead < $balance_lead_trigger} {
            set short 1
        }
    }
    puts $balance_report $line
    if {!$short} continue
    # Nets within the window first, nearest first, then the least early of the rest
    set best {}
    set fitting {}
    foreach candidate [balance_candidates $tap $balance_free] {
        lassign $candidate net arrivals distance
        set fits 1
        foreach scene $balance_scenes {
            if {[wire_arrival $arrivals $scene $distance] > $limit($scene)} {
                set fits 0
            }
        }
        if {$fits} {
            lappend fitting [list {*}$candidate [expr {$limit(slow) - [wire_arrival $arrivals slow $distance]}]]
        }
    }
    foreach reach $balance_reaches {
        foreach candidate $fitting {
            lassign $candidate net arrivals distance early
            if {$distance <= $reach && $early <= $balance_lead_window &&
                    ($best eq "" || $distance < [lindex $best 2])} {
                set best $candidate
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        foreach candidate $fitting {
            if {[lindex $candidate 2] <= [lindex $balance_reaches end] &&
                    ($best eq "" || [lindex $candidate 3] < [lindex $best 3])} {
                set best $candidate
            }
        }
    }
    if {$best eq ""} {
        foreach candidate $fitting {
            if {$best eq "" || [lindex $candidate 2] < [lindex $best 2]} {
                set best $candidate
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 127 "No net of the free-running tree clocks [$macro getName] with a lead of\
            $balance_lead_target ns."
    }
    lassign $best net arrivals distance early
    balance_move $tap $net $balance_report [format "%s (nearest pin at %.3f and %.3f ns, %.0f um away)" \
        [$macro getName] [dict get $arrivals slow] [dict get $arrivals fast] $distance]
    incr balance_moves
}

# Port register branches against the mean
set balance_branches [dict create]
foreach pattern {px_* disk_*} {
    set registers {}
    foreach pin [get_fanout -from [get_ports $pattern -filter "direction==input"] -endpoints_only -flat] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL"} {
            lappend registers [$iterm getInst]
        }
    }
    set outputs [get_ports $pattern -filter "direction==output"]
    if {[llength $outputs] > 0} {
        foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL"} {
                lappend registers [$iterm getInst]
            }
        }
    }
    foreach inst [lsort -unique $registers] {
        if {[$inst findITerm CLK] eq "NULL"} continue
        set head [branch_input $inst $balance_free]
        dict lappend balance_branches [$head getName] $inst
    }
}
dict for {head_name registers} $balance_branches {
    set head [$block findInst $head_name]
    set head_arrivals [pin_arrivals [balance_clock_input $head]]
    # Each register's offset from the mean, less its branch input's arrival, at each corner
    set offsets {}
    set worst 0.0
    foreach inst $registers {
        set arrivals [pin_arrivals [$inst findITerm CLK]]
        set offset [dict create]
        foreach scene $balance_scenes {
            set deviation [expr {[dict get $arrivals $scene] - $balance_mean($scene)}]
            set worst [expr {max($worst, abs($deviation))}]
            dict set offset $scene [expr {$deviation - [dict get $head_arrivals $scene]}]
        }
        lappend offsets $offset
    }
    puts $balance_report [format "%s: %d port registers, worst %.3f ns from the mean" $head_name \
        [llength $registers] $worst]
    if {$worst <= $balance_port_trigger} continue
    # The worst offset from the mean that a new input net gives, at either corner
    set best {}
    set candidates [balance_candidates $head $balance_free]
    foreach reach $balance_reaches {
        foreach candidate $candidates {
            lassign $candidate net arrivals distance
            if {$distance > $reach} continue
            set spread 0.0
            foreach offset $offsets {
                foreach scene $balance_scenes {
                    set spread [expr {max($spread, abs([dict get $offset $scene] + [wire_arrival $arrivals $scene $distance]))}]
                }
            }
            set key [list [expr {$spread > $balance_port_target}] [expr {$spread > $balance_port_target ? \
                $spread : $distance}]]
            if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
                    ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
                set best [list $net $spread $distance]
                set best_key $key
            }
        }
        if {$best ne "" && [lindex $best_key 0] == 0} break
    }
    if {$best eq ""} {
        utl::error FLW 128 "No net of the free-running tree can take the branch of $head_name."
    }
    lassign $best net spread distance
    if {$spread >= $worst} {
        puts $balance_report "$head_name: no net brings the branch nearer the mean; left as it is"
        continue
    }
    balance_move $head $net $balance_report [format "port branch of %d registers (worst %.3f ns from the\
        mean on the new net, %.0f um away)" [llength $registers] $spread $distance]
    incr balance_moves
}
puts $balance_report "$balance_moves branch inputs moved"
close $balance_report
progress "clock balance: $balance_moves branch inputs moved"
