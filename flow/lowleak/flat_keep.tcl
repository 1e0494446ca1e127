# Release 1.3: cells of the partition that flat timing needs at their old flavour
#
# Flat timing of both levels (flow/checks/flat_session.tcl, func mode at
# SS) reads some of the partition's paths slower in some copies than the
# partition's own session does: where the inputs of a gate switch together,
# which depends on when the top's signals reach the partition's pins, the
# timer adds delay. Every cell of the partition on a setup path under
# KEEP_FLOOR_PS ps in any copy is written to KEEP_OUT, with those of
# KEEP_IN, so that the next swap leaves it as release 1.2 had it.
source flow/checks/flat_session.tcl

set floor [setting KEEP_FLOOR_PS]
set keep {}
if {[info exists ::env(KEEP_IN)] && [file exists $::env(KEEP_IN)]} {
    set stream [open $::env(KEEP_IN)]
    foreach name [split [string trim [read $stream]] \n] {
        if {$name ne ""} { dict set keep $name 1 }
    }
    close $stream
}
set before [dict size $keep]

set ends [find_timing_paths -path_delay max -slack_max $floor -group_path_count 1000000 -endpoint_path_count 10 \
    -unique_paths_to_endpoint]
set worst [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
foreach end $ends {
    foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        if {![regexp {^u_channel\d/(.+)/[^/]+$} $name -> cell]} continue
        dict set keep $cell 1
    }
}
set stream [open $::env(KEEP_OUT) w]
puts $stream [join [lsort [dict keys $keep]] \n]
close $stream
puts [format "flat_keep: %d paths under %s ps (worst %s ps), %d partition cells kept, %d new" \
    [llength $ends] $floor $worst [dict size $keep] [expr {[dict size $keep] - $before}]]
