# Hand-off views of one corner and mode

source flow/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc_file $::env(SDC_FILE)
set view_dir $::env(VIEW_DIR)
set library $::env(VIEW_LIBRARY)
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set thread_count $::env(THREADS)
}
set_thread_count $thread_count
file mkdir $view_dir
set spef_file $view_dir/${design_top}_$corner.spef

# Read one corner only
# With several corners loaded, a timing model takes the slow corner's clock to output at the fast
# corner too, which hides hold misses at the chip level.
define_corners $corner
foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
}
read_db $::env(DESIGN_INPUT)

# Extract the routing once for each corner, in the session of the functional mode
source flow/extract.tcl
if {$mode eq "func"} {
    extract_corner $corner $spef_file
}
read_spef $spef_file

# Read the constraints as sign-off reads them
set ::clock_tree_built 1
read_sdc $sdc_file
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
write_sdc -no_timestamp -digits 6 $view_dir/${design_top}_${mode}_$corner.sdc
if {$mode ne "func"} {
    exit
}

# Time every input from its own pin
# The chip's timing adds the delay of its own driver ahead of each pin, and write_timing_model would
# count the specification's sg13g2_buf_4 into every arc as well. Each input keeps the slew that the
# buffer gives at the pin, so the clock trees and input paths see the edges that sign-off times.
set clock_pins [lmap clock [all_clocks] {get_full_name [lindex [$clock sources] 0]}]
set slews {}
foreach port [all_inputs] {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach edge {rise fall} {
        foreach side {min max} {
            dict set slews $port $edge $side [sta::time_sta_ui [$vertex slew $edge $side]]
        }
    }
    if {[get_full_name $port] in $clock_pins} {
        puts "[get_full_name $port]: [dict get $slews $port rise max] ns rising, [dict get $slews $port fall max] ns falling"
    }
}
dict for {port edges} $slews {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
    dict for {edge sides} $edges {
        dict for {side slew} $sides {
            set_input_transition -$edge -$side $slew $port
        }
    }
}

# Measure setup and hold at the inputs with the derates
# write_timing_model leaves out the derates, and the chip's derates reach only the delay arcs of the
# model, not its checks. The setup and hold figures are therefore measured here and replace the
# model's: data path from the pin, less the capture clock's insertion delay, plus the check's margin.
set checks {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach {side check} {max setup min hold} {
            foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1] {
                set points [get_property $path_end points]
                set path_delay [expr {[get_property [lindex $points end] arrival] \
                    - [get_property [lindex $points 0] arrival]}]
                set insertion [sta::time_sta_ui [$path_end target_clk_delay]]
                set margin [sta::time_sta_ui [$path_end margin]]
                set clock_pin [get_full_name [lindex [[$path_end target_clk] sources] 0]]
                if {$check eq "setup"} {
                    set figure [expr {$path_delay - $insertion + $margin}]
                } else {
                    set figure [expr {$insertion - $path_delay + $margin}]
                }
                set key $name,$clock_pin,$check,$edge
                if {![dict exists $checks $key] || $figure > [dict get $checks $key]} {
                    dict set checks $key [format %.5f $figure]
                }
            }
        }
    }
}
puts "[dict size $checks] setup and hold figures measured"

# Write the timing model
write_timing_model -library_name ${library}_$corner -cell_name $design_top $view_dir/$design_top.model

# Find the clocked outputs of the model and its load points
set model [open $view_dir/$design_top.model]
set clocked {}
set loads {}
while {[gets $model line] >= 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing_type\s*:\s*rising_edge\s*;} $line]} {
        dict incr clocked $pin
    }
    if {$loads eq ""} {
        regexp {^\s*index_1\("([^"]+)"\);} $line -> loads
    }
}
close $model
set loads [lmap load [split $loads ,] {string trim $load}]
dict for {pin arcs} $clocked {
    if {$arcs > 1} {
        error "$pin has clocked arcs from $arcs clocks."
    }
}

# Time the clocked outputs at each load point, without derates, on parasitics read again
# write_timing_model sets its loads on parasitics that the timer reduced with the constraints' load, and
# keeps that load in every entry, up to 12 ps at 20 fF on the long east nets at the slow corner. A load
# reaches the reduced parasitics only when the SPEF is read again.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set tables {}
foreach load $loads {
    set_load $load [all_outputs]
    read_spef $spef_file
    dict for {name arcs} $clocked {
        set pin [sta::get_port_pin_error port [get_ports $name]]
        set vertex [lindex [$pin vertices] 0]
        dict lappend tables $name,cell_rise [format %.5f [get_property $pin arrival_max_rise]]
        dict lappend tables $name,cell_fall [format %.5f [get_property $pin arrival_max_fall]]
        dict lappend tables $name,rise_transition [format %.5f [sta::time_sta_ui [$vertex slew rise max]]]
        dict lappend tables $name,fall_transition [format %.5f [sta::time_sta_ui [$vertex slew fall max]]]
    }
    puts "Outputs timed at $load pF"
}

# Put the measured checks and output tables into the model
set model [open $view_dir/$design_top.model]
set lib [open $view_dir/${design_top}_$corner.lib w]
set pin ""
set related ""
set type ""
set table ""
while {[gets $model line] >= 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table]} {
        if {$table eq "timing"} {
            set related ""
            set type ""
        }
    }
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
            error "The model has a $type arc on $pin, which is not measured here."
        }
    }
    if {$type eq "rising_edge" && [regexp {^\s*index_1\("([^"]+)"\);} $line -> index]} {
        if {[lmap load [split $index ,] {string trim $load}] ne $loads} {
            error "The table $table of $pin has the loads $index, not $loads."
        }
    }
    if {[regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
        if {$type in {setup_rising hold_rising}} {
            set key $pin,$related,[lindex [split $type _] 0],[lindex [split $table _] 0]
            if {![dict exists $checks $key]} {
                error "The model has a $type check of $pin against $related in $table that was not measured."
            }
            set line "${indent}values(\"[dict get $checks $key]\");"
            dict unset checks $key
        } elseif {$type eq "rising_edge"} {
            set line "${indent}values(\"[join [dict get $tables $pin,$table] ,]\");"
        }
    }
    if {[regexp {^(\s*)comment\s*:} $line -> indent]} {
        set line "${indent}comment : \"Written by flow/views.tcl with write_timing_model. Setup and hold\
            include the derates of [file tail $sdc_file], delays do not.\";"
    }
    puts $lib $line
}
close $model
close $lib
file delete $view_dir/$design_top.model
if {[dict size $checks]} {
    error "The model has no arc for the measured checks [dict keys $checks]."
}

# Write the corner-free views once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
    write_verilog $view_dir/$design_top.v
}
