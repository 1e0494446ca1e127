# Clock arrival of clk at the port registers, flat across both levels, at one corner

source flow/checks/flat_session.tcl
set report_file [setting CHECK_REPORT]

# clock pins of the rising-edge flops
set clock_pin {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} continue
    dict set clock_pin [get_full_name $cell] $pin
}

# registers at the far end of the port paths
proc path_registers {side args} {
    set found {}
    foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
        set cell [get_full_name [get_cells -of_objects [get_property $path $side]]]
        if {[dict exists $::clock_pin $cell] && $cell ni $found} { lappend found $cell }
    }
    return $found
}
set groups {}
dict set groups adc [path_registers endpoint -from [get_ports adc*]]
dict set groups dac [path_registers startpoint -to [get_ports dac*]]
dict set groups sweep [path_registers startpoint -to [get_ports sweep_*]]

# The budgets count from the mean over the top's own registers, as in the
# top's sign-off, where the partitions are macros.
dict set groups top [lmap name [dict keys $clock_pin] {
    if {[string match u_channel?/* $name]} continue
    set name
}]

proc spread {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# One line a group: early, late and midway arrivals of the rising edge
proc arrival_table {title} {
    set lines [list $title]
    lappend lines [format "  %-6s %5s %10s %10s %10s %10s %10s %10s %10s" group flops \
        "early min" "early mean" "late mean" "late max" "mid min" "mid mean" "mid max"]
    dict for {group names} $::groups {
        set early {}
        set late {}
        set middle {}
        foreach name $names {
            set pin [dict get $::clock_pin $name]
            set low [get_property $pin arrival_min_rise]
            set high [get_property $pin arrival_max_rise]
            lappend early $low
            lappend late $high
            lappend middle [expr {($low + $high) / 2.0}]
        }
        lassign [spread $early] early_min early_mean
        lassign [spread $late] - late_mean late_max
        lassign [spread $middle] middle_min middle_mean middle_max
        lappend lines [format "  %-6s %5d %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $group [llength $names] \
            $early_min $early_mean $late_mean $late_max $middle_min $middle_mean $middle_max]
    }
    return $lines
}

set lines [list "port_latency: clk at $corner in $mode, ps from the clk port"]
set failed 0
dict for {group names} $groups {
    if {![llength $names]} {
        lappend lines "port_latency: FAIL  no $group register found"
        incr failed
        continue
    }
    set names [lsort $names]
    lappend lines "  $group: [llength $names] flops, [lindex $names 0] to [lindex $names end]"
}

# The clock ports as the SoC's clocks see them: the transition of the
# rising edge at the port (sign-off's driving cell into the port's load)
# and that load, each as the timer's early and late values.
file mkdir [file dirname $report_file]
foreach port {clk reg_clk} {
    set net_report [file rootname $report_file]_$port.net
    report_net -digits 2 [get_full_name [get_nets -of_objects [get_ports $port]]] > $net_report
    set load ""
    set in [open $net_report]
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*Total capacitance:\s*(\S+)} $line - load]} break
    }
    close $in
    file delete $net_report
    if {$load eq ""} {
        lappend lines "port_latency: FAIL  no total capacitance in the net report of $port"
        incr failed
        continue
    }
    lappend lines [format "  port %-8s rise transition early %.1f late %.1f ps, load %s fF" $port \
        [get_property [get_ports $port] slew_min_rise] [get_property [get_ports $port] slew_max_rise] $load]
}

if {!$failed} {
    lappend lines {*}[arrival_table "with the grade's derates"]

    # The early and late loads differ even without derates, so the second
    # table shows how much of the band is the derates' own.
    unset_timing_derate
    lappend lines {*}[arrival_table "without derates"]
}

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {$failed} { exit 1 }
