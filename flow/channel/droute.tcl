# Detailed routing
source flow/channel/setup.tcl
open_stage 9_hold
set reports $results/reports
file mkdir $reports

# detailed routing
detailed_route -output_drc $reports/10_droute_drc.rpt -droute_end_iter 64 -verbose 1
save_stage 10_droute
