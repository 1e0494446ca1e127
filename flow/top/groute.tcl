# Global routing, and repair at SS on its parasitics

source flow/top/setup.tcl
open_stage 9_cts propagated

set reports $results/reports
file mkdir $reports

# Global routing
# Signals take M2 to M7; M8 and M9 carry only the grid. A quarter of each
# layer is held back for the detailed router.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/10_groute_congestion.rpt -verbose
refresh_constraints {estimate_parasitics -global_routing}
report_worst_slack -max > $reports/10_groute_slack_before.txt
report_tns >> $reports/10_groute_slack_before.txt
report_worst_slack -min >> $reports/10_groute_slack_before.txt

# Repair on the global routes
set_dont_use *_ASAP7_75t_SL
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 3
unset_dont_use *_ASAP7_75t_SL
set_dont_use [lmap cell $dont_use_cells { string map {SDF SDFL} $cell }]
repair_timing -setup -setup_margin 3 -sequence vt_swap -few_cells
# Only the ends under the margin, as in the tree stage
set_hold_padding missed
repair_hold 3
detailed_placement
global_route -end_incremental -congestion_report_file $reports/10_groute_congestion_final.rpt

save_stage 10_groute

# Reports
estimate_parasitics -global_routing
report_worst_slack -max > $reports/10_groute_slack.txt
report_tns >> $reports/10_groute_slack.txt
report_worst_slack -min >> $reports/10_groute_slack.txt
report_clock_skew -include_internal_latency >> $reports/10_groute_slack.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/10_groute_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_groute_electrical.txt
report_cells $reports/10_groute_cells.txt
