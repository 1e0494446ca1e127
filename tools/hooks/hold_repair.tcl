# Hold repair with laypnr's own options.
#
# set_hold_padding missed|narrow chooses which ends a hold repair pads:
#   missed  only the ends whose hold slack is under the margin
#           (repair_timing -hold_missed_only)
#   narrow  those and, as the repair does by default, ends that meet the
#           margin narrowly
# repair_hold MARGIN repairs hold to MARGIN ps at the session's corner, and
# routed_repair (routed_repair.tcl) follows the same choice.
if {![info exists ::hold_padding]} { set ::hold_padding narrow }

proc set_hold_padding {padding} {
    if {$padding ni {missed narrow}} {
        error "set_hold_padding: missed or narrow, not '$padding'"
    }
    set ::hold_padding $padding
}

proc hold_padding_options {} {
    if {$::hold_padding eq "missed"} { return -hold_missed_only }
    return {}
}

proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin {*}[hold_padding_options]
}
