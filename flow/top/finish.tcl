# Fill, the final database, extraction and the final reports

source flow/top/setup.tcl
open_stage 13_eco propagated

set reports $results/reports
file mkdir $reports

# Recovery on extracted wires
# What setup lost from the global routes to the extracted wires is won back
# by threshold swaps alone, which leave the routes as they are. Paths under
# 8 ps are swapped, for the 5 ps of setup that we keep in sign-off, whose
# reading of a path differs from this one by a few ps.
refresh_constraints [list extracted_wires $results/13_eco.spef]
swap_failing_paths 8 20 4

# Fill
# The router wants each gap filled in the implant of the cells beside it,
# so every threshold flavour gets its fillers.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Checks
check_antennas -report_file $reports/final_antennas.txt
detailed_route -check_only -output_drc $reports/final_drc.rpt

# Timing on extracted wires
refresh_constraints [list extracted_wires $results/final.spef]
report_worst_slack -max > $reports/final_slack.txt
report_tns >> $reports/final_slack.txt
report_worst_slack -min >> $reports/final_slack.txt
report_clock_skew -include_internal_latency > $reports/final_skew.txt
report_clock_latency -include_internal_latency >> $reports/final_skew.txt
report_insertion $reports/final_insertion.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area > $reports/final_area.txt
report_cells $reports/final_cells.txt
