# Hold ECO at FF on the routed partition
# Extraction at FF finds hold misses of a few ps into the SRAMs that
# global-route estimates hid. Hold cells go in on the routed database, and
# only the nets they touch are routed again, by the tool's own repair.
# Hold is repaired to 13 ps, so that the partition keeps 10 ps once flat
# timing at the top reads it some 5 ps worse and the last ECO at SS has
# taken its share.
set ::env(FLOW_CORNER) FF
source flow/channel/setup.tcl
open_stage 10_droute
set reports $results/reports
file mkdir $reports
refresh_constraints [list extracted_wires $results/11_eco_hold_before.spef]
report_worst_slack -min > $reports/11_eco_hold_before.txt
report_tns -min >> $reports/11_eco_hold_before.txt

source $::env(FLOW_HOOKS)/routed_repair.tcl
routed_repair hold 13 $platform/rcx_patterns.rules
detailed_route -check_only -output_drc $reports/11_eco_hold_drc.rpt
save_stage 11_eco_hold

refresh_constraints [list extracted_wires $results/11_eco_hold.spef]
report_worst_slack -min > $reports/11_eco_hold.txt
report_tns -min >> $reports/11_eco_hold.txt
