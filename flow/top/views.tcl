# Hand-off views of the routed top: one corner's timing view and extraction, and at SS the abstract and SDCs
# Run once for each corner (FLOW_CORNER), with CONSTRAINTS_NO_DRIVERS set.
source flow/top/setup.tcl
if {![info exists ::env(CONSTRAINTS_NO_DRIVERS)]} {
    error "views: the SDC must be read without its driving cells (CONSTRAINTS_NO_DRIVERS)"
}
read_db $results/final.odb
set views $results/views
file mkdir $views
set ::clock_tree_built 1
read_sdc $constraints

# Sign-off's extraction, not the flow's: the flow's reads the trunk some
# 11 ps faster to a partition's clock pin, and the view's port arcs with it.
set parasitics [setting TOP_VIEW_SPEF ""]
if {![file exists $parasitics]} { error "views: no sign-off extraction '$parasitics' (TOP_VIEW_SPEF)" }
# cp, not file copy, which keeps the source's time to the second and so
# leaves the copy older than its source in make's eyes
exec cp $parasitics $views/${design}_$corner.spef
refresh_constraints [list read_spef $views/${design}_$corner.spef]

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# abstract
# Every layer up to the M9 mesh is blocked over the whole die. The supply
# pins are those of the grid, the M8 strap ends and the rail ends on the
# die's edges; the mesh under the bumps is not a pin.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # sign-off modes
    # Each mode is read with the driving cells, as sign-off reads it, and
    # keeps the SS derates and port budgets. set_mode drops the flow mode's
    # constraints, which would otherwise stay under the mode's own.
    unset ::env(CONSTRAINTS_NO_DRIVERS)
    foreach ::SIGNOFF_MODE {func shift} {
        set_mode $::SIGNOFF_MODE
        read_sdc $constraints
        write_sdc $views/${design}_$::SIGNOFF_MODE.sdc
    }
}
