# Timing of the final partition at one corner (FLOW_CORNER), on extracted wires
source flow/channel/setup.tcl
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
refresh_constraints [list extracted_wires $results/final_$corner.spef]

set reports $results/reports
file mkdir $reports
set report $reports/11_final_$corner.txt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
