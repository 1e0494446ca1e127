# Fill, checks, parasitics and the final database
source flow/channel/setup.tcl
open_stage 12_eco
set reports $results/reports
file mkdir $reports

# Every row is filled, taps kept, so the wells run unbroken. Each
# threshold flavour takes fillers of its own implant.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# checks
check_antennas
detailed_route -check_only -output_drc $reports/11_final_drc.rpt

# timing on extracted wires
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
refresh_constraints [list extracted_wires $results/final.spef]
report_worst_slack -max > $reports/11_final_slack.txt
report_tns >> $reports/11_final_slack.txt
report_worst_slack -min >> $reports/11_final_slack.txt
report_clock_skew > $reports/11_final_skew.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/11_final_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/11_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_final_electrical.txt
report_design_area > $reports/11_final_area.txt
report_vt $reports/11_final_vt.txt
report_clock_arrival $reports/11_final_arrival.txt
