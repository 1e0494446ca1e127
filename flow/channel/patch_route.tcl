# Held routing of the patch, in a scratch session
#
# PATCH_DEF is the edited partition with the wires of lost pins trimmed
# (scripts/patch_splice.py trim), PATCH_NETS the list of touched nets and
# their pins (13_edit_nets.txt), PATCH_LAYERS the layers of the new wires.
# Every net that the patch does not route is made special, its wire near
# the patch turned into fixed special wiring, so that the router can move
# none of it. A new net is routed whole. An old net that gained pins keeps
# its wire: a branch net, NAME__branch, takes the new pins and the nearest
# old pin that the router reaches, holds the old wire as its own fixed
# wiring in this session, and is routed on its own. Nets that the plan
# names with patch_spaced keep twice the least spacing here. The session
# writes its DEF, whose wiring scripts/patch_splice.py splice adds to
# PATCH_DEF.
source flow/channel/setup.tcl
set reports $results/reports
file mkdir $reports

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "patch_route: $name is not set" }
    return $::env($name)
}
set patch_def [setting PATCH_DEF]
set nets_file [setting PATCH_NETS]
lassign [split [setting PATCH_LAYERS] -] bottom_layer top_layer
set scratch [setting PATCH_SCRATCH]

read_def $patch_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the list of touched nets
set state {}
set new_pins {}
set spaced {}
set handle [open $nets_file]
while {[gets $handle line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line]
    switch -- [lindex $fields 0] {
        net { set name [lindex $fields 1]; dict set state $name [lindex $fields 2] }
        spaced { lappend spaced [lindex $fields 1] }
        pin {
            if {[lindex $fields 1] eq "new"} { dict lappend new_pins $name [list [lindex $fields 2] [lindex $fields 3]] }
        }
        default { error "patch_route: unreadable line in $nets_file: $line" }
    }
}
close $handle

proc iterm_of {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "patch_route: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch_route: no pin $inst_name/$pin" }
    return $iterm
}
proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# nets to route: new nets whole, old nets by a branch
set routed {}
set branches {}
set branch_of {}

