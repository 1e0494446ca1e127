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

# Hold padding that setup cannot afford
# Hold was repaired at FF with margin, and on some inputs the padding costs
# more setup at SS than the path has, since a hold buffer is two to three
# times slower at SS than at FF. On each failing setup path the hold
# buffers come off, one at a time, while the endpoint keeps 10 ps of hold at
# FF by the previous stage's figures.
set hold_ff {}
set pad_ff {}
set handle [open $results/12_eco_hold_ff.txt]
foreach line [split [read $handle] \n] {
    if {[llength $line] != 3} continue
    lassign $line kind name value
    dict set [expr {$kind eq "end" ? "hold_ff" : "pad_ff"}] $name $value
}
close $handle
if {![dict size $pad_ff]} { error "eco: no hold buffers in $results/12_eco_hold_ff.txt" }
set removed {}
proc removable_pad {end} {
    set name [get_full_name $end]
    if {![dict exists $::hold_ff $name]} { return "" }
    set points [get_property [lindex [find_timing_paths -to $end -path_delay max] 0] points]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set pad [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $::pad_ff $pad]} continue
        if {[dict get $::hold_ff $name] - [dict get $::pad_ff $pad] >= 10} {
            dict set ::hold_ff $name [expr {[dict get $::hold_ff $name] - [dict get $::pad_ff $pad]}]
            return $pad
        }
    }
    return ""
}
set ends [lmap path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 8] {
    get_property $path endpoint
}]
foreach end $ends {
    while {[get_property $end slack_max] < 8} {
        set pad [removable_pad $end]
        if {$pad eq ""} break
        remove_buffers [get_cells $pad]
        lappend removed $pad
    }
}
puts "eco: [llength $removed] hold buffers taken off failing setup paths"

source $::env(FLOW_HOOKS)/routed_repair.tcl
routed_repair all 4 $platform/rcx_patterns.rules 8
detailed_route -check_only -output_drc $reports/13_eco_drc.rpt
save_stage 13_eco

refresh_constraints [list extracted_wires $results/13_eco.spef]
report_worst_slack -max > $reports/13_eco.txt
report_tns >> $reports/13_eco.txt
report_worst_slack -min >> $reports/13_eco.txt
report_check_types -max_slew -max_capacitance -violators >> $reports/13_eco.txt
