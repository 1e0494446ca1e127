# Placement with design and timing repair, judged at the slow corner with the grade
source flow/channel/setup.tcl
open_stage 6_scan_stitch

# spare groups
# A group every 20 um across and 16 um up puts each register within 12 um
# of one, and about 1% of the logic cells into spares.
source flow/spares.tcl
lassign [place_spares 20.0 16.0 20.0] groups farthest
if {$farthest > 20.0} { error "spares: a register lies $farthest um from the nearest group" }

# The stitch added a wire to every flop, so the placement is refreshed.
global_placement -incremental -timing_driven -density 0.68 -skip_io
estimate_parasitics -placement

# Each switching port gets a buffer of its own, as sign-off asks.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design
detailed_placement

# setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

# threshold mix
limit_slvt 0.28 50
detailed_placement
check_placement -verbose

save_stage 7_place

# reports
set reports $results/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area > $reports/7_place_area.txt
report_worst_slack -max > $reports/7_place_slack.txt
report_tns >> $reports/7_place_slack.txt
report_worst_slack -min >> $reports/7_place_slack.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/7_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_place_electrical.txt

report_vt $reports/7_place_vt.txt

# worst paths by unit and logic depth
set report [open $reports/7_place_depth.txt w]
puts $report [format "%-9s %-6s %-34s %-34s %s" slack depth startpoint endpoint unit]
foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set depth 0
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} { incr depth }
    }
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set unit [lindex [split $finish .] 0]
    if {$unit eq $finish} { set unit top }
    puts $report [format "%-9.1f %-6d %-34s %-34s %s" [get_property $end slack] $depth $start $finish $unit]
}
close $report
