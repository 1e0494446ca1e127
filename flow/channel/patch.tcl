# Metal-only patch of the routed partition onto its spare cells
#
# PATCH_BASE is release 1.1's final database and PATCH_PLAN the gates of the
# change (flow/channel/park_patch.tcl). No cell is added, removed, moved or
# resized: each gate takes the nearest free spare of its function, whose
# inputs leave their tie cell. With PATCH_ROUTE = held the session writes
# the edited database (13_edit) and the list of every touched net's pins,
# gained, kept and lost (reports/13_edit_nets.txt), which
# flow/channel/patch_route.tcl routes with every old wire held. With
# PATCH_ROUTE = incremental it routes the touched nets itself, the new ones
# on PATCH_LAYERS, and writes 13_patch.odb. Either way it writes a record of
# every spare used and every connection made (reports/13_patch.txt).
source flow/channel/setup.tcl
set reports $results/reports
file mkdir $reports

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "patch: $name is not set" }
    return $::env($name)
}
set base [setting PATCH_BASE]
set plan_file [setting PATCH_PLAN]
lassign [split [setting PATCH_LAYERS] -] bottom_layer top_layer
# PATCH_ROUTE: "incremental" routes the touched nets in this session;
# "held" writes the edited database for flow/channel/patch_route.tcl,
# which routes the new connections with every old wire held.
set route_mode incremental
if {[info exists ::env(PATCH_ROUTE)] && $::env(PATCH_ROUTE) ne ""} { set route_mode $::env(PATCH_ROUTE) }
if {$route_mode ni {incremental held}} { error "patch: PATCH_ROUTE is incremental or held, not $route_mode" }

read_db $base
set_dont_use [lmap cell $dont_use_cells { string map {SDF SDFL} $cell }]
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M5-M6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# plan
set gates {}
set rewires {}
set clocked {}
set chains {}
proc patch_gate {name kind output inputs near} { lappend ::gates [list $name $kind $output $inputs $near] }
proc patch_rewire {inst pin net} { lappend ::rewires [list $inst $pin $net] }
proc patch_disconnect {inst pin} { lappend ::rewires [list $inst $pin ""] }
proc patch_clock {gate} { lappend ::clocked $gate }
proc patch_chain {gate net} { lappend ::chains [list $gate $net] }
proc patch_changes {kind names} {}
set spaced {}
proc patch_spaced {nets} { lappend ::spaced {*}$nets }

source $plan_file

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "patch: no instance $name in the base" }
    return $inst
}

# Spares: free while every input hangs on its group's tie cell and no
# output drives a net
set spare_pins {inv {A} nand {A B} nor {A B} aoi {A1 A2 B} oai {A1 A2 B} ao {A1 A2 B1 B2} flop {D CLK} buf {A}}
set spare_outputs {inv Y nand Y nor Y aoi Y oai Y ao Y flop QN buf Y}
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
            continue
        }
        if {$net eq "NULL"} { return 0 }
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} { set tied 1 }
        }
        if {!$tied} { return 0 }
    }
    return 1
}
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_([a-z]+)(_[ab])?$} [$inst getName] -> kind]} continue
    if {$kind eq "tie"} continue
    if {[spare_is_free $inst]} { dict lappend spares $kind $inst }
}
puts "patch: free spares [join [lmap {kind list} $spares { format %s=%d $kind [llength $list] }] {, }]"

# net of the base, or one the patch makes
set touched {}
set lost {}
# pins of each touched net as release 1.1 has them
set base_pins {}
proc remember_pins {net} {
    set name [$net getName]
    if {[dict exists $::base_pins $name]} return
    dict set ::base_pins $name [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
proc patch_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        puts "patch: new net $name"
    }
    remember_pins $net
    dict set ::touched $name 1
    return $net
}

# A spare and its tie net are dont_touch: the flag is lifted for the edit
# and set again after it.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    remember_pins $net
    if {$old ne "NULL"} {
        remember_pins $old
        dict set ::touched [$old getName] 1
        dict set ::lost [$old getName] 1
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    dict set ::touched [$net getName] 1
}

