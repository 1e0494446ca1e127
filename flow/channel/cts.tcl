# Clock tree from the south-edge pin, and repair on the propagated clock
source flow/channel/setup.tcl
open_stage 7_place
estimate_parasitics -placement

# tree
# The trunk from the pin down to the last buffers above the registers keeps
# to M5 and M6 (set_routing_layers -clock); only the leaf nets go lower.
# The SRAMs are sinks of the same tree as the flops, so their clock and
# that of the logic around them come from one set of leaf buffers.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 25 -apply_ndr root_only
set_propagated_clock [all_clocks]

# constraints again
# Port budgets count from the mean clock arrival of the registers, which
# the tree has just set.
set ::clock_tree_built 1
refresh_constraints {estimate_parasitics -placement}

# repair
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
limit_slvt 0.28 50
detailed_placement
check_placement -verbose

save_stage 8_cts

# reports
set reports $results/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max > $reports/8_cts_slack.txt
report_tns >> $reports/8_cts_slack.txt
report_worst_slack -min >> $reports/8_cts_slack.txt
report_clock_skew > $reports/8_cts_skew.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/8_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/8_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_cts_electrical.txt
report_vt $reports/8_cts_vt.txt

# clock arrival at the flops and at the SRAMs
set report [open $reports/8_cts_arrival.txt w]
set flops {}
set macros {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    lappend flops $arrival
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64"] -filter "name == clk"] {
    puts $report [format "sram %-40s %7.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
set flops [lsort -real $flops]
puts $report [format "flops %d: min %.1f mean %.1f max %.1f" [llength $flops] [lindex $flops 0] \
    [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] [lindex $flops end]]
close $report
