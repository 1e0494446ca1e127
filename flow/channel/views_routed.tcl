# Hand-off views of the routed partition: one corner's timing view and extraction, and at SS the abstract and SDCs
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

# The kit has one RC corner (rcx_patterns.rules), so the SPEF of every
# corner holds the same parasitics. CHANNEL_VIEW_SPEF takes sign-off's
# extraction of this corner in place of the flow's.
if {[info exists ::env(CHANNEL_VIEW_SPEF)] && $::env(CHANNEL_VIEW_SPEF) ne ""} {
    if {![file exists $::env(CHANNEL_VIEW_SPEF)]} { error "views: no extraction '$::env(CHANNEL_VIEW_SPEF)' (CHANNEL_VIEW_SPEF)" }
    # cp, not file copy, which keeps the source's time to the second and
    # so leaves the copy older than its source in make's eyes
    exec cp $::env(CHANNEL_VIEW_SPEF) $views/csu_channel_$corner.spef
    refresh_constraints [list read_spef $views/csu_channel_$corner.spef]
} else {
    refresh_constraints [list extracted_wires $views/csu_channel_$corner.spef]
}

write_timing_model -library_name csu_channel_$corner -cell_name csu_channel $views/csu_channel_$corner.lib

# The SS session also writes the abstract and the SDC.
# Every layer that the partition uses is blocked over its outline, so the
# top routes over it on M7 only.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/csu_channel.lef
    write_sdc $views/csu_channel.sdc

    # sign-off modes
    # Each mode is read with the driving cells, as sign-off reads it, and
    # keeps the SS derates and port budgets. set_mode drops the flow mode's
    # constraints, which would otherwise stay under the mode's own (the
    # scan_en multicycle among them).
    unset ::env(CONSTRAINTS_NO_DRIVERS)
    foreach ::SIGNOFF_MODE {func shift} {
        set_mode $::SIGNOFF_MODE
        read_sdc constraints/$design.sdc
        write_sdc $views/csu_channel_$::SIGNOFF_MODE.sdc
    }
}
