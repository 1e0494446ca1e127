# Clock trees of clk and reg_clk, then repair at SS on the propagated clocks

source flow/top/setup.tcl
open_stage 8_place ideal

# Same threshold rule as placement
set_dont_use *_ASAP7_75t_SL

# A partition's clock pin must load the tree as its own root buffer does.
# A view written with an ideal clock inside lumps all its registers' clock
# pins onto it (1.7 pF), and a tree built against that is meaningless.
set pin_load [get_property [get_lib_pins */csu_channel/clk] capacitance]
if {$pin_load > 20} {
    error "cts: the partition's clk pin loads $pin_load fF in $channel_lib; the tree needs a view with the partition's own tree"
}

# Trees
# clk comes in at the southwest corner. Its trunk runs along the strip on
# the clock layers M6 and M7 to the middle, where it branches to the
# partitions and to the strip's own sub-trees. Each partition is a sink
# that carries its internal insertion in its timing view, so the strip's
# registers are balanced against the partitions' registers, not their pins.
# reg_clk gets a small tree of its own at the west end.
# Leaves drive at most 16 registers. With the default of 64 the strip's
# sub-trees came out deeper and its registers 65 ps later, and after repair
# the solver's paths between gated groups missed by 50 ps instead of 7,
# from the derates on the longer branches that launch and capture do not
# share.
estimate_parasitics -placement
# The trunk runs up to 620 um from the corner. With BUFx12f at most and the
# wider rule on its first level only, the registers' insertion reached 681 ps
# against the 646 ps budget; BUFx16f and BUFx24 and the rule on the upper
# half of the tree bring it to about 622 ps.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    -max_skew 25 -sink_clustering_size 16 -apply_ndr half

# Constraints again
# The port budgets count from the registers' mean clock arrival, which the
# tree has just set.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
refresh_constraints {estimate_parasitics -placement}

# Repair
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use *_ASAP7_75t_SL
set_dont_use [lmap cell $dont_use_cells { string map {SDF SDFL} $cell }]
repair_timing -setup -setup_margin 5 -sequence vt_swap -few_cells
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

save_stage 9_cts

# Reports
set reports $results/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max > $reports/9_cts_slack.txt
report_tns >> $reports/9_cts_slack.txt
report_worst_slack -min >> $reports/9_cts_slack.txt
report_clock_skew -include_internal_latency > $reports/9_cts_skew.txt
report_clock_latency -include_internal_latency >> $reports/9_cts_skew.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/9_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/9_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_cts_electrical.txt
report_cts -out_file $reports/9_cts_tree.txt
report_cells $reports/9_cts_cells.txt
report_insertion $reports/9_cts_insertion.txt
