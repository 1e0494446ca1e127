# Placed top against its floorplan targets; exits 1 on any miss

source flow/top/setup.tcl
if {[info exists ::env(CHECK_DEF)]} {
    read_def $::env(CHECK_DEF)
} else {
    read_db $results/[setting CHECK_STAGE 5_place].odb
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set channel_max 12.0
set band_min 2.0
set keep_out 1.0
set top_layer M7

set failures 0
proc verdict {name ok detail} {
    if {$ok} {
        puts "check_top_floorplan: pass  $name $detail"
    } else {
        puts "check_top_floorplan: FAIL  $name $detail"
        incr ::failures
    }
}
proc um {value} { expr {double($value) / $::dbu} }
proc layer_number {name} { [$::tech findLayer $name] getRoutingLevel }

# Partitions
set channels {}
for {set k 0} {$k < 6} {incr k} {
    set inst [$block findInst u_channel$k]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "csu_channel"} {
        verdict partitions 0 "u_channel$k is missing or not a csu_channel"
        continue
    }
    lappend channels $inst
}
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "csu_channel"} { incr count }
}
verdict partitions [expr {$count == 6 && [llength $channels] == 6}] "$count csu_channel instances"
if {[llength $channels] != 6} {
    exit 1
}

set first [lindex $channels 0]
set y0 [[$first getBBox] yMin]
set row_ok 1
set orient_ok 1
set fixed_ok 1
foreach inst $channels {
    if {[[$inst getBBox] yMin] != $y0} { set row_ok 0 }
    if {[$inst getOrient] ne "R0"} { set orient_ok 0 }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { set fixed_ok 0 }
}
verdict one_row $row_ok "partitions at y = [lmap inst $channels { um [[$inst getBBox] yMin] }]"
verdict orientation $orient_ok "[lmap inst $channels { $inst getOrient }] (all R0)"
verdict fixed $fixed_ok "[lmap inst $channels { $inst getPlacementStatus }]"

# Channels between neighbours, west to east
set widths {}
set channel_ok 1
for {set k 0} {$k < 5} {incr k} {
    set left [[lindex $channels $k] getBBox]
    set right [[lindex $channels [expr {$k + 1}]] getBBox]
    set width [um [expr {[$right xMin] - [$left xMax]}]]
    lappend widths [format %.3f $width]
    if {$width <= 0 || $width > $channel_max} { set channel_ok 0 }
}
verdict channels $channel_ok "widths $widths um (at most $channel_max)"

# Strip and band: room at each edge, and rows in it
set west_edge [[$first getBBox] xMin]
set east_edge [[[lindex $channels end] getBBox] xMax]
set top_edge [[$first getBBox] yMax]
set margins [dict create \
    west [um [expr {$west_edge - [$die xMin]}]] \
    east [um [expr {[$die xMax] - $east_edge}]] \
    north [um [expr {[$die yMax] - $top_edge}]] \
    strip [um [expr {$y0 - [$die yMin]}]]]
set rows [dict create west 0 east 0 north 0 strip 0]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $west_edge && [$box yMin] >= $y0 && [$box yMax] <= $top_edge} { dict incr rows west }
    if {[$box xMin] >= $east_edge && [$box yMin] >= $y0 && [$box yMax] <= $top_edge} { dict incr rows east }
    if {[$box yMin] >= $top_edge} { dict incr rows north }
    if {[$box yMax] <= $y0} { dict incr rows strip }
}
foreach side {west east north strip} {
    set room [dict get $margins $side]
    set minimum [expr {$side eq "strip" ? 20.0 : $band_min}]
    verdict band_$side [expr {$room >= $minimum && [dict get $rows $side] > 0}] \
        [format "%.3f um, %d rows" $room [dict get $rows $side]]
}

