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
# more setup at SS than the path has. On each input path under 12 ps of
# setup the hold buffers first take their faster twins (RVT to LVT to
# SLVT), one step at a time, and then come off, one at a time, while the
# endpoint keeps its floor of hold at FF by the previous stage's figures.
# A twin costs less hold for each ps of setup than a removal (a BUFx4 from
# RVT to LVT gains about 11 ps at SS for 2.5 ps at FF, a removal about 43
# for 16), so the twins come first. The floor of 10 ps leaves room for the
# reroute after these edits (up to 7 ps of FF hold) and for sign-off's
# extraction.
set setup_target 12
set hold_floor 10
set hold_ff {}
set pad_ff {}
set twin_ff {}
set handle [open $results/12_eco_hold_ff.txt]
foreach line [split [read $handle] \n] {
    switch [lindex $line 0] {
        end { dict set hold_ff [lindex $line 1] [lindex $line 2] }
        pad { dict set pad_ff [lindex $line 1] [lindex $line 2] }
        twin { dict set twin_ff [lindex $line 1] [lindex $line 2] [lindex $line 3] }
    }
}
close $handle
if {![dict size $pad_ff]} { error "eco: no hold buffers in $results/12_eco_hold_ff.txt" }

# Hold buffers on the worst setup path to END.
proc path_pads {end} {
    set pads {}
    foreach point [get_property [lindex [find_timing_paths -to $end -path_delay max] 0] points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set pad [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $::pad_ff $pad]} { lappend pads $pad }
    }
    return $pads
}
# A buffer's delay at SS. A removal takes the net's wires off, after which
# the timer reads that net without them, so the gain of each edit is
# counted from these delays and not read again.
proc delay_ss {pad} {
    set output [get_pins -of_objects [get_cells $pad] -filter "direction == output"]
    set input [get_pins -of_objects [get_cells $pad] -filter "direction == input"]
    return [expr {max([get_property $output arrival_max_fall] - [get_property $input arrival_max_fall],
                      [get_property $output arrival_max_rise] - [get_property $input arrival_max_rise])}]
}
set removed {}
set swapped 0
set ends [lmap path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $setup_target] { get_property $path endpoint }]
foreach end $ends {
    set name [get_full_name $end]
    if {![dict exists $hold_ff $name]} continue
    set slack [get_property $end slack_max]
    set pads [path_pads $end]
    foreach pad $pads {
        set inst [[ord::get_db_block] findInst $pad]
        while {$slack < $setup_target && [regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base flavor]} {
            set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {R L L SL} $flavor]]
            if {$twin eq "NULL" || ![dict exists $twin_ff $pad [$twin getName]]} break
            set loss [expr {[dict get $pad_ff $pad] - [dict get $twin_ff $pad [$twin getName]]}]
            if {[dict get $hold_ff $name] - $loss < $hold_floor} break
            set before [delay_ss $pad]
            set old [$inst getMaster]
            $inst swapMaster $twin
            set gain [expr {$before - [delay_ss $pad]}]
            if {$gain <= 0} {
                $inst swapMaster $old
                break
            }
            dict set hold_ff $name [expr {[dict get $hold_ff $name] - $loss}]
            dict set pad_ff $pad [dict get $twin_ff $pad [$twin getName]]
            set slack [expr {$slack + $gain}]
            incr swapped
        }
    }
    foreach pad $pads {
        if {$slack >= $setup_target} break
        if {[dict get $hold_ff $name] - [dict get $pad_ff $pad] < $hold_floor} continue
        dict set hold_ff $name [expr {[dict get $hold_ff $name] - [dict get $pad_ff $pad]}]
        set slack [expr {$slack + [delay_ss $pad]}]
        remove_buffers [get_cells $pad]
        lappend removed $pad
        dict unset pad_ff $pad
    }
}
puts "eco: $swapped hold buffers swapped to a faster twin and [llength $removed] taken off on input paths"

# The setup repair must not speed the hold buffers and port buffers up
# again: a BUFx2 made an SLVT BUFx6f loses two thirds of its delay at FF
# too, which this SS session does not see. Those paths were settled above.
set kept [get_cells {hold* input*}]
set_dont_touch $kept
source $::env(FLOW_HOOKS)/routed_repair.tcl
# Slew is kept 10% under its limit. On a BUFx2's 31 um net sign-off's
# extraction read 9% more wire capacitance than the flow's, and 71.6 ps of
# slew against 65.7 ps.
routed_repair all 4 $platform/rcx_patterns.rules 8 10
unset_dont_touch $kept
detailed_route -check_only -output_drc $reports/13_eco_drc.rpt
save_stage 13_eco

refresh_constraints [list extracted_wires $results/13_eco.spef]
report_worst_slack -max > $reports/13_eco.txt
report_tns >> $reports/13_eco.txt
report_worst_slack -min >> $reports/13_eco.txt
report_check_types -max_slew -max_capacitance -violators >> $reports/13_eco.txt
