# Placement of the strip's logic, port buffers and timing repair at the slow corner

source flow/top/setup.tcl
open_stage 4_grid

# Signals on M2 to M7, clock trunks on M6 and M7 only
set_routing_layers -signal M2-M7 -clock M6-M7

# Repair would swap freely into SLVT, which the specification caps at 28% of
# cells. It first works in LVT and RVT, and only the paths still failing
# then get SLVT by a swap of threshold alone.
set_dont_use *_ASAP7_75t_SL

global_placement -timing_driven -density 0.55

# Every switching port gets its own buffer in the band or the strip
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

repair_timing -setup
unset_dont_use *_ASAP7_75t_SL
set_dont_use [lmap cell $dont_use_cells { string map {SDF SDFL} $cell }]
repair_timing -setup -sequence vt_swap
detailed_placement
check_placement

# Cells, utilization of the rows and the SLVT share
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
set cells 0
set taps 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr taps
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}

# Timing at the slow corner with the grade
estimate_parasitics -placement
set report $results/5_place.rpt
set out [open $report w]
puts $out [format "cells %d and %d taps, cell area %.1f um2 in %.1f um2 of rows, utilization %.1f%%" \
    $cells $taps $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
puts $out [format "SLVT %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / $cells}]]
close $out
report_design_area >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format full -fields {slew cap fanout} >> $report

# Worst path across each kind of boundary
set block_pins [get_pins -of_objects [get_cells -filter "ref_name == csu_channel"]]
group_path -name into_channels -to [get_pins $block_pins -filter "direction == input"]
group_path -name from_channels -through [get_pins $block_pins -filter "direction == output"]
group_path -name from_ports -from [all_inputs]
group_path -name to_ports -to [all_outputs]
report_checks -path_delay max -group_path_count 1 -format end >> $report

save_stage 5_place
