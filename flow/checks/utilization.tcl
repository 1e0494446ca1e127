# Utilization of the routed partition: cells, taps and macros over the core

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "utilization: $name is not set" }
    return $default
}
set database [setting CHECK_DB]
set report_file [setting CHECK_REPORT]
if {![file exists $database]} { error "utilization: no database $database" }

# The target holds within the floorplan check's tolerance, which the tree,
# repair and hold buffers must not push the partition out of.
set target 63.0
set tolerance 3.0

read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $micron * [$core dy] / $micron}]
if {$core_area <= 0} { error "utilization: [$block getName] has no core area" }

# Fill and decap cells are spacers and count as free room.
set area {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
set count {cells 0 taps 0 macros 0 fill 0}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind cells
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set kind fill
    }
    if {![$inst isPlaced]} { incr unplaced }
    dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] / $micron * [$master getHeight] / $micron}]
    dict incr count $kind
}
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {100.0 * $used / $core_area}]
set deviation [expr {$utilization - $target}]

set lines {}
lappend lines "utilization: [$block getName] from $database"
lappend lines [format "core %.1f um2 (%.2f x %.2f um)" $core_area [expr {[$core dx] / $micron}] [expr {[$core dy] / $micron}]]
foreach kind {cells taps macros fill} {
    lappend lines [format "%-7s %7d %10.1f um2 %6.1f%%" $kind [dict get $count $kind] [dict get $area $kind] \
        [expr {100.0 * [dict get $area $kind] / $core_area}]]
}
set failed [expr {abs($deviation) > $tolerance || $unplaced > 0 || [dict get $count cells] == 0}]
lappend lines [format "utilization: %s  %.1f%% of the core, target %.0f%%, deviation %+.1f points (within %.0f)%s" \
    [expr {$failed ? "FAIL" : "pass"}] $utilization $target $deviation $tolerance \
    [expr {$unplaced ? ", $unplaced instances unplaced" : ""}]]

file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {$failed} { exit 1 }
