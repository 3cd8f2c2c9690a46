# Fill and final views

source flow/open.tcl

# Fill the rows without decap cells
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database, the DEF for streaming and the netlist
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
