# Hand-off views of the routed partition: one corner's timing view, and at SS the abstract and SDC
# Run once for each corner (FLOW_CORNER), with CONSTRAINTS_NO_DRIVERS set.
source flow/channel/setup.tcl
if {![info exists ::env(CONSTRAINTS_NO_DRIVERS)]} {
    error "views: the SDC must be read without its driving cells (CONSTRAINTS_NO_DRIVERS)"
}
read_db $results/final.odb
set views $results/views/routed
file mkdir $views
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
refresh_constraints [list extracted_wires $views/csu_channel_$corner.spef]

write_timing_model -library_name csu_channel_$corner -cell_name csu_channel $views/csu_channel_$corner.lib

# The SS session also writes the abstract and the SDC.
# Every layer that the partition uses is blocked over its outline, so the
# top routes over it on M7 only.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/csu_channel.lef
    write_sdc $views/csu_channel.sdc
}
