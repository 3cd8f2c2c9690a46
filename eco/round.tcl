# ECO round on a routed database

# The round keeps the Liberty's slew limit, not the flow's own (flow/open.tcl).
set ::eco_round 1
source flow/open.tcl
if {[info exists ::env(ECO_THREADS)]} {
    set_thread_count $::env(ECO_THREADS)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set round_start [clock seconds]

# Print the time since the start of the round
proc progress {message} {
    global round_start
    puts [format "eco: %s (%d s)" $message [expr {[clock seconds] - $round_start}]]
}

# Return the number of loads on the net of a driver pin or input port
proc driver_loads {name} {
    global block
    if {[string first / $name] < 0} {
        set net [[$block findBTerm $name] getNet]
    } else {
        set net [[$block findITerm $name] getNet]
    }
    if {$net eq "NULL"} {
        return 0
    }
    set loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Read sign-off's parasitics of the input database
# Sign-off writes no parasitics for a net without loads, such as an unread input or an unused macro
# output, and the clock tree's dummy loads drive no net at all. Any other driver left without them
# means that the files belong to another database.
set parasitics_dir $::env(ECO_PARASITICS)
proc read_parasitics {} {
    global parasitics_dir
    foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
        set file $parasitics_dir/$name.spef
        if {![file exists $file]} {
            utl::error FLW 100 "$file does not exist."
        }
        read_spef -corner $corner $file
    }
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set lines [split [utl::redirectStringEnd] "\n"]
    if {[llength [lsearch -all -regexp $lines {^Found \d+ (partially )?unannotated drivers}]] != 2} {
        utl::error FLW 101 "report_parasitic_annotation gave no count of unannotated drivers."
    }
    set missing 0
    set unloaded 0
    foreach line $lines {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        if {[driver_loads $name] > 0} {
            incr missing
        } else {
            incr unloaded
        }
    }
    puts "eco: $unloaded drivers without loads have no parasitics"
    if {$missing > 0} {
        utl::error FLW 102 "$missing loaded drivers have no parasitics in $parasitics_dir."
    }
}
read_parasitics
progress "read the parasitics of $parasitics_dir"

# Read each net's extracted wire capacitance at the slow and fast corners, in pF
# A resized driver's net loses its parasitics in the timer, and load_unannotated_nets gives it back its
# extracted total by set_load, since its wire has not changed.
proc extracted_totals {file} {
    set unit 1.0
    set names [dict create]
    set totals [dict create]
    set lines [split [exec grep -E {^\*(C_UNIT|D_NET|[0-9]+ )} $file] "\n"]
    foreach line $lines {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit]} continue
        if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> id total]} {
            set name [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
            dict set totals [string map {\\ ""} $name] [expr {$total * $unit}]
        } elseif {[regexp {^(\*\d+)\s+(\S+)} $line -> id name]} {
            dict set names $id $name
        }
    }
    if {[dict size $totals] == 0} {
        utl::error FLW 109 "$file has no *D_NET."
    }
    return $totals
}
set extracted_slow [extracted_totals $parasitics_dir/slow_1p08V_125C.spef]
set extracted_fast [extracted_totals $parasitics_dir/fast_1p32V_m40C.spef]
progress "read the extracted wire capacitance of [dict size $extracted_slow] nets"

# Read the ECO constraints with the built tree, then the parasitics again
# The constraints ask for the mean clock arrival, after which the timer keeps each net's reduced model
# and misses the port loads that they set. Reading the parasitics once more renews those models.
set ::clock_tree_built 1
# ECO_SDC and ECO_SETUP_MARGIN let the same round repair the base at its own period.
set flow_sdc constraints/eco138/func.sdc
if {[info exists ::env(ECO_SDC)]} {
    set flow_sdc $::env(ECO_SDC)
}
read_constraints
read_parasitics
check_constraints

# Report setup, hold, slew and capacitance
proc report_round_timing {stage} {
    puts "eco: timing $stage"
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count]\
        capacitance violations"
}
report_round_timing "of the input database"
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $stage_dir/setup_ends_before.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $stage_dir/hold_ends_before.rpt

