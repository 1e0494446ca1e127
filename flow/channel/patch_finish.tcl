# The patched partition's final database, checks, parasitics and reports
# The base's fill stays as it was: the patch moves no cell.
source flow/channel/setup.tcl
open_stage 13_patch
set reports $results/reports
file mkdir $reports
check_placement -verbose

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# checks
check_antennas
detailed_route -check_only -output_drc $reports/13_final_drc.rpt

# timing on extracted wires, at the session's corner and at FF
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
refresh_constraints [list extracted_wires $results/final.spef]
report_worst_slack -max > $reports/13_final_slack.txt
report_tns >> $reports/13_final_slack.txt
report_worst_slack -min >> $reports/13_final_slack.txt
report_clock_skew > $reports/13_final_skew.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pin fanout} -digits 1 > $reports/13_final_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/13_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/13_final_electrical.txt
report_clock_arrival $reports/13_final_arrival.txt

# the patch's own paths
set patched [get_cells {spare_*}]
report_checks -through [get_pins -of_objects [get_nets {park*}]] -path_delay max -group_path_count 20 \
    -endpoint_path_count 1 -fields {slew cap} -digits 1 > $reports/13_final_patch_paths.txt
report_checks -through [get_pins -of_objects [get_nets {park*}]] -path_delay min -group_path_count 20 \
    -endpoint_path_count 1 -digits 1 >> $reports/13_final_patch_paths.txt
