# Spare cells of a routed level, for a later metal-only fix

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "spare list: $name is not set" }
    return $::env($name)
}
set database [setting SPARES_DB]
set list_file [setting SPARES_LIST]
if {![file exists $database]} { error "spare list: no file $database" }
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A spare is free while every input hangs on its group's tie cell and no
# output drives a net. An input on any other net, or on none, is an error,
# since the spare would then float or the tie would have been lost.
set rows {}
set free 0
set used 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set cell [[$inst getMaster] getName]
    set state free
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} { error "spare list: $name/[[$iterm getMTerm] getName] is unconnected" }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] }
            }
            if {![string match TIELO* $driver]} { set state used }
        } elseif {$net ne "NULL" && ![string match TIE* $cell]} {
            set state used
        }
    }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} { error "spare list: $name is not fixed in place" }
    if {$state eq "free"} { incr free } else { incr used }
    lassign [$inst getLocation] x y
    lappend rows [list $name $cell [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] \
        [$inst getOrient] $state]
}
if {![llength $rows]} { error "spare list: $database holds no spare cells" }

set out [open $list_file w]
puts $out "instance,cell,x_um,y_um,orientation,state"
foreach row [lsort -index 0 $rows] { puts $out [join $row ,] }
close $out
puts "spare list: [llength $rows] spare cells in [$block getName], $free free, $used used, written to $list_file"
