# Clock tree and timing repair

source flow/open.tcl
source flow/lookup.tcl
source flow/clock_arrival.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the macro clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them ahead of their read data flops.
# Their pins are hung on the register tree once it is built instead.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macro_clocks $inst [[$inst findITerm A_CLK] getNet]
    foreach pin {A_CLK B_CLK} {
        [$inst findITerm $pin] disconnect
    }
}

# Split the clock gates by place
# The placer puts a clock gate beside its enable logic and spreads its flops with their data: on run 29's
# placement the 487 gates' flops spanned up to 2,300 um (half-perimeter), and the tree below a gate did
# not follow them, so that one leaf buffer below bank 1's stage 1 gate drove 6 flops over 1,008 um and
# its register clock pins read 195 ps of slew at the typical corner on estimates, against sign-off's
# 150 ps. Each gate's flops are therefore cut in two at the median of the box's longer side, again and
# again, until each group's box spans at most gate_split_reach (half-perimeter). The first group keeps
# the gate, each other group gets a copy of it on the same enable, test enable and clock, and each gate
# stands at the centre of its group's flops. On run 29's placement, 300 um gave 1,187 gates with 7 of a
# single flop, 250 um 1,441 and 400 um 900. A gate's copies load its enable and clock one gate each.
set gate_split_reach 300.0
proc split_flop_group {items reach} {
    set x_min {}
    foreach item $items {
        lassign $item iterm x y
        if {$x_min eq ""} {
            lassign [list $x $x $y $y] x_min x_max y_min y_max
        }
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
    }
    if {[llength $items] < 2 || ($x_max - $x_min) + ($y_max - $y_min) <= $reach} {
        return [list $items]
    }
    set axis [expr {$x_max - $x_min >= $y_max - $y_min ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [split_flop_group [lrange $sorted 0 [expr {$middle - 1}]] $reach] \
        [split_flop_group [lrange $sorted $middle end] $reach]]
}
proc split_gates_by_place {} {
    global block gate_split_reach
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$gate_split_reach * $dbu}]
    set gates {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm GCLK] ne "NULL"} {
            lappend gates $inst
        }
    }
    set copies 0
    set moved 0
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set items {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![$master isSequential] || [[$iterm getInst] findITerm GCLK] ne "NULL"} {
                utl::error FLW 60 "[$gate getName] drives [[$iterm getInst] getName], which is no flop."
            }
            lassign [[$iterm getInst] getLocation] x y
            lappend items [list $iterm $x $y]
        }
        if {[llength $items] == 0} continue
        set index 0
        foreach group [split_flop_group $items $reach] {
            if {$index == 0} {
                set target $gate
            } else {
                set target [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_place$index"]
                foreach iterm [$gate getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        [$target findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                    }
                }
                set group_net [odb::dbNet_create $block "[$net getName]_place$index"]
                $group_net setSigType CLOCK
                [$target findITerm GCLK] connect $group_net
                foreach item $group {
                    set iterm [lindex $item 0]
                    $iterm disconnect
                    $iterm connect $group_net
                }
                incr copies
            }
            set sum_x 0
            set sum_y 0
            foreach item $group {
                set sum_x [expr {$sum_x + [lindex $item 1]}]
                set sum_y [expr {$sum_y + [lindex $item 2]}]
            }
            $target setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $target setPlacementStatus PLACED
            incr moved
            incr index
        }
    }
    puts [format "Clock gates: %d split by place into %d (%d copies), each at the centre of its flops,\
        within %.0f um" [llength $gates] $moved $copies $gate_split_reach]
}
split_gates_by_place
global_connect
detailed_placement
check_placement -verbose

# Build the tree
# The kit's fanout limit of 8 holds on the tree too, so clusters take 8 sinks at most.
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -balance_levels -repair_clock_nets

