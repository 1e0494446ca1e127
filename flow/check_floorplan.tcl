# Holds a placed partition and the flow's settings to the floorplan and scan targets
# CHECK_STAGE names the stage database; the session fails on any miss.
source flow/channel/setup.tcl
open_stage $::env(CHECK_STAGE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set passed 0
set failed 0
proc check {ok what} {
    global passed failed
    if {$ok} {
        incr passed
        puts "floorplan: pass  $what"
    } else {
        incr failed
        puts "floorplan: FAIL  $what"
    }
}

# targets
set target_utilization 63.0
set utilization_tolerance 3.0
set halo 2.0
set grid 2.16
set chains 4
set signal_layers {M2 M6}
set north_pins {dac_code* dac_load}

# outline: W by 2W on the grid
set die [$block getDieArea]
set width [expr {[$die dx] / $micron}]
set height [expr {[$die dy] / $micron}]
set on_grid [expr {abs($width / $grid - round($width / $grid)) < 1e-6 && abs($height / $grid - round($height / $grid)) < 1e-6}]
check [expr {abs($height - 2 * $width) < 1e-6 && $on_grid}] [format "outline %.2f x %.2f um, 1:2 on the %.2f um grid" $width $height $grid]

# utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $micron * [$core dy] / $micron}]
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    if {![$inst isPlaced]} { incr unplaced }
    set used [expr {$used + [$master getWidth] / $micron * [$master getHeight] / $micron}]
}
set utilization [expr {100.0 * $used / $core_area}]
check [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "utilization %.1f%%, target %.0f%% within %.0f points" $utilization $target_utilization $utilization_tolerance]
check [expr {$unplaced == 0}] "every instance placed ($unplaced not)"

# macros: columns, orientation and keep-outs
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check [expr {[llength $macros] == 8}] "eight SRAMs placed ([llength $macros])"
set core_left [expr {[$core xMin] / $micron}]
set core_right [expr {[$core xMax] / $micron}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set left [expr {[$box xMin] / $micron}]
    set right [expr {[$box xMax] / $micron}]
    set pin [[$inst findITerm {rd_out[0]}] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $micron}]
    set centre [expr {($left + $right) / 2}]
    if {[string match u_record_ram* $name]} {
        check [expr {abs($left - $core_left) < 0.001 && $pin_x > $centre}] \
            "$name on the west edge, pins facing east ([$inst getOrient])"
    } elseif {[string match u_wave_ram* $name]} {
        check [expr {abs($right - $core_right) < 0.001 && $pin_x < $centre}] \
            "$name on the east edge, pins facing west ([$inst getOrient])"
    } else {
        check 0 "$name is no record or waveform RAM"
    }
}

# No standard cell may stand in the halo of a macro.
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        set margin [expr {round($halo * $micron) - 1}]
        if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
            [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
            incr intruders
            if {$intruders <= 5} { puts "floorplan: [$inst getName] inside the keep-out of [$macro getName]" }
        }
    }
}
check [expr {$intruders == 0}] "$halo um keep-out around every macro ($intruders cells inside)"

# pins: edges and layers
set wrong_side {}
set wrong_layer {}
set clock_x ""
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set north 0
    foreach pattern $north_pins { if {[string match $pattern $name]} { set north 1 } }
    set pin_box [$bterm getBBox]
    set edge [expr {[$pin_box yMax] >= [$die yMax] ? "north" : ([$pin_box yMin] <= [$die yMin] ? "south" : "other")}]
    if {$edge ne ($north ? "north" : "south")} { lappend wrong_side "$name ($edge)" }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getName] ne "M5"} { lappend wrong_layer $name }
        }
    }
    if {$name eq "clk"} { set clock_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}] }
}
check [expr {![llength $wrong_side]}] "signal pins on their edges: DAC north, all others south ([lrange $wrong_side 0 4])"
check [expr {![llength $wrong_layer]}] "signal pins on M5 ([lrange [lsort -unique $wrong_layer] 0 4])"
check [expr {$clock_x ne "" && abs($clock_x - $width / 2) <= 0.5}] "clk at the middle of the south edge ($clock_x um)"
foreach supply {VDD VSS} {
    set layers {}
    foreach bpin [[$block findBTerm $supply] getBPins] {
        foreach shape [$bpin getBoxes] { lappend layers [[$shape getTechLayer] getName] }
    }
    check [expr {[llength $layers] && [lsort -unique $layers] eq "M6"}] "$supply pins on the M6 straps ([llength $layers] shapes)"
}

# routing layers of the flow and the grade
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
check [expr {[list $lowest $highest] eq $signal_layers}] "signal routing $lowest to $highest, want [join $signal_layers { to }]"
set clock_low [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
set clock_high [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
set trunk [dict get $::grade::clock_layers csu_channel]
check [expr {[list $clock_low $clock_high] eq $trunk}] "clock routing $clock_low to $clock_high, the grade's trunk layers $trunk"

# scan chains: scan_in[k], through SI and QN, to the buffer of scan_out[k]
# A spare flop stays off the chains. It counts as one only while its clock
# hangs on a tie cell, so a working register cannot pass for a spare.
proc tied_clock {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set scan_flops {}
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { lappend scan_flops [$inst getName] }
    if {[string match DFF* $master]} {
        if {[string match spare_* [$inst getName]] && [tied_clock $inst]} { incr spare_flops } else { incr plain_flops }
    }
}
check [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] \
    "every flop is a scan flop ([llength $scan_flops] scan, $plain_flops plain, $spare_flops spare flops with their clock tied)"
set scan_enable [[$block findBTerm scan_en] getNet]
set stray_enables 0
foreach name $scan_flops {
    # The buffer tree from scan_en may hold inverter pairs: follow it back
    # and count the inversions.
    set net [[[$block findInst $name] findITerm SE] getNet]
    set inversions 0
    while {$net ne "NULL" && $net ne $scan_enable} {
        set source "NULL"
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set source [$iterm getInst] } }
        if {$source eq "NULL"} { set net "NULL"; break }
        set master [[$source getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            set net "NULL"
            break
        }
        set net [[$source findITerm A] getNet]
    }
    if {$net eq "NULL" || $inversions % 2} { incr stray_enables }
}
check [expr {$stray_enables == 0}] "every scan flop takes scan_en on SE ($stray_enables do not)"

# Buffers that repair put on the chain are followed like wires.
proc next_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[next_loads [$out getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    return $found
}
set stitched {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set loads [lsearch -all -inline -index 0 [next_loads $net] flop]
        set ports [lsearch -all -inline -index 0 [next_loads $net] port]
        if {[llength $loads] > 1} { set end "fans out to [llength $loads] scan inputs"; break }
        if {[llength $loads] == 0} {
            set names [lmap port $ports { lindex $port 1 }]
            set end [expr {"scan_out\[$chain\]" in $names ? "scan_out\[$chain\]" : "[lindex [concat $names nothing] 0]"}]
            break
        }
        set flop [lindex $loads 0 1]
        if {[dict exists $stitched [$flop getName]]} { set end "a loop"; break }
        dict set stitched [$flop getName] $chain
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    check [expr {$end eq "scan_out\[$chain\]" && $length > 0}] "chain $chain: scan_in\[$chain\] through $length flops to $end"
}
check [expr {[dict size $stitched] == [llength $scan_flops]}] \
    "all [llength $scan_flops] scan flops in the $chains chains ([dict size $stitched] stitched)"

puts "floorplan: $passed passed, $failed failed"
if {$failed} { error "the partition misses its floorplan or scan targets" }
