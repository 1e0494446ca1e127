# Spare cell groups for metal-only fixes

# One group: the functions a small fix needs, in the flavour of the logic's
# registers. The kit has no two-input multiplexer, so AO22x1 with one of the
# inverters stands in for one, as synthesis builds its own. The flop is the
# kind synthesis maps every register to. TIELOx1 holds every input low.
set spare_kinds {
    inv_a INVx1 inv_b INVx1 nand NAND2x1 nor NOR2x1 aoi AOI21x1 oai OAI21x1
    ao AO22x1 flop DFFHQNx1 buf BUFx4f tie TIELOx1
}
set spare_flavor _ASAP7_75t_R

# Registers of the logic, spares aside: {name x y} in microns
proc spare_registers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set registers {}
    foreach cell [all_registers -cells] {
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]] || [string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend registers [list [$inst getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return $registers
}

# Worst distance from a register to the nearest group centre: {distance name}
proc spare_reach {registers centres} {
    set worst {0 ""}
    foreach register $registers {
        lassign $register name x y
        set nearest 1e9
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        if {$nearest > [lindex $worst 0]} { set worst [list $nearest $name] }
    }
    return $worst
}

# Free spans of each row: the row less macros with their halos, fixed
# cells, placement blockages and fences. {row_index {x0 x1 ...}} in DBU
proc spare_free_spans {rows} {
    set block [ord::get_db_block]
    set obstacles {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            set halo [$inst getHalo]
            set margins {0 0 0 0}
            if {$halo ne "NULL"} { set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] }
            lappend obstacles [list [expr {[$box xMin] - [lindex $margins 0]}] [expr {[$box yMin] - [lindex $margins 1]}] \
                [expr {[$box xMax] + [lindex $margins 2]}] [expr {[$box yMax] + [lindex $margins 3]}]]
        } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set spans {}
    set index 0
    foreach row $rows {
        set box [$row getBBox]
        set cuts {}
        foreach obstacle $obstacles {
            lassign $obstacle x0 y0 x1 y1
            if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
            lappend cuts [list $x0 $x1]
        }
        set free {}
        set left [$box xMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut x0 x1
            if {$x0 > $left} { lappend free $left $x0 }
            set left [expr {max($left, $x1)}]
        }
        if {$left < [$box xMax]} { lappend free $left [$box xMax] }
        dict set spans $index $free
        incr index
    }
    return $spans
}

# Place groups on a staggered grid of PITCH_X by PITCH_Y microns over the
# rows. A grid point with no register within REACH of it lies outside the
# logic and gets no group, and one over a macro or fence takes the nearest
# free span of a nearby row. The groups are fixed, and all but the flops are
# dont_touch: a dont_touch flop stops the tree builder, and a flop whose
# clock is tied low is no sink of it anyway.
proc place_spares {pitch_x pitch_y reach} {
    global spare_kinds spare_flavor
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows [$block getRows]

    set xs {}
    set ys {}
    foreach row $rows {
        set box [$row getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set left [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}]
    set right [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}]
    set bottom [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}]
    set top [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]
    set columns [expr {max(1, round(($right - $left) / $pitch_x))}]
    set lines [expr {max(1, round(($top - $bottom) / $pitch_y))}]
    set step_x [expr {($right - $left) / $columns}]
    set step_y [expr {($top - $bottom) / $lines}]

    # group width
    set masters {}
    set width 0
    foreach {kind cell} $spare_kinds {
        set master [[ord::get_db] findMaster $cell$spare_flavor]
        if {$master eq "NULL"} { error "spares: no cell $cell$spare_flavor" }
        dict set masters $kind $master
        incr width [$master getWidth]
    }

    set registers [spare_registers]
    set spans [spare_free_spans $rows]
    set row_height [[lindex $rows 0] getBBox]
    set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
    set first_y [[lindex $rows 0] getBBox]
    set first_y [$first_y yMin]
    foreach row $rows {
        set first_y [expr {min($first_y, [[$row getBBox] yMin])}]
    }

    set centres {}
    set group 0
    for {set line 0} {$line < $lines} {incr line} {
        set offset [expr {$line % 2 ? 0.75 : 0.25}]
        for {set column 0} {$column < $columns} {incr column} {
            set cx [expr {$left + ($column + $offset) * $step_x}]
            if {$cx > $right} continue
            set cy [expr {$bottom + ($line + 0.5) * $step_y}]

            # logic nearby
            set near 0
            foreach register $registers {
                if {hypot([lindex $register 1] - $cx, [lindex $register 2] - $cy) <= $reach} { set near 1; break }
            }
            if {!$near} continue

            # nearest free span that holds the group
            set best {}
            set target_x [expr {round($cx * $dbu) - $width / 2}]
            set target_y [expr {round($cy * $dbu)}]
            set index 0
            foreach row $rows {
                set box [$row getBBox]
                set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
                if {$dy > $step_y * $dbu / 2} { incr index; continue }
                set site [[$row getSite] getWidth]
                foreach {x0 x1} [dict get $spans $index] {
                    if {$x1 - $x0 < $width} continue
                    set x [expr {min(max($target_x, $x0), $x1 - $width)}]
                    set x [expr {[$box xMin] + int(ceil(($x - [$box xMin]) / double($site))) * $site}]
                    if {$x + $width > $x1} { set x [expr {$x - $site}] }
                    if {$x < $x0} continue
                    set cost [expr {hypot($x - $target_x, $dy)}]
                    if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $row $index $x] }
                }
                incr index
            }
            if {![llength $best] || [lindex $best 0] > min($step_x, $step_y) * $dbu / 2} continue
            lassign $best cost row index x

            # cells side by side, every input on the group's tie cell
            set name [format spare_%03d $group]
            set tie_net [odb::dbNet_create $block ${name}_low]
            set y [[$row getBBox] yMin]
            foreach {kind cell} $spare_kinds {
                set master [dict get $masters $kind]
                set inst [odb::dbInst_create $block $master ${name}_$kind]
                $inst setOrient [$row getOrient]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] in {POWER GROUND}} continue
                    if {[$iterm isInputSignal] || ($kind eq "tie" && [$iterm isOutputSignal])} { $iterm connect $tie_net }
                }
                incr x [$master getWidth]
            }
            set box [$row getBBox]
            lappend centres [list [expr {($x - $width / 2) / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            set free [dict get $spans $index]
            dict set spans $index [spare_cut $free [expr {$x - $width}] $x]
            incr group
        }
    }
    if {!$group} { error "spares: no grid point found room for a group" }
    global_connect

    set keep [get_cells -quiet {spare_*}]
    set keep [lsearch -all -inline -not -glob [lmap cell $keep { get_full_name $cell }] *_flop]
    set_dont_touch [get_cells $keep]
    set_dont_touch [get_nets spare_*_low]

    lassign [spare_reach $registers $centres] worst register
    puts [format "spares: %d groups, %d cells, pitch %.2f x %.2f um, farthest register %.1f um (%s)" \
        $group [expr {$group * [dict size $masters]}] $step_x $step_y $worst $register]
    return [list $group $worst]
}

# A free list of spans less the span X0 to X1
proc spare_cut {free x0 x1} {
    set result {}
    foreach {left right} $free {
        if {$x1 <= $left || $x0 >= $right} {
            lappend result $left $right
            continue
        }
        if {$x0 > $left} { lappend result $left $x0 }
        if {$x1 < $right} { lappend result $x1 $right }
    }
    return $result
}