# The branch of an old net starts from one of its old pins: candidate
# INDEX, by distance from the new pins.
proc set_anchor {branch index} {
    lassign [dict get $::branches $branch] net candidates current moved
    set old [lindex $candidates $current 1]
    if {[[$old getNet] getName] eq [$branch getName]} {
        $old disconnect
        $old connect $net
    }
    if {$index >= [llength $candidates]} { error "patch_route: no old pin of [$net getName] gives its branch access" }
    lassign [lindex $candidates $index] distance anchor
    $anchor disconnect
    $anchor connect $branch
    grow_window $anchor
    dict set ::branches $branch [list $net $candidates $index $moved]
    puts [format "patch_route: %s, branch from %s/%s (%.1f um from the new pins) to %s" [$net getName] \
        [[$anchor getInst] getName] [[$anchor getMTerm] getName] $distance \
        [join [lmap iterm $moved { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]]
}
set window {}
proc grow_window {iterm} {
    set box [$iterm getBBox]
    if {![llength $::window]} {
        set ::window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        return
    }
    lassign $::window x1 y1 x2 y2
    set ::window [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
foreach name [dict keys $new_pins] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "patch_route: no net $name" }
    set pins [dict get $new_pins $name]
    if {[dict get $state $name] eq "new"} {
        foreach iterm [$net getITerms] { grow_window $iterm }
        lappend routed $net
        puts "patch_route: $name, new, [llength [$net getITerms]] pins"
        continue
    }
    # branch: the new pins and the old pin nearest to their middle
    set xs {}
    set ys {}
    set moved {}
    foreach pin $pins {
        set iterm [iterm_of {*}$pin]
        lassign [centre $iterm] x y
        lappend xs $x
        lappend ys $y
        lappend moved $iterm
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    # old pins by their distance from the new ones, the nearest first
    set candidates {}
    foreach iterm [$net getITerms] {
        if {$iterm in $moved} continue
        lassign [centre $iterm] ax ay
        lappend candidates [list [expr {hypot($ax - $x, $ay - $y) / $dbu}] $iterm]
    }
    if {![llength $candidates]} { error "patch_route: $name has no old pin to branch from" }
    set candidates [lsort -real -index 0 $candidates]
    set branch [odb::dbNet_create $block ${name}__branch]
    $branch setSigType [$net getSigType]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $branch
        grow_window $iterm
    }
    lappend routed $branch
    dict set branch_of $net $branch
    dict set branches $branch [list $net $candidates 0 $moved]
    set_anchor $branch 0
}

# Every other net is held. Wires that reach within 10 um of the patch
# become special wiring; wires further off are dropped from this session.
# An old net's wire goes to its branch, as the branch's own fixed wiring,
# so that the pin which the branch starts from stays open to it and the
# branch keeps clear of the wire only where the wire meets other nets.
lassign $window x1 y1 x2 y2
set margin [expr {10 * $dbu}]
set window [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
lassign $window wx1 wy1 wx2 wy2
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set converted 0
set dropped 0
set boxes 0
foreach net [$block getNets] {
    if {$net in $routed || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set near 0
        set box [$wire getBBox]
        if {$box ne "NULL" && [$box xMin] <= $wx2 && [$box xMax] >= $wx1 && [$box yMin] <= $wy2 && [$box yMax] >= $wy1} {
            set near 1
        }
        if {$near} {
            set owner $net
            if {[dict exists $branch_of $net]} { set owner [dict get $branch_of $net] }
            set swire [odb::dbSWire_create $owner ROUTED]
            $walker begin $wire
            while {[$walker next $shape]} {
                set box [$shape getBox]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set via_box [$via getBBox]
                    set x [expr {[$box xMin] - [$via_box xMin]}]
                    set y [expr {[$box yMin] - [$via_box yMin]}]
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                }
                incr boxes
            }
            incr converted
        } else {
            incr dropped
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}
puts "patch_route: [llength $routed] nets to route; $converted nets held as special wiring ($boxes shapes), $dropped dropped, window [lmap v $window { expr {$v / double($dbu)} }] um"

# Nets that the plan names as spaced keep twice the least spacing from
# other wires in this session alone, which lowers their coupling; the
# spliced wire has the default width and needs no rule of its own.
if {[llength $spaced]} {
    create_ndr -name patch_spaced -spacing *2
    foreach name $spaced {
        set net [$block findNet ${name}__branch]
        if {$net eq "NULL"} { set net [$block findNet $name] }
        if {$net eq "NULL" || $net ni $routed} { error "patch_route: spaced net $name is not routed here" }
        assign_ndr -ndr patch_spaced -net [$net getName]
        puts "patch_route: [$net getName] keeps twice the least spacing"
    }
}

# A branch whose old pin the router finds no access to starts from the
# next nearest old pin.
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
source $::env(FLOW_HOOKS)/pin_access.tcl
for {set round 1} {1} {incr round} {
    global_route -congestion_report_file $reports/13_route_congestion.rpt -verbose
    set stuck [route_reporting_access -output_drc $reports/13_route_drc.rpt -droute_end_iter 64 -verbose 1]
    if {![llength $stuck]} break
    lassign $stuck inst_name pin
    set iterm [iterm_of $inst_name $pin]
    set branch [$iterm getNet]
    if {$round >= 20 || ![dict exists $branches $branch] || $iterm in [lindex [dict get $branches $branch] 3]} {
        error "patch_route: no access to $inst_name/$pin, which is not the old pin of a branch"
    }
    puts "patch_route: round $round: no access to $inst_name/$pin"
    set_anchor $branch [expr {[lindex [dict get $branches $branch] 2] + 1}]
}

set out [open $reports/13_route_nets.txt w]
foreach net $routed {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
    puts $out [format "%-30s %8.2f um" [$net getName] $length]
}
close $out
write_def $scratch
