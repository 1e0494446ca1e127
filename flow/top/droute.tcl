# Detailed routing

source flow/top/setup.tcl
open_stage 10_groute propagated

set reports $results/reports
file mkdir $reports

detailed_route -output_drc $reports/11_droute_drc.rpt -droute_end_iter 64 -verbose 1

save_stage 11_droute
