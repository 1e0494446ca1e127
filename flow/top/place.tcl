# Placement of the strip's logic, port buffers and timing repair at the slow corner

source flow/top/setup.tcl
open_stage 7_scan_stitch

# spare groups
# The strip is 26 um high, so a group every 30 um along it on two staggered
# lines keeps each register within 16 um of one, the registers between the
# partitions too, for about 1% of the logic cells.
source flow/spares.tcl
lassign [place_spares 30.0 13.0 20.0] groups farthest
if {$farthest > 20.0} { error "spares: a register lies $farthest um from the nearest group" }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repair would swap freely into SLVT, which the specification caps at 28% of
# cells. It first works in LVT and RVT, and only the paths still failing
# then get SLVT by a swap of threshold alone.
set_dont_use *_ASAP7_75t_SL

# The stitch added a wire to every flop, so the placement is refreshed,
# again without the placer's own buffering
global_placement -incremental -timing_driven -density 0.55 -keep_resize_below_overflow 0

# Every switching port gets its own buffer in the band or the strip
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
unset_dont_use *_ASAP7_75t_SL
set_dont_use [lmap cell $dont_use_cells { string map {SDF SDFL} $cell }]
repair_timing -setup -sequence vt_swap
detailed_placement
check_placement

save_stage 8_place

# Timing at the slow corner with the grade
estimate_parasitics -placement
set reports $results/reports
file mkdir $reports
set report $reports/8_place.rpt
report_cells $report
report_design_area >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format full -fields {slew cap fanout} >> $report

# Worst paths of each group
# Each line gives the two ends and how far apart their pins were placed.
# A group's paths are picked by the names of the registers that the RTL
# gives the strip.
proc location {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set box [[$::block findBTerm $name] getBBox]
    } else {
        set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
        set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    }
    list [$box xCenter] [$box yCenter]
}
proc distance {from to} {
    lassign [location $from] x1 y1
    lassign [location $to] x2 y2
    format %.0f [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu)}]
}
set channels [get_cells -filter "ref_name == csu_channel"]
set groups [list \
    solver          [list -to [get_cells {u_xchan_solver.* fit_*_mid*}]] \
    solver          [list -from [get_cells u_xchan_solver.*]] \
    cfg_bus         [list -to [get_cells {u_cfg_fabric.* u_csr_top.* relay* return* cfg_*_b*}]] \
    resets          [list -from [get_cells u_core_reset.*]] \
    sweep           [list -to [get_cells {sync_* active_* start_*}]] \
    ports           [list -from [all_inputs]] \
    ports           [list -to [all_outputs]] \
    into_partitions [list -to [get_pins -of_objects $channels -filter "direction == input"]] \
    from_partitions [list -from $channels]]
set out [open $reports/8_place_groups.txt w]
puts $out [format "%-16s %9s %8s  %-44s %-44s" group slack um startpoint endpoint]
foreach {name selection} $groups {
    set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        puts $out [format "%-16s %9s" $name "no path"]
        continue
    }
    foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        puts $out [format "%-16s %9.1f %8s  %-44s %-44s" $name [get_property $path slack] [distance $start $end] \
            [get_full_name $start] [get_full_name $end]]
    }
}
close $out