# Split tree buffers over the fanout limit
# The tree builder can give the root of an H-tree 16 branches (run 37: the roots of u_peak.disk_clk and
# of one copy of the Sobel window gate, with 64 and 57 sinks), which breaks the kit's fanout limit of 8
# on the tree. Each such buffer keeps the half of its loads on one side of the median along its box's
# longer side and stands at their centre, and a copy of it on the same input net takes the other half.
proc split_over_fanout {limit} {
    global block
    set copies 0
    set pending 1
    while {$pending} {
        set pending 0
        foreach inst [$block getInsts] {
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm X]
            set net [$output getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set items {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [[$iterm getInst] getLocation] x y
                lappend items [list $iterm $x $y]
            }
            if {[llength $items] <= $limit} continue

            # Cut the loads at the median of the longer side
            set xs [lmap item $items {lindex $item 1}]
            set ys [lmap item $items {lindex $item 2}]
            set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set axis [expr {$width >= $height ? 1 : 2}]
            set items [lsort -integer -index $axis $items]
            set half [expr {[llength $items] / 2}]
            set kept [lrange $items 0 [expr {$half - 1}]]
            set moved [lrange $items $half end]

            # Hang the second half on a copy beside them
            set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$copies"]
            set copy_net [odb::dbNet_create $block "[$net getName]_split$copies"]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect [[$inst findITerm A] getNet]
            [$copy findITerm X] connect $copy_net
            foreach item $moved {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            foreach target [list $inst $copy] group [list $kept $moved] {
                set sum_x 0
                set sum_y 0
                foreach item $group {
                    set sum_x [expr {$sum_x + [lindex $item 1]}]
                    set sum_y [expr {$sum_y + [lindex $item 2]}]
                }
                $target setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
                $target setPlacementStatus PLACED
            }
            puts "Split [$inst getName]: [llength $items] loads, [llength $moved] to [$copy getName]"
            incr copies
            set pending 1
        }
    }
    puts "Tree buffers over a fanout of $limit: $copies copies added"
}
split_over_fanout $cts_cluster_size

# Size the leaf buffers down
# The tree builder takes sg13g2_buf_16 for nearly every buffer. A leaf buffer drives at most 8 clock pins
# within the cluster diameter, and behind the clock gates the leaves are most of the tree. On run 29's
# placement, leaves of sg13g2_buf_8 took the estimated clock power from 42.0 to 34.2 mW for 34 ps more
# skew, where sg13g2_buf_4 took it to 30.3 mW for 0.24 ns more. A dummy load, whose output is left open,
# counts as a clock pin here.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set resized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set leaf 1
    foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && [string match sg13g2_buf_* [[$load_inst getMaster] getName]] &&
            [[$load_inst findITerm X] getNet] ne "NULL"} {
            set leaf 0
            break
        }
    }
    if {$leaf} {
        $inst swapMaster $leaf_master
        incr resized
    }
}
puts "Resized $resized leaf buffers to [$leaf_master getName]"

