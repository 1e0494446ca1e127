# Global routing and repair on its parasitics
source flow/channel/setup.tcl
open_stage 8_hold
set reports $results/reports
file mkdir $reports

# global routing
# M2 to M6 carry the signals, with M1 left to the cells' pins. A quarter of
# each layer is held back for the detailed router.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $reports/9_groute_congestion.rpt -verbose
refresh_constraints {estimate_parasitics -global_routing}
report_worst_slack -max > $reports/9_groute_slack_before.txt
report_tns >> $reports/9_groute_slack_before.txt
report_worst_slack -min >> $reports/9_groute_slack_before.txt

# repair on global-route parasitics
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 8
repair_hold 3
limit_slvt 0.28 50 {estimate_parasitics -global_routing}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_groute_congestion_final.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $reports/9_groute_slack.txt
report_tns >> $reports/9_groute_slack.txt
report_worst_slack -min >> $reports/9_groute_slack.txt
report_vt $reports/9_groute_vt.txt
save_stage 9_groute

