# Register graph for the count

yosys -import
source flow/settings.tcl
set design_input $::env(DESIGN_INPUT)
set graph_file $::env(GRAPH_FILE)
set cell_lib [lindex $corner_libs(slow) 0]
set macro_lib [lindex $corner_libs(slow) 1]

# Read cells and the macro as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib $macro_lib

# Elaborate the RTL as synthesis does, or read a netlist as it stands
# Only constant folding and the removal of unused cells follow the flattening, on both sides of the
# memory mapping. Neither merges registers, and the folding turns a read of a constant memory word
# into a plain net, so that the net keeps the names that synthesis gives it.
if {$design_input eq "rtl"} {
    read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_top {*}$::env(RTL_FILES)
    setattr -unset init
    hierarchy -check -top $design_top
    yosys proc
    flatten
    opt_expr -fine
    opt_clean
    memory_collect
    memory_map
    opt_expr -fine
    opt_clean
} else {
    if {![file exists $design_input]} {
        error "netlist $design_input not found"
    }
    read_verilog $design_input
    hierarchy -check -top $design_top
}

# Write the graph
tee -o $graph_file.stat stat
write_json $graph_file
