# Hold ECO at FF on the routed top
# Hold cells go in on the routed database and only the nets they touch are
# routed again, by the tool's own repair on extracted wires.

set ::env(FLOW_CORNER) FF
source flow/top/setup.tcl
open_stage 11_droute propagated

set reports $results/reports
file mkdir $reports
refresh_constraints [list extracted_wires $results/12_eco_hold_before.spef]
report_worst_slack -min > $reports/12_eco_hold_before.txt
report_tns -min >> $reports/12_eco_hold_before.txt

# A hold buffer between a port buffer and its output port would drive the
# board's load (a BUFx2 there gave 80 ps at SS), so the port nets are held
# and the padding goes ahead of the port buffer.
set port_nets [get_nets -of_objects [get_ports -filter "direction == output"]]
set_dont_touch $port_nets
source $::env(FLOW_HOOKS)/routed_repair.tcl
routed_repair hold 10 $platform/rcx_patterns.rules
unset_dont_touch $port_nets
detailed_route -check_only -output_drc $reports/12_eco_hold_drc.rpt
save_stage 12_eco_hold

refresh_constraints [list extracted_wires $results/12_eco_hold.spef]
report_worst_slack -min > $reports/12_eco_hold.txt
report_tns -min >> $reports/12_eco_hold.txt

# Hold at FF for the SS stage
# The next stage, at SS, takes hold buffers off paths that miss setup. It
# must know what each endpoint keeps at FF, so each endpoint's hold slack
# and each hold buffer's delay at FF go into a file.
set out [open $results/12_eco_hold_ff.txt w]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 200] {
    puts $out [format "end %s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach cell [get_cells hold*] {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set delay 1e9
    foreach edge {rise fall} {
        set delay [expr {min($delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
    }
    puts $out [format "pad %s %.2f" [get_full_name $cell] $delay]
}

# The SS stage may give a hold buffer of an input path its faster twin.
# What that costs at FF is measured here, twin by twin, and put back.
proc pad_delay {cell} {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set delay 1e9
    foreach edge {rise fall} {
        set delay [expr {min($delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
    }
    return $delay
}
set input_pads {}
foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne "" && [string match hold* [get_full_name $cell]]} { dict set input_pads [get_full_name $cell] 1 }
    }
}
foreach name [dict keys $input_pads] {
    set inst [[ord::get_db_block] findInst $name]
    set original [$inst getMaster]
    while {[regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base flavor]} {
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {R L L SL} $flavor]]
        if {$twin eq "NULL"} break
        $inst swapMaster $twin
        puts $out [format "twin %s %s %.2f" $name [$twin getName] [pad_delay [get_cells $name]]]
    }
    $inst swapMaster $original
}
close $out