# Find the read data flops of a macro
# Read data can pass a gate or two first, such as the line buffers' reset gating.
proc read_data_flops {macro} {
    set front {}
    foreach iterm [$macro getITerms] {
        if {[string match *_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    set flops {}
    for {set depth 0} {$depth < 4 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach net $front {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {[$inst findITerm CLK] ne "NULL"} {
                    lappend flops $inst
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front [lsort -unique $next]
    }
    return [lsort -unique $flops]
}

# Return the driving instance of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Return the input pin of a clock buffer or clock gate
proc clock_input {inst} {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
        set input [$inst findITerm A]
    }
    return $input
}

# Return the latest rising arrival at a pin, in ns
proc pin_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

# Collect the nets of a clock's free-running tree, below its root net through buffers only
proc free_running_nets {root} {
    set nets [list $root]
    set front [list $root]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        lappend nets {*}$next
        set front $next
    }
    return $nets
}

# Move register clock pins off the tree's inner nets
# The tree builder hangs some register clock pins straight on the nets between its levels. Run 14's tree
# had 2,125 of them (counted in a trial of this step on its placement), up to 560 um from the buffer that
# drives them and a buffer ahead of the leaves, and one, u_bank[7].u_acc.stored_word[27], 320 um from its
# buffer, read 170 ps of clock slew at the typical corner against sign-off's 150 ps. Each such pin moves to the nearest leaf net of its own tree that has room
# under the fanout limit, when that leaf's buffer stands nearer than the pin's own driver. Every other pin
# gets a leaf buffer of sg13g2_buf_8, shared by up to cts_cluster_size such pins of the same net within
# cts_sink_reach of the first, so that it arrives with the leaves. The wire's share of the slew grows
# about with the square of its length, so at 200 um the pin that read 170 ps at 320 um would read well
# under the limit. On run 14's placement, 24 pins moved to a leaf and 143 pins over 200 um from their
# driver got 107 buffers. Up to run 30's first tree the pins within 200 um stayed on the inner nets, a
# buffer level ahead of the leaves: px_ready, one of them, arrived 0.29 ns ahead of the mean of all
# flops at the slow corner on the placement estimates, near sign-off's port register skew of 0.3 ns.
set cts_sink_reach 200.0
proc rehang_inner_sinks {} {
    global block cts_cluster_size cts_sink_reach leaf_master
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$cts_sink_reach * $dbu}]
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> tree]} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        lassign [$driver getLocation] x y
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr sinks
            }
        }
        lappend leaves [list $net $tree $x $y]
        set ::leaf_sinks([$net getName]) $sinks
    }
    set moved 0
    set buffered 0
    set buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        if {![regexp {^clknet_\d+_\d+_\d+_(.+)$} [$net getName] -> tree]} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        lassign [$driver getLocation] driver_x driver_y
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![$master isSequential] || [string match *lgcp* [$master getName]]} continue
            lassign [[$iterm getInst] getLocation] x y
            set own [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            set best ""
            set best_distance $own
            foreach leaf $leaves {
                lassign $leaf leaf_net leaf_tree leaf_x leaf_y
                if {$leaf_tree ne $tree || $::leaf_sinks([$leaf_net getName]) >= $cts_cluster_size} continue
                set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
                if {$distance < $best_distance} {
                    set best $leaf_net
                    set best_distance $distance
                }
            }
            if {$best ne ""} {
                $iterm disconnect
                $iterm connect $best
                incr ::leaf_sinks([$best getName])
                incr moved
            } else {
                lappend far [list $iterm $x $y]
            }
        }
        # Give the far pins leaf buffers of their own, the kind that drives this net
        while {[llength $far] > 0} {
            lassign [lindex $far 0] first first_x first_y
            set group {}
            set rest {}
            foreach item $far {
                lassign $item iterm x y
                if {[llength $group] < $cts_cluster_size &&
                        abs($x - $first_x) + abs($y - $first_y) <= $reach} {
                    lappend group $item
                } else {
                    lappend rest $item
                }
            }
            set far $rest
            set sum_x 0
            set sum_y 0
            foreach item $group {
                set sum_x [expr {$sum_x + [lindex $item 1]}]
                set sum_y [expr {$sum_y + [lindex $item 2]}]
            }
            set name clknet_reach_${buffers}_$tree
            set buffer [odb::dbInst_create $block $leaf_master clkbuf_reach_${buffers}_$tree]
            set leaf [odb::dbNet_create $block $name]
            $leaf setSigType CLOCK
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $leaf
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $leaf
                incr buffered
            }
            incr buffers
        }
    }
    puts [format "Register clock pins on inner tree nets: %d moved to a leaf, %d given %d leaf buffers of\
        their own" $moved $buffered $buffers]
}
rehang_inner_sinks
global_connect

