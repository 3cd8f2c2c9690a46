# Object lookup shared by the flow and its checks

# Return the slot of a macro instance, such as u_bank[3], from its hierarchical name
proc macro_slot {name} {
    if {[regexp {(u_line|u_bank)\\?\[(\d+)\\?\]} $name -> kind index] ||
        [regexp {\[(\d+)\\?\][^\[]*?(u_line|u_bank)} $name -> index kind]} {
        return "$kind\[$index\]"
    }
    return ""
}

# Follow a clock net back through gates, buffers and inverters to its port
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
