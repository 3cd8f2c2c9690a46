# Clock arrival lookup

# Return the median arrival at the free-running flops of a clock
proc median_arrival {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}