# Hang each macro on a buffer of its own, high enough in the tree to clock it ahead of its read data flops
# The read path has about 1.5 ns left after the macro's clock to output, so the macro clock must not
# arrive after the earliest of these flops. A tree net qualifies as the macro's tap when a buffer on it,
# costing what its own driver costs, ends at least the macro's lead before that earliest flop, it has
# room for one more load under the kit's fanout limit of 8, and the box round its pins and the new
# buffer clears every macro.
# Run 08 hung the macros with 50 ps of lead on placement estimates, and once extracted the macro clock of
# u_bank[5] came 53 ps after its first read data flop. Run 10, at 0.15 ns, clocked u_bank[7] 25 ps after
# its first read data flop: the estimates of the macro branches missed the extraction by -0.12 to
# +0.22 ns. The lead covers that spread. An earlier macro clock also eases hold at the macro inputs.
# Run 18 hung both u_bank[5] (pins facing north) and u_bank[7] (pins facing south) on one net east of
# the center pair. The placement estimate drew that net's tree straight through both macros, where the
# router has to go round them: bank 7's lead was 0.264 ns on the estimates and 0.062 ns extracted at
# the slow corner, and at the fast corner its macro clock came 40 ps after its first read data flop.
# The 432 fF on that net also slowed the worst setup path's launch clock, which hangs below it. With
# the box clear of the macros, the estimate's tree is one that the router can draw.
# The walk starts at the free-running leaf that serves the flop nearest the macro clock pins and climbs
# one net at a time. When no net on that climb qualifies, every free-running net of the tree is a
# candidate, and the one that adds the least wire wins among those that end within
# macro_clock_window of the macro's target, so that the macro is not clocked so early that its read
# data flops lose hold. Once all macros hang, the leads are read again on the estimates, and a macro
# whose lead fell short by more than macro_lead_tolerance moves to another tap with its lead raised by
# the shortfall, up to macro_tap_tries times.
set macro_clock_lead 0.30
set macro_clock_window 0.30
set macro_lead_tolerance 0.02
set macro_tap_tries 3
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# The macros' boxes, drawn in by macro_box_inset so that a buffer at a macro's pins stands outside
set macro_box_inset [expr {2 * $dbu}]
set ::macro_boxes {}
foreach {macro root} $macro_clocks {
    set box [$macro getBBox]
    lappend ::macro_boxes [list [expr {[$box xMin] + $macro_box_inset}] [expr {[$box yMin] + $macro_box_inset}] \
        [expr {[$box xMax] - $macro_box_inset}] [expr {[$box yMax] - $macro_box_inset}]]
}

# Return 1 when the box round a net's pins and the point x y clears every macro
proc clear_of_macros {net x y} {
    set x_min $x
    set x_max $x
    set y_min $y
    set y_max $y
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [lrange [$iterm getAvgXY] 1 2]
    }
    foreach bterm [$net getBTerms] {
        lappend points [lrange [$bterm getFirstPinLocation] 1 2]
    }
    foreach point $points {
        lassign $point px py
        set x_min [expr {min($x_min, $px)}]
        set x_max [expr {max($x_max, $px)}]
        set y_min [expr {min($y_min, $py)}]
        set y_max [expr {max($y_max, $py)}]
    }
    foreach box $::macro_boxes {
        lassign $box bx_min by_min bx_max by_max
        if {$x_min < $bx_max && $x_max > $bx_min && $y_min < $by_max && $y_max > $by_min} {
            return 0
        }
    }
    return 1
}

# Return the shortest distance from the point x y to a pin of a net
proc wire_to_net {net x y} {
    set best {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Return the earliest clock arrival of a macro's read data flops, and the flop nearest its clock pins
proc read_data_front {macro flops} {
    lassign [[$macro findITerm A_CLK] getAvgXY] found pin_x pin_y
    set nearest [lindex $flops 0]
    set nearest_distance {}
    set earliest {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
            set nearest $flop
            set nearest_distance $distance
        }
        set arrival [pin_arrival [$flop findITerm CLK]]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    return [list $earliest $nearest]
}

# Return {net master end} when a buffer on the net qualifies as a tap for the target, else {}
proc tap_candidate {net target x y} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return {}
    }
    set input [clock_input $driver]
    set output [$driver findITerm X]
    if {$input eq "NULL" || $output eq "NULL"} {
        return {}
    }
    set buffer_delay [expr {[pin_arrival $output] - [pin_arrival $input]}]
    set end [expr {[pin_arrival $output] + $buffer_delay}]
    set fanout [expr {[llength [$net getITerms]] - 1}]
    if {$end > $target || $fanout >= 8 || ![clear_of_macros $net $x $y]} {
        return {}
    }
    return [list $net [[$driver getMaster] getName] $end]
}

