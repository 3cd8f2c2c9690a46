# Placement repair and legalization

source flow/open.tcl

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design_modes

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end \
    > $stage_dir/setup_ends.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 \
    > $stage_dir/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end \
    > $stage_dir/hold_ends.rpt

# Check and write
check_constraints
write_db $stage_dir/place.odb
