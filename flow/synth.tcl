# Synthesis

yosys -import
source flow/settings.tcl
set stage_dir $::env(STAGE_DIR)
set rtl_files $::env(RTL_FILES)
set cell_lib [lindex $corner_libs(slow) 0]
set macro_lib [lindex $corner_libs(slow) 1]
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

# Read cells and the macro as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib $macro_lib

# Elaborate the RTL
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_top {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_top

# Run the generic passes and flatten all but the accumulator banks
# Flat synthesis merges equal registers, so that one flop of a bank would serve all eight banks and its
# net would cross the die. Each bank keeps its hierarchy until its logic is mapped, so that its
# registers stay its own, and is flattened before the tie cells.
setattr -mod -set keep_hierarchy 1 {acc_bank$*}
synth -flatten -top $design_top -run :fine
synth -top $design_top -run fine:check -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# Name each flop after the register it holds
splitnets
yosys rename -wire t:*DFF*

# Map flops and logic to the slow corner
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
set constraints [open $stage_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver_cell"
puts $constraints "set_load $abc_load_ff"
close $constraints
abc -script flow/abc_delay.script -liberty $cell_lib {*}$dont_use_args -constr $stage_dir/abc.constr
splitnets
opt_clean -purge

# Flatten the banks
setattr -mod -unset keep_hierarchy {acc_bank$*}
flatten
opt_clean -purge

# Drive constants from tie cells
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Report and write
tee -o $stage_dir/check.txt check -assert -mapped
tee -o $stage_dir/stat.txt stat -liberty $cell_lib -liberty $macro_lib
write_verilog -noexpr -noattr -nohex -nodec $stage_dir/synth.v
