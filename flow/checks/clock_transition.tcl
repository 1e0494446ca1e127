# Clock transition at every pin of one level's clock network, one corner

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "clock_transition: $name is not set" }
    return $default
}
set database [setting CHECK_DB]
set parasitics [setting CHECK_SPEF]
set corner [setting CHECK_CORNER]
set report_file [setting CHECK_REPORT]
set limit [setting CHECK_LIMIT_PS 45]
foreach file [list $database $parasitics] {
    if {![file exists $file]} { error "clock_transition: no file $file" }
}
if {![dict exists {SS slow TT typical FF fast} $corner]} { error "clock_transition: unknown corner $corner" }
set_thread_count [setting FLOW_THREADS 4]

# kit views of the corner, and the partition's own where the top holds it
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach tag {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_*.lib*]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
set channel_views [setting CHECK_CHANNEL_VIEWS build/csu_channel/views/routed]
read_lef $channel_views/csu_channel.lef
read_liberty $channel_views/csu_channel_$corner.lib

read_db $database
set block [ord::get_db_block]
set level [$block getName]
read_spef $parasitics
set ::SIGNOFF_MODE func
set ::grade_role [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# clock network from the clock ports
# Buffers, inverters and clock gates pass the clock on. Every pin on a
# clock net is judged, the drivers' outputs and the loads' inputs, which
# take in the registers' clock pins, the SRAMs' and the partitions' own.
set queue {}
foreach port {clk reg_clk} {
    set term [$block findBTerm $port]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend queue [$term getNet] }
}
if {![llength $queue]} { error "clock_transition: $level has no clock port" }
set seen {}
set pins {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} continue
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            lappend queue [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
}

# worst transition of each pin, rise or fall
set entries {}
set unread {}
foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        lappend unread $name
        continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend entries [list $name $slew]
}
set entries [lsort -real -decreasing -index 1 $entries]
set over [lmap entry $entries { expr {[lindex $entry 1] > $limit ? $entry : [continue]} }]

set lines [list "clock_transition: $level at $corner from $database with $parasitics"]
lappend lines [format "%d clock pins on %d nets, limit %.0f ps; worst %.1f ps at %s" \
    [llength $entries] [dict size $seen] $limit [lindex $entries 0 1] [lindex $entries 0 0]]
foreach entry [lrange $entries 0 9] {
    lappend lines [format "  %-48s %6.1f ps" {*}$entry]
}
foreach name [lrange $unread 0 4] { lappend lines "  no timing for $name" }
if {[llength $unread] || ![llength $entries]} {
    lappend lines "clock_transition: FAIL  [llength $unread] pins without timing"
} elseif {[llength $over]} {
    lappend lines "clock_transition: FAIL  [llength $over] pins over $limit ps"
} else {
    lappend lines "clock_transition: pass"
}
file mkdir [file dirname $report_file]
set out [open $report_file w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {[llength $unread] || ![llength $entries] || [llength $over]} { exit 1 }