# Choose a macro's tap for a target arrival, leaving out the nets in exclude
proc macro_tap {macro root nearest target exclude} {
    global macro_clock_window
    lassign [[$macro findITerm A_CLK] getAvgXY] found pin_x pin_y
    set free [free_running_nets $root]

    # Climb from the nearest flop to the free-running tree
    set net [[$nearest findITerm CLK] getNet]
    while {[lsearch -exact $free $net] < 0} {
        set gate [net_driver $net]
        if {$gate eq "NULL"} {
            utl::error FLW 52 "[$nearest getName] is not clocked from [$root getName]."
        }
        set net [[clock_input $gate] getNet]
    }

    # Climb towards the root, taking the output net of each driver in turn
    while {1} {
        if {[lsearch -exact $exclude $net] < 0} {
            set candidate [tap_candidate $net $target $pin_x $pin_y]
            if {[llength $candidate] > 0} {
                return [linsert $candidate end climb]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set input [clock_input $driver]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }

    # Search the whole free-running tree
    set best {}
    set best_key {}
    foreach net $free {
        if {[lsearch -exact $exclude $net] >= 0} continue
        set candidate [tap_candidate $net $target $pin_x $pin_y]
        if {[llength $candidate] == 0} continue
        set end [lindex $candidate 2]
        set outside [expr {$end < $target - $macro_clock_window ? 1 : 0}]
        set key [list $outside [expr {$outside ? $target - $end : [wire_to_net $net $pin_x $pin_y]}]]
        if {$best_key eq "" || [lindex $key 0] < [lindex $best_key 0] ||
                ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
            set best $candidate
            set best_key $key
        }
    }
    if {[llength $best] == 0} {
        utl::error FLW 53 "No tree net clocks [$macro getName] by [format %.3f $target] ns clear of the macros."
    }
    return [linsert $best end search]
}

# Hang each macro on its own buffer at its clock pins
# The buffer is made in the database, because insert_buffer refuses a net that changed after the
# parasitics were estimated.
set macro_taps {}
foreach {macro root} $macro_clocks {
    set flops [read_data_flops $macro]
    if {[llength $flops] == 0} {
        utl::error FLW 50 "No read data flop found for [$macro getName]."
    }
    lassign [read_data_front $macro $flops] earliest nearest
    set target [expr {$earliest - $macro_clock_lead}]
    lassign [macro_tap $macro $root $nearest $target {}] parent buffer_master end how
    lassign [[$macro findITerm A_CLK] getAvgXY] found pin_x pin_y
    set name [string map {\\ "" [ _ ] _ . _} [$macro getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] clkbuf_${name}]
    set leaf [odb::dbNet_create $block clknet_${name}]
    $leaf setSigType CLOCK
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf
    foreach pin {A_CLK B_CLK} {
        [$macro findITerm $pin] connect $leaf
    }
    lappend macro_taps $macro $root $buffer $flops [list $parent] $macro_clock_lead
    puts [format "%s: clocked from %s (%s), target %.3f ns, earliest of %d read data flops %.3f ns" \
        [$macro getName] [$parent getName] $how $target [llength $flops] $earliest]
}
global_connect

# Read the leads again, and move a macro that fell short to another tap
for {set try 1} {$try <= $macro_tap_tries} {incr try} {
    estimate_parasitics -placement
    set next {}
    set moved 0
    foreach {macro root buffer flops tried lead} $macro_taps {
        lassign [read_data_front $macro $flops] earliest nearest
        set clock [pin_arrival [$macro findITerm A_CLK]]
        set short [expr {$macro_clock_lead - ($earliest - $clock)}]
        puts [format "%s: macro clock at %.3f ns, %.3f ns ahead of its read data flops on the estimates" \
            [$macro getName] $clock [expr {$earliest - $clock}]]
        if {$short > $macro_lead_tolerance && $try < $macro_tap_tries} {
            set lead [expr {$lead + $short}]
            set target [expr {$earliest - $lead}]
            set input [$buffer findITerm A]
            $input disconnect
            lassign [macro_tap $macro $root $nearest $target $tried] parent buffer_master end how
            $input connect $parent
            lappend tried $parent
            incr moved
            puts [format "%s: moved to %s (%s), lead raised to %.3f ns" [$macro getName] [$parent getName] \
                $how $lead]
        }
        lappend next $macro $root $buffer $flops $tried $lead
    }
    set macro_taps $next
    if {$moved == 0} break
}
foreach {macro root buffer flops tried lead} $macro_taps {
    lassign [read_data_front $macro $flops] earliest nearest
    set ahead [expr {$earliest - [pin_arrival [$macro findITerm A_CLK]]}]
    if {$ahead < $macro_clock_lead - $macro_lead_tolerance} {
        puts [format "Warning: %s is clocked only %.3f ns ahead of its read data flops on the estimates." \
            [$macro getName] $ahead]
    }
}

# Collect the clock pins of the flops behind a clock gate
proc gate_sinks {gate} {
    set sinks {}
    set front [list [[$gate findITerm GCLK] getNet]]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    # Skip the tree builder's dummy loads, whose outputs are unconnected
                    set output [[$inst findITerm X] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
                    lappend sinks $load
                }
            }
        }
        set front $next
    }
    return $sinks
}