# Record every cell and every net's pins before the repair
proc cell_states {} {
    global block
    set states [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        dict set states [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}
proc net_pins {} {
    global block
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set cells_before [cell_states]
set pins_before [net_pins]

# Sum the area of the cells that sign-off counts, standard cells and diodes without fill and macros
proc cell_area {masters} {
    global dbu
    set area 0.0
    foreach name $masters {
        set master [[ord::get_db] findMaster $name]
        if {[$master isBlock]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    return $area
}
proc state_masters {states} {
    set masters {}
    dict for {name state} $states {
        lappend masters [lindex $state 0]
    }
    return $masters
}
set area_before [cell_area [state_masters $cells_before]]
set instances_before 0
dict for {name state} $cells_before {
    if {![[[ord::get_db] findMaster [lindex $state 0]] isBlock]} {
        incr instances_before
    }
}

# Read what the earlier rounds changed
# Round 1 starts from the base database, so its cell count and area are the base of the budget.
set base_instances $instances_before
set base_area $area_before
set earlier_changed 0
set earlier_area 0.0
foreach report [expr {[info exists ::env(ECO_EARLIER_REPORTS)] ? $::env(ECO_EARLIER_REPORTS) : ""}] {
    set figures [dict create]
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\w+)\s+(\S+)$} $line -> key value]} {
            dict set figures $key $value
        }
    }
    close $handle
    foreach key {base_instances base_cell_area_um2 changed added_area_um2} {
        if {![dict exists $figures $key]} {
            utl::error FLW 103 "$report has no $key."
        }
    }
    set base_instances [dict get $figures base_instances]
    set base_area [dict get $figures base_cell_area_um2]
    incr earlier_changed [dict get $figures changed]
    set earlier_area [expr {$earlier_area + [dict get $figures added_area_um2]}]
}

# Set the budget of all rounds, 5% of the base's cells changed and 2% of its cell area added
set change_budget [expr {int(0.05 * $base_instances) - $earlier_changed}]
set area_budget [expr {0.02 * $base_area - $earlier_area}]
progress [format "%d cells and %.1f um2 left in the budget of %d cells and %.1f um2" $change_budget \
    $area_budget [expr {int(0.05 * $base_instances)}] [expr {0.02 * $base_area}]]
if {$change_budget <= 0 || $area_budget <= 0} {
    utl::error FLW 104 "The earlier rounds used the whole budget."
}

# Compare the cells with the record
proc cell_changes {} {
    global cells_before area_before
    set now [cell_states]
    set changes [dict create added {} removed {} resized {} moved {}]
    dict for {name state} $now {
        if {![dict exists $cells_before $name]} {
            dict lappend changes added $name
            continue
        }
        set old [dict get $cells_before $name]
        if {[lindex $old 0] ne [lindex $state 0]} {
            dict lappend changes resized $name
        }
        if {[lrange $old 1 2] ne [lrange $state 1 2]} {
            dict lappend changes moved $name
        }
    }
    dict for {name state} $cells_before {
        if {![dict exists $now $name]} {
            dict lappend changes removed $name
        }
    }
    set area_now [cell_area [state_masters $now]]
    dict set changes area [expr {$area_now - $area_before}]
    dict set changes now $now
    return $changes
}
proc changed_count {changes} {
    return [expr {[llength [dict get $changes resized]] + [llength [dict get $changes added]] + \
        [llength [dict get $changes moved]]}]
}

# Remove the fill and open an incremental global route
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
progress "removed the fill and opened the incremental global route"