# Keep-out: no cell on a partition, within its halo or in a channel
set intruders {}
set margin [expr {round($keep_out * $dbu)}]
set low [expr {$y0 - $margin}]
set high [expr {$top_edge + $margin}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] > $low && [$box yMin] < $high && [$box xMax] > $west_edge - $margin && [$box xMin] < $east_edge + $margin} {
        set clear 0
        if {[$box xMax] <= $west_edge - $margin || [$box xMin] >= $east_edge + $margin} { set clear 1 }
        if {!$clear} { lappend intruders [$inst getName] }
    }
}
verdict keep_out [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $keep_out um of the partitions or in a channel [lrange $intruders 0 4]"

# Pin sides
proc pin_place {bterm} {
    set box [$bterm getBBox]
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return [list west [$box yMin]] }
    if {[$box xMax] >= [$die xMax]} { return [list east [$box yMin]] }
    if {[$box yMin] <= [$die yMin]} { return [list south [expr {([$box xMin] + [$box xMax]) / 2}]] }
    if {[$box yMax] >= [$die yMax]} { return [list north [expr {([$box xMin] + [$box xMax]) / 2}]] }
    return [list inside 0]
}
set wrong {}
set ports 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr ports
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        lappend wrong "$name unplaced"
        continue
    }
    lassign [pin_place $bterm] side at
    set lo ""
    if {$name in {clk rst_n}} {
        set want south
        set lo [$die xMin]
        set hi $west_edge
    } elseif {[regexp {^adc(\d)_data\[\d+\]$} $name -> k]} {
        set want south
    } elseif {[regexp {^dac(\d)_(code\[\d+\]|load)$} $name -> k]} {
        set want north
    } elseif {$name in {sweep_sync sweep_active}} {
        set want east
    } elseif {[regexp {^(reg_clk|reg_rst_n|reg_req|reg_write|reg_ack|scan_en|test_mode)$|^(reg_addr|reg_wdata|reg_rdata|scan_in|scan_out)\[\d+\]$} $name]} {
        set want west
    } else {
        lappend wrong "$name has no listed side"
        continue
    }
    if {[info exists k]} {
        set box [[lindex $channels $k] getBBox]
        set lo [$box xMin]
        set hi [$box xMax]
        unset k
    }
    if {$side ne $want} {
        lappend wrong "$name on $side, not $want"
    } elseif {$lo ne "" && ($at < $lo || $at > $hi)} {
        lappend wrong [format "%s at x %.3f, outside %.3f to %.3f" $name [um $at] [um $lo] [um $hi]]
    }
}
verdict pin_sides [expr {[llength $wrong] == 0}] "$ports ports, [llength $wrong] misplaced [lrange $wrong 0 4]"

# Clock at the southwest corner, on a trunk layer
set clk [$block findBTerm clk]
set clk_ok 0
set clk_detail "no clk port"
if {$clk ne "NULL" && [llength [$clk getBPins]]} {
    lassign [pin_place $clk] side at
    set layer [[[lindex [[lindex [$clk getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set clk_ok [expr {$side eq "south" && $at < $west_edge && $layer in {M6 M7}}]
    set clk_detail [format "%s edge at x %.3f on %s (west of %.3f, on M6 or M7)" $side [um $at] $layer [um $west_edge]]
}
verdict clock_pin $clk_ok $clk_detail

# Routing layers: top ports and signal wires on M1 to M7, the partitions on M1 to M6
set limit [layer_number $top_layer]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} { lappend high_pins [$bterm getName] }
        }
    }
}
verdict port_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal port shapes above $top_layer [lrange [lsort -unique $high_pins] 0 4]"

set high_wires 0
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getSWires]]} { incr high_wires }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $limit} { incr high_wires; break }
    }
}
verdict signal_layers [expr {$high_wires == 0}] "$wired routed signal nets, $high_wires with wire above $top_layer or special wiring"

set master [[lindex $channels 0] getMaster]
set block_high {}
foreach mterm [$master getMTerms] {
    set allowed [expr {[$mterm getSigType] in {POWER GROUND} ? {M6} : {}}]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set level [$layer getRoutingLevel]
            if {$level > [layer_number M6] || ($allowed eq "M6" && [$layer getName] ne "M6")} {
                lappend block_high "[$mterm getName]:[$layer getName]"
            }
        }
    }
}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number M6]} { lappend block_high "OBS:[$layer getName]" }
}
verdict partition_layers [expr {[llength $block_high] == 0}] "[llength [lsort -unique $block_high]] partition shapes off M1 to M6 or supply pins off M6 [lrange [lsort -unique $block_high] 0 4]"

if {$failures} {
    puts "check_top_floorplan: $failures failed"
    exit 1
}
puts "check_top_floorplan: all passed"
