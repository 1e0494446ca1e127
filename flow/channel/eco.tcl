# ECO on the routed partition at SS: slew, setup and hold on extracted wires
# The repair of the layout tool prices wires by estimates, so the repair on
# extracted wires, which routes the cells it adds, comes from the tool's
# hook. Long nets to the SRAM pins break the 70 ps slew limit once
# extracted. Setup is repaired to 12 ps, since sign-off has read the worst
# paths between the two halves of the tree up to 9 ps worse than this
# session does.
source flow/channel/setup.tcl
open_stage 11_eco_hold
set reports $results/reports
file mkdir $reports
refresh_constraints [list extracted_wires $results/12_eco_before.spef]
report_worst_slack -max > $reports/12_eco_before.txt
report_tns >> $reports/12_eco_before.txt
report_worst_slack -min >> $reports/12_eco_before.txt
report_check_types -max_slew -max_capacitance -violators >> $reports/12_eco_before.txt

source $::env(FLOW_HOOKS)/routed_repair.tcl
routed_repair all 4 $platform/rcx_patterns.rules 12
detailed_route -check_only -output_drc $reports/12_eco_drc.rpt
save_stage 12_eco

refresh_constraints [list extracted_wires $results/12_eco.spef]
report_worst_slack -max > $reports/12_eco.txt
report_tns >> $reports/12_eco.txt
report_worst_slack -min >> $reports/12_eco.txt
report_check_types -max_slew -max_capacitance -violators >> $reports/12_eco.txt