# Delay early gated branches
# The tree builder balances a gated branch only coarsely, and on this block the flops behind clock
# gates arrived about 0.25 ns ahead of the free-running ones. Each gate whose flops arrive early by
# more than gate_balance_step gets buffers ahead of its clock pin, one for each step of lateness.
set gate_balance_step 0.08
set balance_master sg13g2_buf_2
estimate_parasitics -placement
set balanced 0
foreach clock {core_clk cfg_clk} {
    set free_arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
            lappend free_arrivals [get_property $pin arrival_max_rise]
        }
    }
    set gates {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm GCLK] ne "NULL" && [clock_port [[$inst findITerm CLK] getNet]] eq $clock} {
            lappend gates $inst
        }
    }
    set free_arrivals [lsort -real $free_arrivals]
    set target [lindex $free_arrivals [expr {[llength $free_arrivals] / 2}]]
    set plan {}
    foreach gate $gates {
        set sinks [gate_sinks $gate]
        if {[llength $sinks] == 0} continue
        set sum 0.0
        foreach sink $sinks {
            set sum [expr {$sum + [pin_arrival $sink]}]
        }
        set early [expr {$target - $sum / [llength $sinks]}]
        set count [expr {int($early / $gate_balance_step)}]
        if {$count > 0} {
            lappend plan $gate $count
        }
    }
    foreach {gate count} $plan {
        lassign [$gate getLocation] x y
        set input [$gate findITerm CLK]
        set net [$input getNet]
        $input disconnect
        for {set index 0} {$index < $count} {incr index} {
            set name "clkbuf_balance_${balanced}_$index"
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_master] $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block "clknet_balance_${balanced}_$index"]
            $net setSigType CLOCK
            [$buffer findITerm X] connect $net
        }
        $input connect $net
        incr balanced
    }
    puts [format "%s: free-running flops at a median of %.3f ns, %d of %d gates delayed" $clock $target \
        [expr {[llength $plan] / 2}] [llength $gates]]
}
global_connect

