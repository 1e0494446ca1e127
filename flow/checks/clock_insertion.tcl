# Clock insertion and skew of clk over the registers of both levels

source flow/checks/flat_session.tcl
set report_file [setting CHECK_REPORT]
set insertion_limit 646.0
set skew_limit 120.0

# Late arrival of the rising clock at each register's clock pin, from the
# clk port at the southwest corner. Clock gates pass the clock on and are
# no registers, and the SRAMs are listed on their own.
set flops {}
set srams {}
set gates 0
set unclocked {}
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
        incr gates
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set entry [list [level_of $pin] $arrival [get_full_name $pin]]
    if {[string match fakeram* $master]} {
        lappend srams $entry
    } else {
        lappend flops $entry
    }
}

# count, min, mean and max of a list of entries
proc summary {entries} {
    set times [lsort -real [lmap entry $entries { lindex $entry 1 }]]
    list [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}

set lines {}
lappend lines "clock_insertion: clk at $corner in $mode, late arrivals with the grade's derates"
lappend lines [format "%-12s %7s %8s %8s %8s %8s" group flops "min ps" "mean ps" "max ps" "spread"]
set failed 0
if {![llength $flops]} {
    lappend lines "clock_insertion: FAIL  no clocked register found"
    incr failed
} else {
    set groups [list all $flops top [lsearch -all -inline -index 0 $flops top]]
    foreach partition $partitions {
        lappend groups $partition [lsearch -all -inline -index 0 $flops $partition]
    }
    foreach {name entries} $groups {
        if {![llength $entries]} {
            lappend lines [format "%-12s %7d" $name 0]
            if {$name ne "all"} { incr failed }
            continue
        }
        lassign [summary $entries] count low mean high
        lappend lines [format "%-12s %7d %8.1f %8.1f %8.1f %8.1f" $name $count $low $mean $high [expr {$high - $low}]]
    }
    if {[llength $srams]} {
        lassign [summary $srams] count low mean high
        lappend lines [format "%-12s %7d %8.1f %8.1f %8.1f %8.1f" "SRAM clk" $count $low $mean $high [expr {$high - $low}]]
    }
    if {$gates} { lappend lines "  $gates clock gates left out" }

    set sorted [lsort -real -index 1 $flops]
    lassign [lindex $sorted 0] level low first
    lassign [lindex $sorted end] level high last
    lappend lines [format "  earliest %.1f ps at %s" $low $first]
    lappend lines [format "  latest %.1f ps at %s" $high $last]
    set late [expr {$high > $insertion_limit}]
    set wide [expr {$high - $low > $skew_limit}]
    lappend lines [format "clock_insertion: %s  insertion %.1f ps, limit %.0f ps" \
        [expr {$late ? "FAIL" : "pass"}] $high $insertion_limit]
    lappend lines [format "clock_insertion: %s  skew %.1f ps, limit %.0f ps" \
        [expr {$wide ? "FAIL" : "pass"}] [expr {$high - $low}] $skew_limit]
    incr failed [expr {$late + $wide}]
}
if {[llength $unclocked]} {
    lappend lines "clock_insertion: FAIL  [llength $unclocked] register clock pins get no clock, such as [lindex $unclocked 0]"
    incr failed
}

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {$failed} { exit 1 }