# Give each loaded net without parasitics a wire capacitance from its pins' half perimeter
# The round keeps sign-off's parasitics and estimates none: a placement estimate inside the incremental
# global route stops with EST-0104, global-route estimates there with RSZ-0074, and outside it the
# resizer crashes in the router's callbacks. A net that the repair creates or splits therefore has no
# parasitics, and run 09 judged its buffers with no wire load (setup fell from -0.301 to -0.611 ns). Each
# such net gets a wire capacitance by set_load: its pins' half perimeter, times new_net_detour for the
# Steiner tree and the route's detours, times the platform's signal capacitance per um (setRC.tcl),
# times 1.12 for sign-off's slow extraction. Its wire resistance is left out.
set new_net_detour 1.3
set new_net_cap_per_um [expr {1.73072e-4 * 1.12}]
# Return the cells (and ports) of a net's pin names
proc pin_cells {pins} {
    set cells {}
    foreach pin $pins {
        set slash [string last / $pin]
        lappend cells [expr {$slash < 0 ? $pin : [string range $pin 0 [expr {$slash - 1}]]}]
    }
    return [lsort $cells]
}
proc load_unannotated_nets {} {
    global block dbu new_net_detour new_net_cap_per_um extracted_slow extracted_fast pins_before
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set lines [split [utl::redirectStringEnd] "\n"]
    if {[llength [lsearch -all -regexp $lines {^Found \d+ (partially )?unannotated drivers}]] != 2} {
        utl::error FLW 108 "report_parasitic_annotation gave no count of unannotated drivers."
    }
    set loaded 0
    set kept 0
    set total 0.0
    set pins_now [net_pins]
    foreach line $lines {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name] || [driver_loads $name] == 0} continue
        if {[string first / $name] < 0} {
            set net [[$block findBTerm $name] getNet]
        } else {
            set net [[$block findITerm $name] getNet]
        }
        set net_name [$net getName]
        if {[dict exists $extracted_slow $net_name] && [dict exists $pins_before $net_name] &&
                [pin_cells [dict get $pins_before $net_name]] eq [pin_cells [dict get $pins_now $net_name]]} {
            # Same cells, same wire: the extracted total. A pin swap or a resized driver keeps the net's
            # cells, and their pins stand within a cell's width.
            set_load -max [dict get $extracted_slow $net_name] [get_nets $net_name]
            set_load -min [dict get $extracted_fast $net_name] [get_nets $net_name]
            incr kept
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] < 2} continue
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set length [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
        set cap [expr {$new_net_detour * $length * $new_net_cap_per_um}]
        set_load $cap [get_nets [$net getName]]
        incr loaded
        set total [expr {$total + $cap}]
    }
    puts [format "eco: %d nets without parasitics kept their extracted wire, %d new or split nets loaded\
        with %.3f pF of wire in all" $kept $loaded $total]
    return [expr {$kept + $loaded}]
}

# Balance the clock branches that fail flow/clock_report.tcl on the extracted routing
# Only the base's repair stage asks for it (ECO_CLOCK_BALANCE=1): the 138 MHz rounds keep the base's tree.
if {[info exists ::env(ECO_CLOCK_BALANCE)] && $::env(ECO_CLOCK_BALANCE) eq "1"} {
    source flow/clock_balance.tcl
    load_unannotated_nets
}

# Repair slew and capacitance, setup with a small margin, then hold
# A resized driver keeps the extracted parasitics of its net (0.41 pF on one detoured net of run 07,
# where a placement estimate gave 0.16 pF). New and split nets are loaded by load_unannotated_nets after
# each repair, and setup is repaired a second time on those loads. Buffer removal, which would merge two
# extracted nets into one without parasitics, is left out. ECO_MAX_PASSES caps the setup repair of a
# trial.
set eco_setup_margin 0.05
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
set setup_limits {}
if {[info exists ::env(ECO_MAX_PASSES)]} {
    lappend setup_limits -max_passes $::env(ECO_MAX_PASSES)
}
repair_design_modes
load_unannotated_nets
progress "repaired slew and capacitance in both test_mode states"
# A resized driver's net loses its parasitics too, so each pass is judged with the wires of the nets
# that it changes left out, and the loads that follow it show a worse slack (run 12: -0.225 ns in the
# resizer, -0.623 ns once loaded). The passes repeat on the new loads until the worst slack gains less
# than 10 ps, or for setup_passes passes.
# The resizer builds a buffered net only from its own wire estimates, so with no parasitics source every
# buffering move stops with RSZ-0075 (run 12: 471 times, no buffer inserted), or, on a round's own
# output, with RSZ-0074, which ends the round (run 17: a tree from the incremental global route reached
# 1 of a net's 4 pins). The passes without a source therefore skip buffering. Once sizing alone gains
# less than 10 ps, the source is set to placement, without an estimate being run: unchanged nets keep
# sign-off's parasitics, and each net that a later move changes gets a placement estimate of its wire.
# That estimate misses detoured nets (0.065 pF for 0.383 pF extracted on one resized net of run 10),
# which is why sizing goes first on the extracted totals. The placement passes split loads and clone
# gates but do not rebuffer: in trials on run 10's routing, rebuffering strung up to 18 sg13g2_buf_1 in a
# row on side paths, which then failed (-0.181 ns after the driver buffers below, +0.306 ns without it).
# Pin swaps are left out: a swapped net keeps only its extracted total as a load, without the wire's
# resistance, so the resizer reads it too well. Run 20's second round made only 5 swaps, read +0.052 ns
# and came out at -0.059 ns once extracted; in a trial of that round without swaps (stopped before
# routing), every net kept its extracted parasitics.
set setup_passes 4
foreach source {none placement} {
    if {$source eq "placement"} {
        est::set_parasitics_src placement
        progress "parasitics source set to placement"
    }
    set last_slack [sta::worst_slack -max]
    for {set pass 1} {$pass <= $setup_passes} {incr pass} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_pin_swap -skip_buffering \
            {*}$setup_limits
        load_unannotated_nets
        set slack [sta::worst_slack -max]
        progress [format "setup pass %d with parasitics source %s: worst slack %.3f ns with the new nets\
            loaded" $pass $source $slack]
        if {$slack >= $eco_setup_margin || $slack - $last_slack < 0.010} break
        set last_slack $slack
    }
    if {$slack >= $eco_setup_margin} break
}

