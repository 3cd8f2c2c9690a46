# Hand-off views of one corner

source flow/settings.tcl
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set_thread_count $thread_count
file mkdir $view_dir

# Read one corner only
# With several corners loaded, a timing model takes the slow corner's clock to output at the fast
# corner too, which hides hold misses at the chip level.
define_corners $corner
foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
}
read_db $::env(DESIGN_INPUT)
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform_dir/setRC.tcl

# Extract the routing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $view_dir/${design_top}_$corner.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the timing model
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
    $view_dir/${design_top}_$corner.lib

# Write the corner-free views once
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
    write_verilog $view_dir/$design_top.v
    write_sdc -no_timestamp $view_dir/$design_top.sdc
}
