# Flat timing of both levels in one mode at one corner

source flow/checks/flat_session.tcl
set report_file [setting CHECK_REPORT]
set path_count [setting CHECK_PATHS 10]

# One line a path: slack, the levels it joins and its two ends
proc path_line {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set from [level_of $start]
    set to [level_of $end]
    set mark [expr {$from ne $to && ([string match u_channel* $from] || [string match u_channel* $to]) ? "crossing" : ""}]
    format "  %8.1f  %-10s %-10s %-8s %s -> %s" [get_property $path slack] $from $to $mark \
        [get_full_name $start] [get_full_name $end]
}

proc total_negative {side} {
    with_output_to_variable text { report_tns -$side -digits 3 }
    if {![regexp {tns \w+ (-?[0-9.]+)} $text -> tns]} { error "flat timing: can't read '$text'" }
    return $tns
}

set lines {}
set failed 0
lappend lines "flat_timing: mode $mode, corner $corner"
lappend lines "  top $top_netlist, $top_parasitics"
lappend lines "  partition $channel_netlist, $channel_parasitics (u_channel0 to u_channel5)"
lappend lines "  parasitics on every loaded net; $bare drivers without a load have none"

# The boundary of each partition, for the paths that cross it
set boundary [get_pins u_channel*/*]
if {[llength $boundary] < 6} { error "flat timing: found no partition pins" }

# Every path must keep the release margin. Sign-off's timer takes the
# reference clock of an output budget late for setup and early for hold, so
# this check is the one that holds the DAC and sweep outputs to it.
set margin [setting CHECK_MARGIN_PS 5]
set converter_outputs [get_ports {dac* sweep_*}]
set converter_inputs [get_ports adc*]
if {![llength $converter_outputs] || ![llength $converter_inputs]} { error "flat timing: found no converter ports" }

# setup at SS, hold at every corner
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
foreach side $sides {
    set check [dict get {max setup min hold} $side]
    set worst [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
        lappend lines "flat_timing: FAIL  no $check path found"
        incr failed
        continue
    }
    set wns [get_property [lindex $worst 0] slack]
    set tns [total_negative $side]
    set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack]
    set crossing_wns [expr {[llength $crossing] ? [format %.1f [get_property [lindex $crossing 0] slack]] : "none"}]
    set verdict [expr {$wns < $margin ? "FAIL" : "pass"}]
    if {$wns < $margin} { incr failed }
    lappend lines [format "flat_timing: %s  %s %s %s: WNS %.1f ps (margin %s ps), TNS %.1f ps, across a partition boundary WNS %s ps" \
        $verdict $check $mode $corner $wns $margin [expr {$tns * 1.0}] $crossing_wns]

    # converter ports
    set port_slack {}
    foreach {name ports direction} [list outputs $converter_outputs -to inputs $converter_inputs -from] {
        set path [find_timing_paths -path_delay $side $direction $ports -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        lappend port_slack [expr {[llength $path] ? [format "%s %.1f ps" $name [get_property [lindex $path 0] slack]] : "$name none"}]
    }
    lappend lines "  converter ports (dac*, sweep_* out; adc* in): [join $port_slack {, }]"

    lappend lines "  worst $check paths:"
    set paths [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
        lappend lines [path_line $path]
    }
    lappend lines "  worst $check paths through a partition pin:"
    foreach path [lrange $crossing 0 [expr {$path_count - 1}]] {
        lappend lines [path_line $path]
    }
}

if {$failed} {
    lappend lines "flat_timing: $mode $corner FAIL"
} else {
    lappend lines "flat_timing: $mode $corner pass"
}
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {$failed} { exit 1 }
