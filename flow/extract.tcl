# Routing extraction as sign-off extracts it

# Extract the routing of one corner into a SPEF file
proc extract_corner {corner spef_file} {
    global tech_lef platform_dir

    # Set the cut resistances of the technology LEF
    # The database holds those of setRC.tcl, a tenth of the LEF's, which sign-off's extraction ignores.
    set layer ""
    set cut 0
    set lef [open $tech_lef]
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
            puts "$layer: $ohms ohm a cut"
            set cut 0
        }
    }
    close $lef

    # Extract with the kit's rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $spef_file.nominal

    # Scale the capacitance for the corner
    # The kit's rules hold one nominal model, and sign-off takes the slow and fast corners as 1.12 and
    # 0.88 times its capacitance, which a changed C_UNIT in the SPEF header gives.
    set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
    set nominal [open $spef_file.nominal]
    set scaled [open $spef_file w]
    while {[gets $nominal line] >= 0} {
        if {[regsub {^\*C_UNIT 1 PF$} $line "*C_UNIT $scale PF" line]} {
            puts $scaled $line
            break
        }
        puts $scaled $line
    }
    if {[eof $nominal]} {
        error "$spef_file.nominal has no *C_UNIT 1 PF line"
    }
    fcopy $nominal $scaled
    close $nominal
    close $scaled
    file delete $spef_file.nominal
    puts "Capacitance at the $corner corner: $scale times nominal"
}
