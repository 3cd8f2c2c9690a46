# Clock tree and timing repair

source flow/open.tcl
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

# Build the tree
# The kit's fanout limit of 8 holds on the tree too, so clusters take 8 sinks at most.
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets

# Find the read data flop of a macro that lies nearest its clock pins
# Read data can pass a gate or two first, such as the line buffers' reset gating.
proc read_data_flop {macro} {
    lassign [[$macro findITerm A_CLK] getAvgXY] found pin_x pin_y
    set front {}
    foreach iterm [$macro getITerms] {
        if {[string match *_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    set best NULL
    set best_distance 0
    for {set depth 0} {$depth < 4 && $best eq "NULL"} {incr depth} {
        set next {}
        foreach net $front {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {[$inst findITerm CLK] ne "NULL"} {
                    lassign [$inst getLocation] x y
                    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                    if {$best eq "NULL" || $distance < $best_distance} {
                        set best $inst
                        set best_distance $distance
                    }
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
    return $best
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

# Hang each macro on a buffer of its own beside the free-running leaf that serves its read data flop
# The macro keeps its free-running clock, so where the flop sits behind a clock gate the buffer goes
# beside the leaf that feeds the gate. A leaf net carries 8 sinks already, so the macro pins get a
# sibling buffer on the parent net rather than two more loads on the leaf.
foreach {macro root} $macro_clocks {
    set flop [read_data_flop $macro]
    if {$flop eq "NULL"} {
        utl::error FLW 50 "No read data flop found for [$macro getName]."
    }
    set free [free_running_nets $root]
    set leaf [[$flop findITerm CLK] getNet]
    while {[lsearch -exact $free $leaf] < 0} {
        set gate [net_driver $leaf]
        if {$gate eq "NULL"} {
            utl::error FLW 52 "[$flop getName] is not clocked from [$root getName]."
        }
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} {
            set input [$gate findITerm A]
        }
        set leaf [$input getNet]
    }
    set leaf_driver [net_driver $leaf]
    if {$leaf_driver eq "NULL"} {
        set parent $leaf
        set buffer_master [lindex $cts_buffers 0]
    } else {
        set parent [[$leaf_driver findITerm A] getNet]
        set buffer_master [[$leaf_driver getMaster] getName]
    }
    set pins {}
    foreach pin {A_CLK B_CLK} {
        [$macro findITerm $pin] connect $parent
        lappend pins [sta::find_pin "[$macro getName]/$pin"]
    }
    lassign [[$macro findITerm A_CLK] getAvgXY] found pin_x pin_y
    set name [string map {\\ "" [ _ ] _ . _} [$macro getName]]
    insert_buffer -net [$parent getName] -load_pins $pins -buffer_cell $buffer_master \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name clkbuf_${name} -net_name clknet_${name}
    set fanout [expr {[llength [$parent getITerms]] - 1}]
    puts "[$macro getName]: clocked from [$parent getName] (fanout $fanout) beside the leaf of [$flop getName]"
    if {$fanout > 8} {
        utl::warn FLW 51 "[$parent getName] drives $fanout pins."
    }
}

# Time with the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup with margin for the later frequency step, then hold
# Setup repair is capped at 10 iterations on the worst endpoint. With the logic nanoseconds short,
# uncapped repair was still running after five minutes, over all 1,948 failing endpoints or the worst alone.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_iterations 10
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
