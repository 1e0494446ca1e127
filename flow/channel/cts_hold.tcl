# Hold repair at the fast corner behind the clock tree
# The SRAMs ask 50 ps of hold at every corner, and the fast corner's short
# paths miss it where the slow corner's meet it, so hold is repaired here at
# FF with the grade's fast derates. The next stage repairs setup at SS again.
set ::env(FLOW_CORNER) FF
source flow/channel/setup.tcl
open_stage 8_cts
clock_wire_rc
refresh_constraints {estimate_parasitics -placement}
set reports $results/reports
file mkdir $reports
report_worst_slack -min > $reports/8_hold_before.txt
report_tns -min >> $reports/8_hold_before.txt

repair_hold 10
detailed_placement
check_placement -verbose
save_stage 8_hold

estimate_parasitics -placement
report_worst_slack -min > $reports/8_hold.txt
report_tns -min >> $reports/8_hold.txt
report_worst_slack -max >> $reports/8_hold.txt