# Buffer the slow drivers that the setup passes leave on failing paths
# The kit has a single size of some gates, sg13g2_o21ai_1 and sg13g2_nand3_1 among them, and the setup
# repair buffers no net whose estimate shows no gain. On run 10's routing the worst path kept an
# o21ai_1 driving 78 fF at 1.19 ns of slew and a nand3_1 driving 60 fF at 0.83 ns after every pass. On
# each failing path, a gate whose output slew is still over driver_buffer_slew gets a buffer at its own
# location, so that it drives the buffer's input only, and setup is repaired once more, rebuffering
# allowed in that one pass. Buffers and delay cells are left to the resizer, which can size them. The
# same trial read -0.448 ns before the two buffers that this step inserted, +0.128 ns after them and
# +0.306 ns after the pass. ECO_DRIVER_SLEW sets the threshold of a round (flow/eco.mk).
set driver_buffer_slew 0.6
if {[info exists ::env(ECO_DRIVER_SLEW)]} {
    set driver_buffer_slew $::env(ECO_DRIVER_SLEW)
}
set driver_buffer_cell sg13g2_buf_4
proc buffer_slow_drivers {} {
    global driver_buffer_slew driver_buffer_cell dbu
    set buffered 0
    set seen [dict create]
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 500 \
            -endpoint_path_count 1 -slack_max 0.0] {
        foreach pin [[$path_end path] pins] {
            if {[sta::Pin_is_top_level_port $pin]} continue
            if {[get_property $pin direction] ne "output"} continue
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            if {[get_property $pin slew_max] < $driver_buffer_slew} continue
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} continue
            set iterm [sta::sta_to_db_pin $pin]
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            set net [get_nets -of_objects $pin]
            set slew [get_property $pin slew_max]
            # Without -buffer_name and -net_name the command crashes (signal 11 in makeNewName).
            insert_buffer -net $net -buffer_cell $driver_buffer_cell -buffer_name eco_drive \
                -net_name eco_drive_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            puts [format "eco: %s (%s) drove %s at %.3f ns: buffered" $name $cell [get_full_name $net] $slew]
            incr buffered
        }
    }
    return $buffered
}
if {$slack < $eco_setup_margin} {
    set buffered [buffer_slow_drivers]
    load_unannotated_nets
    progress [format "buffered %d slow drivers: worst slack %.3f ns" $buffered [sta::worst_slack -max]]
    if {$buffered > 0} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_pin_swap {*}$setup_limits
        load_unannotated_nets
        progress [format "setup pass after the driver buffers: worst slack %.3f ns" [sta::worst_slack -max]]
    }
}
progress "repaired setup"
set changes [cell_changes]
set buffer_percent [expr {100.0 * ($change_budget - [changed_count $changes]) / $instances_before}]
if {$buffer_percent <= 0} {
    utl::error FLW 105 "Setup repair alone changed [changed_count $changes] cells,\
        over the budget of $change_budget."
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent
load_unannotated_nets
progress "repaired hold"

# Repair slew and capacitance again on the new loads
# repair_design_modes judges the nets that it splits without their wire, since they are loaded only after
# it, so a buffer that it inserts can drive a long new net: in run 14, wire51240, an sg13g2_buf_1 placed
# 600 um from bank 6's macro, drove its A_REN and A_MEN at 0.998 ns against the macro's 0.595 ns. With the
# new nets and the hold buffers loaded, slew and capacitance are repaired again, up to three times.
for {set pass 1} {$pass <= 3} {incr pass} {
    set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$violations == 0} break
    repair_design_modes
    load_unannotated_nets
    progress "repaired $violations slew and capacitance violations again"
}
report_round_timing "after repair, new nets loaded by their half perimeter"

# Legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
            [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
progress "legalized with [llength $locked] cells locked"

# Stop before routing when the repair is over the budget
set changes [cell_changes]
set changed [changed_count $changes]
progress [format "%d resized, %d added, %d removed, %d moved, %.1f um2 added" \
    [llength [dict get $changes resized]] [llength [dict get $changes added]] \
    [llength [dict get $changes removed]] [llength [dict get $changes moved]] [dict get $changes area]]
if {$changed > $change_budget || [dict get $changes area] > $area_budget} {
    utl::error FLW 106 "The repair changed $changed cells and added [format %.1f [dict get $changes area]] um2,\
        over the budget of $change_budget cells and [format %.1f $area_budget] um2."
}

# Remove the wires of every net whose pins changed or moved
set touched [dict create]
set pins_after [net_pins]
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach name [concat [dict get $changes resized] [dict get $changes moved]] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
progress "removed the wires of $destroyed of [dict size $touched] touched nets"

# Route the touched nets
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
progress "closed the incremental global route"
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
progress "routed in detail"

# Repair antennas and route again, until clean or for antenna_rounds rounds
# On detailed routes the repair takes one iteration (GRT-0121), so the rounds repeat it.
set antenna_rounds 3
if {[info exists ::env(ECO_ANTENNA_ROUNDS)]} {
    set antenna_rounds $::env(ECO_ANTENNA_ROUNDS)
}
set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
progress "$antenna_nets antenna nets after the detailed route"
for {set antenna_round 1} {$antenna_nets > 0 && $antenna_round <= $antenna_rounds} {incr antenna_round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    global_connect
    check_placement -verbose
    detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
    progress "$antenna_nets antenna nets after antenna round $antenna_round"
}

# Fill the rows without decap cells
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the round's changes against its input
# Antenna diodes count as added cells here, while sign-off's cells_added leaves them out.
set changes [cell_changes]
set changed [changed_count $changes]
set report [open $stage_dir/changes.rpt w]
puts $report "# Changes of the ECO round on $design_input"
foreach {key value} [list \
        instances_before $instances_before \
        cell_area_before_um2 [format %.2f $area_before] \
        resized [llength [dict get $changes resized]] \
        added [llength [dict get $changes added]] \
        removed [llength [dict get $changes removed]] \
        moved [llength [dict get $changes moved]] \
        changed $changed \
        added_area_um2 [format %.2f [dict get $changes area]] \
        wires_removed $destroyed \
        antenna_nets $antenna_nets \
        base_instances $base_instances \
        base_cell_area_um2 [format %.2f $base_area] \
        changed_all_rounds [expr {$earlier_changed + $changed}] \
        added_area_all_rounds_um2 [format %.2f [expr {$earlier_area + [dict get $changes area]}]]] {
    puts $report [format "%-26s %s" $key $value]
}
close $report
set listing [open $stage_dir/changes.tsv w]
puts $listing "change\tinstance\tbefore\tafter"
set now [dict get $changes now]
foreach kind {resized added removed moved} {
    foreach name [lsort [dict get $changes $kind]] {
        set old [expr {[dict exists $cells_before $name] ? [lindex [dict get $cells_before $name] 0] : "-"}]
        set new [expr {[dict exists $now $name] ? [lindex [dict get $now $name] 0] : "-"}]
        puts $listing "$kind\t$name\t$old\t$new"
    }
}
close $listing
puts [exec cat $stage_dir/changes.rpt]

# Write the database, the DEF for streaming and the netlist
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
progress "wrote $stage_dir/final.odb"
if {$antenna_nets > 0} {
    utl::warn FLW 107 "$antenna_nets antenna nets remain after $antenna_rounds antenna rounds."
}
