# Power estimate before routing

source flow/settings.tcl
set_thread_count 4

# Read the typical corner, the database and the functional constraints
define_corners typ
foreach lib $corner_libs(typ) {
    read_liberty -corner typ $lib
}
read_db $::env(DESIGN_INPUT)
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -h_resistance 1.54329E-03 -h_capacitance 1.82832E-04 \
    -v_resistance 6.31424E-04 -v_capacitance 1.66454E-04
set_propagated_clock [all_clocks]

# Estimate the wires from the placement
# Nothing is routed yet, so this reads lower than sign-off's power on extracted wires. It serves to
# compare trees and netlists on the same placement estimates.
estimate_parasitics -placement

# Apply the workload's activity
# The activity file holds transitions per second and the share of time high for each pin, from a
# gate-level run of the acceptance workload on this netlist. It is turned into transitions per
# core_clk cycle.
set period_s [expr {[get_property [get_clocks core_clk] period] * 1e-9}]
namespace eval ::so {}
source $::env(ACTIVITY_FILE)
set applied 0
set missing 0
foreach {name value} [array get ::so::activity] {
    lassign $value rate duty
    set activity [expr {$rate * $period_s}]
    set port [get_ports -quiet $name]
    if {[llength $port] > 0} {
        if {[get_property $port direction] eq "input"} {
            set_power_activity -input_ports $port -activity $activity -duty $duty
        }
        incr applied
        continue
    }
    # Pins are named instance.PIN, and the database escapes the brackets of its instance names
    set dot [string last . $name]
    set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$dot - 1}]]]
    set pin [sta::find_pin "$instance/[string range $name [expr {$dot + 1}] end]"]
    if {$pin ne "NULL" && $pin ne ""} {
        set_power_activity -pins $pin -activity $activity -duty $duty
        incr applied
    } else {
        incr missing
    }
}
puts "Activity on $applied pins and ports, $missing names not found"

# Report by group
report_power -corner typ > $::env(REPORT_FILE)
puts "Wrote $::env(REPORT_FILE)"