# Delay early free-running leaves
# With each gate at the centre of its flops, the gated flops arrived 0.35 ns after the free-running ones
# on the mean at the slow corner (3.838 against 3.493 ns on run 30's first tree, against 0.13 ns on run
# 29's), and the free-running port registers px_ready and u_ingest.capture_valid stood 0.48 and 0.33 ns
# ahead of the mean of all flops, over sign-off's port register skew of 0.3 ns. Each leaf net of the
# free-running tree whose flops arrive early on the mean of all flops of the clock by more than
# leaf_balance_step gets buffers ahead of its leaf buffer, one for each step. A leaf that also clocks a
# macro or a gate keeps its arrival.
set leaf_balance_step 0.08
estimate_parasitics -placement
set leaf_chains 0
set leaf_buffers 0
foreach clock {core_clk cfg_clk} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    set target [expr {$sum / $count}]
    set root [[$block findBTerm $clock] getNet]
    set plan {}
    foreach net [free_running_nets $root] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
        set flops {}
        set other 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL" &&
                ![[$inst getMaster] isBlock]} {
                lappend flops $load
            } elseif {![string match sg13g2_buf_* [[$inst getMaster] getName]] ||
                    [[$inst findITerm X] getNet] ne "NULL"} {
                # A dummy load of the tree builder, whose output is open, does not count
                set other 1
            }
        }
        if {$other || [llength $flops] == 0} continue
        set sum 0.0
        foreach load $flops {
            set sum [expr {$sum + [pin_arrival $load]}]
        }
        set steps [expr {int(($target - $sum / [llength $flops]) / $leaf_balance_step)}]
        if {$steps > 0} {
            lappend plan $driver $steps
        }
    }
    foreach {driver steps} $plan {
        lassign [$driver getLocation] x y
        set input [$driver findITerm A]
        set net [$input getNet]
        $input disconnect
        for {set index 0} {$index < $steps} {incr index} {
            set name "clkbuf_leaf_delay_${leaf_chains}_$index"
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_master] $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block "clknet_leaf_delay_${leaf_chains}_$index"]
            $net setSigType CLOCK
            [$buffer findITerm X] connect $net
            incr leaf_buffers
        }
        $input connect $net
        incr leaf_chains
    }
    puts [format "%s: all flops at a mean of %.3f ns, %d free-running leaves delayed" $clock $target \
        [expr {[llength $plan] / 2}]]
}
puts "Free-running leaves: $leaf_buffers buffers ahead of $leaf_chains leaves"
global_connect

# Delay the register clock to the core clock
# The register slave's tree is far smaller than the core's, so cfg_clk reached its flops about 1.1 ns
# ahead of core_clk. Every path between the slave and the core lost that time to setup or hold, so
# buffers at the root of cfg_clk bring its median arrival to the core's.
# The chain starts at the pin, because the tree builder hangs more than one branch on the pin's net.
# The chain is sized on placement estimates. On run 08's tree those put the median core_clk flop 0.16 ns
# later and the median cfg_clk flop 0.16 ns earlier than sign-off's extraction, and cfg_clk ended 0.34 ns
# behind core_clk at the slow corner. The chain therefore stops with cfg_clk ahead on the estimates by
# cfg_clk_estimate_lead. At 0.30 ns (run 10) cfg_clk ended 0.10 ns ahead of core_clk on the mean,
# extracted, so the lead is now 0.20 ns.
set root_master sg13g2_buf_8
set root_step 0.05
set cfg_clk_estimate_lead 0.20
set root_pin [$block findBTerm cfg_clk]
set root_net [[$root_pin getNet] getName]
lassign [$root_pin getFirstPinLocation] found root_x root_y
set inserted 0
while {1} {
    set lag [expr {[median_arrival core_clk] - [median_arrival cfg_clk]}]
    if {$lag < $cfg_clk_estimate_lead + $root_step || $inserted >= 40} break
    set net [$block findNet $root_net]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $root_master] clkbuf_cfg_delay_$inserted]
    set next [odb::dbNet_create $block clknet_cfg_delay_$inserted]
    $next setSigType CLOCK
    $buffer setLocation $root_x $root_y
    $buffer setPlacementStatus PLACED
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $next
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    set root_net [$next getName]
    incr inserted
}
puts [format "cfg_clk: %d buffers at the root, %.3f ns ahead of core_clk at the median" $inserted $lag]
global_connect

# Time with the built tree
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup with margin for the later frequency step, then hold
repair_design_modes
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $stage_dir/setup_ends.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $stage_dir/hold_ends.rpt

# Check and write
check_constraints
write_db $stage_dir/cts.odb
