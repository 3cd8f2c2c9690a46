# Clock tree and timing repair

source flow/open.tcl
set block [ord::get_db_block]

# Take the macro clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them ahead of their read data flops.
# Their pins are hung on the register tree once it is built instead.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        lappend macro_clocks $iterm
        $iterm disconnect
    }
}

# Build the tree
# The kit's fanout limit of 8 holds on the tree too, so clusters take 8 sinks at most.
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets

# Hang each macro clock pin on the leaf net of its read data flops
foreach iterm $macro_clocks {
    set inst [$iterm getInst]
    set leaf NULL
    foreach data [$inst getITerms] {
        if {![string match *_DOUT* [[$data getMTerm] getName]] || [$data getNet] eq "NULL"} continue
        foreach load [[$data getNet] getITerms] {
            set flop [$load getInst]
            if {[$flop findITerm SCD] ne "NULL"} {
                set leaf [[$flop findITerm CLK] getNet]
                break
            }
        }
        if {$leaf ne "NULL"} break
    }
    if {$leaf eq "NULL"} {
        utl::error FLW 50 "No read data flop found for [$inst getName]."
    }
    $iterm connect $leaf
}

# Time with the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew

# Repair setup with margin for the later frequency step, then hold
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $stage_dir/setup_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $stage_dir/hold_ends.rpt

# Check and write
check_constraints
write_db $stage_dir/cts.odb
