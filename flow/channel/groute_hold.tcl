# Hold repair at the fast corner on global routes
# As behind the tree, at FF with the grade's fast derates. The routes are
# laid again, as the last stage left them, to price the wires.
set ::env(FLOW_CORNER) FF
source flow/channel/setup.tcl
open_stage 9_groute
set reports $results/reports
file mkdir $reports
set_global_routing_layer_adjustment M2-M6 0.25
global_route
refresh_constraints {estimate_parasitics -global_routing}
report_worst_slack -min > $reports/9_hold_before.txt
report_tns -min >> $reports/9_hold_before.txt

global_route -start_incremental
repair_hold 12
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_hold_congestion.rpt
save_stage 9_hold

estimate_parasitics -global_routing
report_worst_slack -min > $reports/9_hold.txt
report_tns -min >> $reports/9_hold.txt
report_worst_slack -max >> $reports/9_hold.txt
