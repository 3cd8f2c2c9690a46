# Units of instances, shared by the flow's reports
# read_design reads the database of $::env(DESIGN_INPUT); a map of flop units is read from
# $::env(UNIT_MAP) when it is set.

# Read the database into the globals block and dbu, stopping with the caller's message number if the
# file is missing
proc read_design {message} {
    global design_input block dbu
    set design_input $::env(DESIGN_INPUT)
    if {![file exists $design_input]} {
        utl::error FLW $message "Database $design_input not found."
    }
    read_db $design_input
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    puts "Read $design_input: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
}

# Read the units of the flops that carry a top-level net's name
# The register count writes this map from the RTL, because such a flop belongs to the unit whose port
# the net is, and its name has no hierarchical prefix.
set flop_units [dict create]
if {[info exists ::env(UNIT_MAP)] && $::env(UNIT_MAP) ne ""} {
    if {![file exists $::env(UNIT_MAP)]} {
        utl::error FLW 91 "Unit map $::env(UNIT_MAP) not found."
    }
    set map [open $::env(UNIT_MAP)]
    while {[gets $map line] >= 0} {
        if {[llength $line] != 2} {
            utl::error FLW 92 "Unparsed line in $::env(UNIT_MAP): $line"
        }
        dict set flop_units {*}$line
    }
    close $map
    puts "Read [dict size $flop_units] flop units from $::env(UNIT_MAP)"
}

# Return the unit of an instance from its name
proc unit_of {name} {
    global flop_units
    if {[dict exists $flop_units $name]} {
        return [dict get $flop_units $name]
    }
    if {[regexp {^(u_bank\[\d+\]\.[^.]+)\.} $name -> unit] || [regexp {^([^.]+)\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^_\d+_$} $name]} {
        return "(gate)"
    }
    if {[regexp {\$_[A-Z0-9_]+_} $name]} {
        return "top"
    }
    return "(inserted)"
}

proc plain_name {object} {
    return [string map {\\[ [ \\] ]} [$object getName]]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# Follow a net back through buffers and inverters to the cell or port that drives it
proc source_of {net} {
    for {set step 0} {$step < 100} {incr step} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return "port [plain_name $bterm]"
                }
            }
            return "(none)"
        }
        set inst [$driver getInst]
        if {![is_buffer $inst] || [[$inst findITerm A] getNet] eq "NULL"} {
            return [plain_name $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
    return "(loop)"
}