# Clock leaf: the ungated leaf net of the nearest register on the tree
proc clock_leaf {inst} {
    lassign [centre $inst] x y
    set best ""
    set distance 1e9
    foreach other [$::block getInsts] {
        if {![string match SDFH* [[$other getMaster] getName]]} continue
        set clock [[$other findITerm CLK] getNet]
        if {$clock eq "NULL" || ![string match clk_leaf_* [$clock getName]]} continue
        lassign [centre $other] ox oy
        set d [expr {hypot($ox - $x, $oy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $other
        }
    }
    if {$best eq ""} { error "patch: no register on a clock leaf" }
    return [list [[$best findITerm CLK] getNet] $best $distance]
}

# Chain hop: the nearest scan flop on the same leaf; the new flop goes in
# front of it
proc chain_hop {inst leaf} {
    lassign [centre $inst] x y
    set best ""
    set distance 1e9
    foreach iterm [$leaf getITerms] {
        set other [$iterm getInst]
        if {![string match SDFH* [[$other getMaster] getName]]} continue
        lassign [centre $other] ox oy
        set d [expr {hypot($ox - $x, $oy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $other
        }
    }
    if {$best eq ""} { error "patch: no scan flop on [$leaf getName]" }
    return [list $best $distance]
}

# The global router follows the edits from here on.
if {$route_mode eq "incremental"} { global_route -start_incremental }

# Scan enable: of the scan-enable nets of the ten scan flops nearest the
# new flop, the one with the fewest loads
proc scan_enable_near {inst} {
    lassign [centre $inst] x y
    set near {}
    foreach other [$::block getInsts] {
        if {![string match SDFH* [[$other getMaster] getName]]} continue
        lassign [centre $other] ox oy
        lappend near [list [expr {hypot($ox - $x, $oy - $y)}] $other]
    }
    set best ""
    foreach entry [lrange [lsort -real -index 0 $near] 0 9] {
        set net [[[lindex $entry 1] findITerm SE] getNet]
        set loads [llength [$net getITerms]]
        if {$best eq "" || $loads < [lindex $best 1]} { set best [list $net $loads] }
    }
    return [lindex $best 0]
}

set mapped {}
set record {}
set scan_enable ""
set scan_input ""
set chain_flop ""
proc resolve {net} {
    if {[string index $net 0] ne "@"} { return [patch_net $net] }
    if {$::chain_flop eq ""} { error "patch: $net is needed before the chain hop is known" }
    switch -- $net {
        @scan_enable { return $::scan_enable }
        @scan_input { return $::scan_input }
    }
    error "patch: unknown placeholder $net"
}

foreach gate $gates {
    lassign $gate name kind output inputs near
    # nearest free spare of the function
    set xs {}
    set ys {}
    foreach anchor $near {
        if {[dict exists $mapped $anchor]} {
            set inst [dict get $mapped $anchor]
        } else {
            set inst [find_inst $anchor]
        }
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {![dict exists $spares $kind] || ![llength [dict get $spares $kind]]} { error "patch: no free spare $kind for $name" }
    set best ""
    set distance 1e9
    foreach spare [dict get $spares $kind] {
        lassign [centre $spare] sx sy
        set d [expr {hypot($sx - $x, $sy - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $spare
        }
    }
    dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]
    dict set mapped $name $best

    # clock and chain hop, once the flop has its place
    if {$name in $clocked} {
        lassign [clock_leaf $best] leaf neighbour leaf_distance
        move_pin [$best findITerm CLK] $leaf
        lappend record [format "clock: %s/CLK on %s, the leaf of %s (%.1f um away)" \
            [$best getName] [$leaf getName] [$neighbour getName] $leaf_distance]
        foreach chain $chains {
            if {[lindex $chain 0] ne $name} continue
            lassign [chain_hop $best $leaf] chain_flop hop_distance
            set scan_input [[$chain_flop findITerm SI] getNet]
            set scan_enable [scan_enable_near $best]
            lappend record [format "chain: %s goes in front of %s (%.1f um away), taking its scan input %s; scan enable %s" \
                [$best getName] [$chain_flop getName] $hop_distance [$scan_input getName] [$scan_enable getName]]
        }
    }

    # inputs off the tie cell, output on its net
    set connections {}
    foreach {pin net} $inputs {
        set target [resolve $net]
        move_pin [$best findITerm $pin] $target
        lappend connections "$pin=[$target getName]"
    }
    set out [patch_net $output]
    remember_pins $out
    set held [$best isDoNotTouch]
    $best setDoNotTouch 0
    [$best findITerm [dict get $spare_outputs $kind]] connect $out
    $best setDoNotTouch $held
    lassign [centre $best] sx sy
    lappend record [format "gate: %-16s %-6s %-18s %-20s at (%.2f, %.2f), %.1f um from its anchors, drives %s from %s" \
        $name $kind [$best getName] [[$best getMaster] getName] $sx $sy $distance $output [join $connections {, }]]
}

# the chain: the flop that followed the hop now takes the new flop's
# output, straight from QN or through a buffer
foreach chain $chains {
    lassign $chain name net
    set out [patch_net $net]
    move_pin [$chain_flop findITerm SI] $out
    lappend record "chain: [$chain_flop getName]/SI now on [$out getName]"
}

foreach rewire $rewires {
    lassign $rewire inst pin net
    set iterm [[find_inst $inst] findITerm $pin]
    set old [[$iterm getNet] getName]
    if {$net eq ""} {
        remember_pins [$iterm getNet]
        dict set touched $old 1
        dict set lost $old 1
        $iterm disconnect
        lappend record "disconnect: $inst/$pin from $old"
        continue
    }
    move_pin $iterm [patch_net $net]
    lappend record "rewire: $inst/$pin from $old to $net"
}
# A net left with no pins goes.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $name
        lappend record "net: $name removed, no pins left"
    }
}

# Held routing: the edited database, and for each touched net the pins
# that it gained and lost, go to flow/channel/patch_route.tcl.
if {$route_mode eq "held"} {
    # a pin's shapes on the routing layers, in the block's frame
    proc pin_shapes {iterm} {
        set transform [[$iterm getInst] getTransform]
        set shapes {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set rect [$box getBox]
                $transform apply $rect
                lappend shapes [format %s:%d,%d,%d,%d [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        return $shapes
    }
    set out [open $reports/13_edit_nets.txt w]
    puts $out "# pins of each net that the patch touched, against [file tail $base] (shapes in dbu)"
    puts $out "# net NAME STATE LENGTH_UM"
    puts $out "# pin kept|new|gone INST PIN LAYER:X1,Y1,X2,Y2 ..."
    puts $out "# spaced NAME: the new wire of that net keeps twice the least spacing"
    foreach name $spaced { puts $out "spaced $name" }
    foreach name [lsort [dict keys $touched]] {
        set net [$block findNet $name]
        set was [dict get $base_pins $name]
        set now {}
        if {$net ne "NULL"} {
            set now [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        }
        set length 0
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { set length [expr {[[$net getWire] getLength] / double($dbu)}] }
        set state [expr {$net eq "NULL" ? "removed" : ($length == 0 ? "new" : "old")}]
        puts $out [format "net %s %s %.3f" $name $state $length]
        foreach pin [lsort -unique [concat $was $now]] {
            set status [expr {$pin ni $was ? "new" : ($pin ni $now ? "gone" : "kept")}]
            set split [string last / $pin]
            set inst_name [string range $pin 0 $split-1]
            set pin_name [string range $pin $split+1 end]
            set iterm [[find_inst $inst_name] findITerm $pin_name]
            puts $out "pin $status $inst_name $pin_name [join [pin_shapes $iterm]]"
        }
    }
    close $out
    set out [open $reports/13_patch.txt w]
    puts $out "patch of [file tail $base] by [file tail $plan_file], new connections routed on $bottom_layer to $top_layer with every old wire held"
    foreach line $record { puts $out $line }
    close $out
    save_stage 13_edit
    exit 0
}

# routing of the touched nets
# Every old wire stays. The router adds the branches to new pins and mends
# the ends of wires whose pin went to another net, moving what it must of
# other nets. New nets keep to PATCH_LAYERS, and an old net to those and
# the layers that its wire already uses: a net held below its old wire is
# routed again whole.
source $::env(FLOW_HOOKS)/net_layers.tcl
set nets [lmap name [dict keys $touched] { $block findNet $name }]
set before {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach net $nets {
    set wire [$net getWire]
    set level $top_level
    if {$wire ne "NULL"} {
        dict set before [$net getName] [expr {[$wire getLength] / double($dbu)}]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            set level [expr {max($level, [$layer getRoutingLevel])}]
        }
    }
    set highest [[[ord::get_db_tech] findRoutingLayer $level] getName]
    keep_net_layers [list [$net getName]] $bottom_layer $highest
    dict set ::net_top [$net getName] $highest
}
global_route -end_incremental -congestion_report_file $reports/13_patch_congestion.rpt

detailed_route -output_drc $reports/13_patch_drc.rpt -droute_end_iter 64 -verbose 1
global_connect

set out [open $reports/13_patch.txt w]
puts $out "patch of [file tail $base] by [file tail $plan_file], nets routed on $bottom_layer to $top_layer"
foreach line $record { puts $out $line }
foreach net [lsort [lmap net $nets { $net getName }]] {
    set wire [[$block findNet $net] getWire]
    set length 0
    if {$wire ne "NULL"} { set length [expr {[$wire getLength] / double($dbu)}] }
    set old 0
    if {[dict exists $before $net]} { set old [dict get $before $net] }
    set state [expr {$old == 0 ? "new" : ([dict exists $lost $net] ? "lost a pin" : "gained pins")}]
    puts $out [format "net: %-28s %8.2f um, %8.2f um before, %-11s routed on %s to %s" $net $length $old $state \
        $bottom_layer [dict get $::net_top $net]]
}
close $out

save_stage 13_patch
write_verilog $results/13_patch.v
