# Clock wiring by layer, trunk against leaf nets, of one level's routed database

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "clock_layers: $name is not set" }
    return $default
}
set database [setting CHECK_DB]
set report_file [setting CHECK_REPORT]
set grade_file [setting CHECK_GRADE build/grade/grade.tcl]
if {![file exists $database]} { error "clock_layers: no database $database" }

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set level [$block getName]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# trunk layers of this level, as the grade gives them to the router
set handle [open $grade_file]
set grade [read $handle]
close $handle
if {![regexp -line {^set ::grade::clock_layers \{(.*)\}$} $grade -> layers] || ![dict exists $layers $level]} {
    error "clock_layers: $grade_file gives no trunk layers for $level"
}
lassign [dict get $layers $level] trunk_low trunk_high
set trunk_floor [[$tech findLayer $trunk_low] getRoutingLevel]
set trunk_ceiling [[$tech findLayer $trunk_high] getRoutingLevel]

# clock network from the clock ports
# Buffers and inverters pass the clock on, clock gates too (their CLK is a
# sink for the leaf count, their GCLK starts a new net). Flops, SRAMs and
# the partitions' clock pins are where it ends.
set queue {}
foreach port {clk reg_clk} {
    set root [$block findBTerm $port]
    if {$root ne "NULL" && [$root getNet] ne "NULL"} { lappend queue [$root getNet] }
}
if {![llength $queue]} { error "clock_layers: $level has no clock port" }
set seen {}
set nets {}
set other_sinks {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    set macros 0
    set pins [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        incr pins
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {$name ne "csu_channel"} { incr macros }
        } elseif {[string match ICG* $name]} {
            incr registers
            lappend queue [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        } elseif {$pin eq "CLK"} {
            incr registers
        } else {
            lappend other_sinks "[$inst getName]/$pin"
        }
    }
    lappend nets [list $net [expr {$registers + $macros ? "leaf" : "trunk"}] $pins]
}

# wire length by layer
# Every piece of a trunk net's wire off the trunk layers counts, also the
# short ones that join the cuts of a via stack down to a cell's pin. The
# report lists pieces of up to 0.05 um apart from longer runs, and counts
# the runs whose middle lies over 0.25 um from every pin of their net.
set piece_um 0.05
set pin_reach_um 0.25
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set totals {}
set off_layers {}
set low_trunks {}
set unrouted {}
foreach entry $nets {
    lassign $entry net kind pins
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {$pins > 1} { lappend unrouted [$net getName] }
        continue
    }
    set off 0.0
    set pin_boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        set name [$layer getName]
        set length [expr {[$shape getLength] / $micron}]
        dict set totals $kind $name [expr {[dict exists $totals $kind $name] ? \
            [dict get $totals $kind $name] + $length : $length}]
        set routing_level [$layer getRoutingLevel]
        if {$kind ne "trunk" || ($routing_level >= $trunk_floor && $routing_level <= $trunk_ceiling)} continue
        set size [expr {$length > $piece_um ? "run" : "piece"}]
        if {$size eq "run"} {
            set middle_x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
            set middle_y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
            set nearest Inf
            foreach box $pin_boxes {
                lassign $box x0 y0 x1 y1
                set dx [expr {max($x0 - $middle_x, 0, $middle_x - $x1)}]
                set dy [expr {max($y0 - $middle_y, 0, $middle_y - $y1)}]
                set nearest [expr {min($nearest, hypot($dx, $dy) / $micron)}]
            }
            if {$nearest > $pin_reach_um} { set size "away" }
        }
        dict incr off_layers "$name $size count"
        dict set off_layers "$name $size um" [expr {[dict exists $off_layers "$name $size um"] ? \
            [dict get $off_layers "$name $size um"] + $length : $length}]
        set off [expr {$off + $length}]
    }
    if {$off > 0} { lappend low_trunks [list [$net getName] $off $pins] }
}

# report
set count {trunk 0 leaf 0}
foreach entry $nets { dict incr count [lindex $entry 1] }
set lines {}
lappend lines "clock_layers: $level from $database"
lappend lines [format "clock nets: %d trunk, %d leaf; trunk layers %s to %s" \
    [dict get $count trunk] [dict get $count leaf] $trunk_low $trunk_high]
lappend lines [format "%-6s %12s %12s" layer "trunk (um)" "leaf (um)"]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set trunk [expr {[dict exists $totals trunk $name] ? [dict get $totals trunk $name] : 0.0}]
    set leaf [expr {[dict exists $totals leaf $name] ? [dict get $totals leaf $name] : 0.0}]
    if {$trunk == 0 && $leaf == 0} continue
    lappend lines [format "%-6s %12.1f %12.1f" $name $trunk $leaf]
}

# trunk wire off the trunk layers, by layer
set off_total 0.0
if {[llength $low_trunks]} {
    lappend lines [format "trunk wire off %s-%s on %d nets, by layer: pieces up to %.2f um, longer runs\
 near a pin of their net, and runs over %.2f um from every pin" $trunk_low $trunk_high [llength $low_trunks] \
        $piece_um $pin_reach_um]
    lappend lines [format "%-6s %10s %8s %10s %8s %10s %8s %10s" layer "all (um)" pieces "(um)" runs "(um)" away "(um)"]
    set column_totals {0 0.0 0 0.0 0 0.0}
    foreach layer [$tech getLayers] {
        set name [$layer getName]
        set row {}
        set sum 0.0
        foreach size {piece run away} {
            set number [expr {[dict exists $off_layers "$name $size count"] ? [dict get $off_layers "$name $size count"] : 0}]
            set length [expr {[dict exists $off_layers "$name $size um"] ? [dict get $off_layers "$name $size um"] : 0.0}]
            lappend row $number $length
            set sum [expr {$sum + $length}]
        }
        if {$sum == 0} continue
        set off_total [expr {$off_total + $sum}]
        set column_totals [lmap total $column_totals value $row { expr {$total + $value} }]
        lappend lines [format "%-6s %10.1f %8d %10.1f %8d %10.1f %8d %10.1f" $name $sum {*}$row]
    }
    lappend lines [format "%-6s %10.1f %8d %10.1f %8d %10.1f %8d %10.1f" all $off_total {*}$column_totals]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $low_trunks] 0 9] {
    lassign $entry name off pins
    lappend lines [format "  trunk net %s: %.2f um off %s-%s over %d pins" $name $off $trunk_low $trunk_high $pins]
}
foreach name [lrange $unrouted 0 4] { lappend lines "  clock net $name has no wire" }
foreach pin [lrange $other_sinks 0 4] { lappend lines "  clock reaches $pin, neither a register nor a buffer" }

set failed [expr {[llength $low_trunks] + [llength $unrouted] + [llength $other_sinks]}]
if {[dict get $count trunk] == 0 || [dict get $count leaf] == 0} {
    lappend lines "clock_layers: FAIL  no clock tree to judge"
    incr failed
} elseif {$failed} {
    lappend lines [format "clock_layers: FAIL  %.1f um of trunk wire off %s-%s on %d nets, %d unrouted, %d odd sinks" \
        $off_total $trunk_low $trunk_high [llength $low_trunks] [llength $unrouted] [llength $other_sinks]]
} else {
    lappend lines "clock_layers: pass"
}
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {$failed} { exit 1 }
