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

# Each pin of a trunk net may take this much wire off the trunk layers.
# The router drops from the trunk to a cell's M1 pin through a via stack,
# and may run up to about a cell's width on M2 to M4 to find room for the
# cuts. 1.5 um covers the widest clock buffer (BUFx12f, 0.97 um) and its
# landings. A partition's clock pin on M5 is reached on that layer.
set stub_um [setting CHECK_STUB_UM 1.5]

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
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set totals {}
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
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        set length [expr {[$shape getLength] / $micron}]
        dict set totals $kind [$layer getName] [expr {[dict exists $totals $kind [$layer getName]] ? \
            [dict get $totals $kind [$layer getName]] + $length : $length}]
        if {$kind eq "trunk" && [$layer getRoutingLevel] < $trunk_floor} { set off [expr {$off + $length}] }
        if {$kind eq "trunk" && [$layer getRoutingLevel] > $trunk_ceiling} { set off [expr {$off + $length}] }
    }
    if {$kind eq "trunk" && $off > $stub_um * $pins} {
        lappend low_trunks [list [$net getName] $off $pins]
    }
}

# report
set count {trunk 0 leaf 0}
foreach entry $nets { dict incr count [lindex $entry 1] }
set lines {}
lappend lines "clock_layers: $level from $database"
lappend lines [format "clock nets: %d trunk, %d leaf; trunk layers %s to %s, stubs up to %.1f um a pin" \
    [dict get $count trunk] [dict get $count leaf] $trunk_low $trunk_high $stub_um]
lappend lines [format "%-6s %12s %12s" layer "trunk (um)" "leaf (um)"]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set trunk [expr {[dict exists $totals trunk $name] ? [dict get $totals trunk $name] : 0.0}]
    set leaf [expr {[dict exists $totals leaf $name] ? [dict get $totals leaf $name] : 0.0}]
    if {$trunk == 0 && $leaf == 0} continue
    lappend lines [format "%-6s %12.1f %12.1f" $name $trunk $leaf]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $low_trunks] 0 9] {
    lassign $entry name below pins
    lappend lines [format "  trunk net %s: %.2f um off %s-%s over %d pins" $name $below $trunk_low $trunk_high $pins]
}
foreach name [lrange $unrouted 0 4] { lappend lines "  clock net $name has no wire" }
foreach pin [lrange $other_sinks 0 4] { lappend lines "  clock reaches $pin, neither a register nor a buffer" }

set failed [expr {[llength $low_trunks] + [llength $unrouted] + [llength $other_sinks]}]
if {[dict get $count trunk] == 0 || [dict get $count leaf] == 0} {
    lappend lines "clock_layers: FAIL  no clock tree to judge"
    incr failed
} elseif {$failed} {
    lappend lines "clock_layers: FAIL  [llength $low_trunks] trunk nets off their layers,\
[llength $unrouted] unrouted, [llength $other_sinks] odd sinks"
} else {
    lappend lines "clock_layers: pass"
}
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {$failed} { exit 1 }
