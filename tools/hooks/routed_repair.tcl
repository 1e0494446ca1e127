# Repair on extracted wires of a routed design, with laypnr's own command.
# routed_repair WHAT MARGIN RULES ?SETUP_MARGIN? ?SLEW_MARGIN?, at the
# session's corner, routing and extracting again itself, with RULES as the
# extraction rules:
#   hold  hold to MARGIN ps, and setup, which has room at a fast corner
#   all   slew, capacitance and setup limits, setup to SETUP_MARGIN ps
#         (default 0), slew to SLEW_MARGIN percent under its limit
#         (repair_design -slew_margin, default 0) and hold to MARGIN ps
# Hold padding follows set_hold_padding (hold_repair.tcl).
source [file join [file dirname [info script]] hold_repair.tcl]
proc routed_repair {what hold_margin rules {setup_margin 0} {slew_margin 0}} {
    set options [list -rounds 3 -hold_margin $hold_margin -setup_margin $setup_margin \
        -extract_args [list -ext_model_file $rules]]
    set padding [hold_padding_options]
    if {[llength $padding]} { lappend options -hold_args $padding }
    if {$slew_margin > 0} { lappend options -design_args [list -slew_margin $slew_margin] }
    if {$what eq "hold"} {
        lappend options -skip_design
    } elseif {$what ne "all"} {
        error "routed_repair: hold or all, not '$what'"
    }
    repair_routed_timing {*}$options
}
