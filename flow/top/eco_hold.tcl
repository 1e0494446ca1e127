# Hold ECO at FF on the routed top
# Hold cells go in on the routed database and only the nets they touch are
# routed again, by the tool's own repair on extracted wires.

set ::env(FLOW_CORNER) FF
source flow/top/setup.tcl
open_stage 11_droute propagated

set reports $results/reports
file mkdir $reports
refresh_constraints [list extracted_wires $results/12_eco_hold_before.spef]
report_worst_slack -min > $reports/12_eco_hold_before.txt
report_tns -min >> $reports/12_eco_hold_before.txt

source $::env(FLOW_HOOKS)/routed_repair.tcl
routed_repair hold 4 $platform/rcx_patterns.rules
detailed_route -check_only -output_drc $reports/12_eco_hold_drc.rpt
save_stage 12_eco_hold

refresh_constraints [list extracted_wires $results/12_eco_hold.spef]
report_worst_slack -min > $reports/12_eco_hold.txt
report_tns -min >> $reports/12_eco_hold.txt
