# Placement with design and timing repair, judged at the slow corner with the grade
source flow/channel/setup.tcl
open_stage 6_scan_stitch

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
# Repair reaches for SLVT wherever it gains a little. Cells whose worst path
# keeps more than 50 ps go back to their LVT twin, most slack first, in
# rounds of at most 1,000 with the timing updated between them, until SLVT
# holds at most 28% of the cells or no SLVT cell has that much room. The
# twins share one footprint, so the placement stands.
set slvt_share 0.28
set room 50
set batch 1000
for {set round 0} {$round < 30} {incr round} {
    set cells [[ord::get_db_block] getInsts]
    set slvt {}
    foreach inst $cells {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { lappend slvt $inst }
    }
    set excess [expr {[llength $slvt] - int($slvt_share * [llength $cells])}]
    if {$excess <= 0} break
    set spare {}
    foreach inst $slvt {
        set slack 1e30
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        if {$slack > $room} { lappend spare [list $inst $slack] }
    }
    if {![llength $spare]} break
    foreach entry [lrange [lsort -real -decreasing -index 1 $spare] 0 [expr {min($excess, $batch) - 1}]] {
        set inst [lindex $entry 0]
        set twin [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
        if {$twin ne "NULL"} { $inst swapMaster $twin }
    }
    estimate_parasitics -placement
}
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

# threshold mix of the standard cells
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]} { dict incr counts $flavor }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $reports/7_place_vt.txt w]
dict for {flavor count} $counts {
    puts $report [format "%-3s %7d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $report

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
