# ECO on the routed top at SS: slew, setup and hold on extracted wires
# The layout tool's own timing repair prices wires by estimates, so the
# repair on extracted wires, which routes the cells it adds, comes from the
# tool's hook.

source flow/top/setup.tcl
open_stage 12_eco_hold propagated

set reports $results/reports
file mkdir $reports
refresh_constraints [list extracted_wires $results/13_eco_before.spef]
report_worst_slack -max > $reports/13_eco_before.txt
report_tns >> $reports/13_eco_before.txt
report_worst_slack -min >> $reports/13_eco_before.txt
report_check_types -max_slew -max_capacitance -violators >> $reports/13_eco_before.txt

# Hold padding that the estimates overstated
# Before routing, the estimates put the clock of the ADC capture registers
# up to 70 ps later than extraction does, so hold repair padded those
# inputs far beyond their need and their setup fails. On each failing setup
# path the hold buffers come off, one at a time, while the endpoint keeps
# 30 ps of hold at SS. On these paths a hold buffer is about 2.4 times
# slower at SS than at FF, so that leaves some 10 ps of hold at FF, which
# the next stage checks.
set removed {}
proc removable_pad {end} {
    set points [get_property [find_timing_paths -to $end -path_delay max] points]
    for {set index 1} {$index < [llength $points]} {incr index} {
        set pin [get_property [lindex $points $index] pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {![string match hold* $name]} continue
        set delay [expr {[get_property [lindex $points $index] arrival] - [get_property [lindex $points $index-1] arrival]}]
        if {[get_property $end slack_min] - $delay >= 30} { return $name }
    }
    return ""
}
set ends [lmap path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    get_full_name [get_property $path endpoint]
}]
foreach name $ends {
    set end [get_pins -quiet $name]
    if {![llength $end]} { set end [get_ports $name] }
    while {[get_property $end slack_max] < 2} {
        set pad [removable_pad $end]
        if {$pad eq ""} break
        remove_buffers [get_cells $pad]
        lappend removed $pad
    }
}
puts "eco: [llength $removed] hold buffers taken off failing setup paths"

source $::env(FLOW_HOOKS)/routed_repair.tcl
routed_repair all 4 $platform/rcx_patterns.rules
detailed_route -check_only -output_drc $reports/13_eco_drc.rpt
save_stage 13_eco

refresh_constraints [list extracted_wires $results/13_eco.spef]
report_worst_slack -max > $reports/13_eco.txt
report_tns >> $reports/13_eco.txt
report_worst_slack -min >> $reports/13_eco.txt
report_check_types -max_slew -max_capacitance -violators >> $reports/13_eco.txt
