# Placement views of the partition: one corner's timing view, and at SS the abstract
# Run once for each corner (FLOW_CORNER), with CONSTRAINTS_NO_DRIVERS set.
source flow/channel/setup.tcl
open_stage 7_place

if {![info exists ::env(CONSTRAINTS_NO_DRIVERS)]} {
    error "views: the SDC must be read without its driving cells (CONSTRAINTS_NO_DRIVERS)"
}
set views $results/views
file mkdir $views

# planned clock insertion
# The view rests on the placed cells with estimated wires and on ideal
# clocks. With no tree yet, the clock gets the insertion planned for the
# partition's own tree (280 ps at SS), so every arc counts it and the top
# sees the partition's registers that much after its clock pin. TT and FF
# are scaled from SS by the delay of the partition's scan_en buffer tree at
# each corner (0.74 and 0.64).
set insertion [dict get {SS 280 TT 210 FF 180} $corner]
set_clock_latency $insertion [get_clocks clk]

estimate_parasitics -placement
write_timing_model -library_name csu_channel_$corner -cell_name csu_channel $views/csu_channel_$corner.lib

# abstract
# Every layer that the partition uses is blocked over the whole outline,
# so the top routes over it on M7 only. Its pins stay open on their edges,
# and the supply pins on the M6 straps.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/csu_channel.lef
}
