# Setup and hold of a routed level at one corner (FLOW_CORNER), on sign-off's
# extraction, in the flow's mode or sign-off's functional one (REPORT_MODE
# flow or func), as the swap stage times that level
if {$::env(REPORT_MODE) eq "func"} {
    set ::SIGNOFF_MODE func
} elseif {$::env(REPORT_MODE) ne "flow"} {
    error "timing_report: REPORT_MODE is flow or func, not $::env(REPORT_MODE)"
}
if {$::env(REPORT_LEVEL) eq "top"} {
    source flow/top/setup.tcl
    read_db $::env(REPORT_DB)
    set ::clock_tree_built 1
    read_sdc $constraints
} else {
    source flow/channel/setup.tcl
    read_db $::env(REPORT_DB)
    set ::clock_tree_built 1
    read_sdc constraints/$design.sdc
}
read_spef $::env(REPORT_SPEF)
if {$::env(REPORT_LEVEL) eq "top"} { read_sdc $constraints }

set stream [open $::env(REPORT_FILE) w]
puts $stream [format "corner %s: worst setup %.2f ps, worst hold %.2f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
foreach {delay label} {max setup min hold} {
    puts $stream "20 worst $label endpoints"
    set paths [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $paths 0 19] {
        puts $stream [format "%8.2f %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
close $stream
puts [exec head -1 $::env(REPORT_FILE)]
